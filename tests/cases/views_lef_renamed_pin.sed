# Pin ing_valid[3] of the abstract renamed to ing_valid_3
# Expect: the LEF has ing_valid_3, which the RTL lacks
s/^\(  PIN\|  END\) ing_valid\[3\]$/\1 ing_valid_3/
