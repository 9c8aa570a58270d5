# Outline stretched to 200 x 300 um
# Expect: the outline aspect is [0-9.]+, over 1.3
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 200000 300000 ) ;/
