# Scan chain 3 cut at its input: scan_in[3] no longer reaches the first flop
s/^\(    - scan_in\[3\] ( PIN scan_in\[3\] )\) ( [^)]* SI )/\1/
