# Output scan_out[3] of the SS model turned into an input
# Expect: the Liberty cell gives scan_out\[3\] as input, the RTL as output
/pin("scan_out\[3\]")/,/direction/s/direction : output;/direction : input;/
