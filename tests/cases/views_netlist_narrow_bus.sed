# Bus scan_out of the netlist declared one bit narrower than the RTL
# Expect: raisin_voq\.v gives scan_out 15 bits from 0, the RTL 16 from 0
s/^ output \[15:0\] scan_out;/ output [14:0] scan_out;/
