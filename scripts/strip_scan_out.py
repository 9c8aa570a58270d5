#!/usr/bin/env python3
"""Copy a netlist with scan_out turned from a top port into a wire."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the top module, the last one in the file
starts = [m.start() for m in re.finditer(r"^module\s", text, re.M)]
if not starts:
    sys.exit("strip_scan_out: no module in " + source)
top = starts[-1]
head, body = text[:top], text[top:]

# Drop the port from the header and declare it as a wire
header_end = body.index(");")
header = body[:header_end]
if "scan_out" not in header:
    sys.exit("strip_scan_out: scan_out is not a port of the last module")
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = header + body[header_end:]
body, count = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", " wire [15:0] scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("strip_scan_out: no output declaration of scan_out")

open(target, "w").write(head + body)
print(f"strip_scan_out: wrote {target} with scan_out as a wire")
