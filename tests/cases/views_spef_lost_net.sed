# Parasitics of net17971 (name map entry 118679), the output net of buffer load_slew17971, deleted
# Expect: driver load_slew17971/Y has loads but no parasitics
/^\*D_NET \*118679 /,/^\*END$/d
