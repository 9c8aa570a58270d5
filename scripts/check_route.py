#!/usr/bin/env python3
"""Hold the last layout stage to no router rule violation and no negative slack, unless tb/pending lists it."""
import re
import sys
from pathlib import Path

reports, log, pending_file = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

# Read the open items of the project's own checks
pending = {}
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key = line.split()[0]
            if ":" not in key:
                pending[key] = line
print(f"check-route: {len(pending)} own open items in {pending_file}")

failures = []
missed = set()

# Count router rule violations from the route log
text = log.read_text() if log.exists() else ""
counts = re.findall(r"^Router rule check: (\d+) violations", text, re.M)
if not counts:
    sys.exit(f"check-route: FAIL, no router rule check in {log}")
drc = int(counts[-1])
print(f"FIGURE route_drc {drc}")
if drc:
    missed.add("route_drc")
if drc and "route_drc" not in pending:
    failures.append(f"{drc} router rule violations")

# Read setup and hold per scene and clock
timing = reports / f"{log.stem}_timing.rpt"
if not timing.exists():
    sys.exit(f"check-route: FAIL, {timing} is missing")
rows = 0
for line in timing.read_text().splitlines():
    fields = line.split()
    if len(fields) != 6 or fields[0] == "scene":
        continue
    scene, check, clock, wns, tns, failing = fields
    try:
        wns = float(wns)
    except ValueError:
        sys.exit(f"check-route: FAIL, unread line in {timing}: {line}")
    rows += 1
    key = f"route_{check}_{scene}_{clock}"
    print(f"FIGURE {key}_wns_ps {wns}")
    if wns < 0:
        missed.add(key)
    if wns < 0 and key not in pending:
        failures.append(f"{check} {scene} {clock} WNS {wns} ps, {failing} ends")
if rows == 0:
    sys.exit(f"check-route: FAIL, no timing rows in {timing}")

# Refuse a row of this check that no miss stands under any more
missing = [key for key in pending if key.startswith("route_") and key not in missed]
for key in missing:
    failures.append(f"{key} is listed in {pending_file} but does not miss")

if failures:
    print("check-route: FAIL, " + "; ".join(failures))
    sys.exit(1)
print("check-route: PASS")
