# Pin label scan_en of the GDS renamed to scan_em, of the same length, so that the stream stays readable
# Expect: the GDS has scan_em, which the RTL lacks
s/scan_en/scan_em/
