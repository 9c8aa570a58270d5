# Scan chain 3 cut at its input: the scan_in[3] pin drives nothing
# Expect: scan_in\[3\] drives nothing
s/^\(    - scan_in\[3\]\) ( PIN scan_in\[3\] )/\1/
