#!/usr/bin/env python3
"""Timing profile by class"""
import re
import sys
from pathlib import Path

def is_port(name):
    return "/" not in name

# An end belongs to the first class whose rule on mode, start clock, end clock, start and end
# it meets
CLASSES = [
    ("scan", lambda m, sc, ec, s, e: m == "shift"),
    ("gate enables", lambda m, sc, ec, s, e: e.endswith("/ENA") or ".u_gate" in e),
    ("cfg and crossings", lambda m, sc, ec, s, e: ec == "cfg_clk" or (sc not in ("none", ec))),
    ("port paths", lambda m, sc, ec, s, e: is_port(s) or is_port(e)),
    ("ingress SRAM", lambda m, sc, ec, s, e: "u_macro" in s or "u_macro" in e),
    ("matcher", lambda m, sc, ec, s, e: e.startswith("u_matcher.")),
    ("crossbar", lambda m, sc, ec, s, e: e.startswith("u_crossbar.")),
    ("egress queues", lambda m, sc, ec, s, e: ".u_egress." in e),
    ("ingress VOQ lists", lambda m, sc, ec, s, e: ".u_voq." in e),
    ("ingress reader and free list", lambda m, sc, ec, s, e: ".u_ingress." in e),
    ("other", lambda m, sc, ec, s, e: True),
]


def classify(mode, start_clock, end_clock, start, end):
    for name, rule in CLASSES:
        if rule(mode, start_clock, end_clock, start, end):
            return name
    raise AssertionError("no class")


def read_ends(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["mode", "start_clock", "end_clock", "slack_ps", "start", "end"]:
        sys.exit(f"grade_profile: {path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"grade_profile: {path}:{number}: {line!r} is not six fields")
        mode, start_clock, end_clock, slack, start, end = fields
        rows.append((mode, start_clock, end_clock, float(slack), start, end))
    return rows


def read_summary(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("mode"):
        sys.exit(f"grade_profile: {path} has no header")
    for line in lines[1:]:
        match = re.fullmatch(r"(\w+)\s+(setup|hold)\s+(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)", line.strip())
        if not match:
            sys.exit(f"grade_profile: {path}: can't read {line!r}")
        mode, check, clock, wns, tns, failing = match.groups()
        rows.append((mode, check, clock, float(wns), float(tns), int(failing)))
    if not rows:
        sys.exit(f"grade_profile: {path} has no figures")
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: grade_profile.py PROFILE_FOLDER CORNER...")
    folder = Path(sys.argv[1])
    for corner in sys.argv[2:]:
        print(f"corner {corner}")
        for mode, check, clock, wns, tns, failing in read_summary(folder / f"{corner}_summary.rpt"):
            print(f"  {check:5} {mode:5} {clock:9} WNS {wns:8.1f} ps  TNS {tns:10.1f} ps  failing {failing}")
        for check, name in (("setup", "ends"), ("hold", "hold")):
            rows = read_ends(folder / f"{corner}_{name}.tsv")
            classes = {}
            for row in rows:
                classes.setdefault(classify(row[0], row[1], row[2], row[4], row[5]), []).append(row[3])
            failing = sum(1 for row in rows if row[3] < 0)
            print(f"  {check} ends by class, {failing} failing:")
            print(f"    {'class':30} {'failing':>7} {'worst (ps)':>11} {'total (ps)':>11}")
            for cls, _ in CLASSES:
                slacks = classes.get(cls, [])
                misses = [slack for slack in slacks if slack < 0]
                worst = f"{min(slacks):11.1f}" if slacks else f"{'none near':>11}"
                print(f"    {cls:30} {len(misses):7} {worst} {sum(misses):11.1f}")
        print()


if __name__ == "__main__":
    main()
