# Parasitics of the first net in the file deleted, whichever the layout puts there
# Expect: driver [^ ]+ has loads but no parasitics
0,/^\*END$/{/^\*D_NET /,/^\*END$/d}
