#!/usr/bin/env python3
# Clock tree targets at every corner

import argparse
import statistics
import sys
from collections import defaultdict

# Targets of the specification, in ps
TRUNK_MAX = 150.0
GATE_SPREAD_MAX = 20.0
GATE_TO_LEAF_MAX = 250.0
INSERTION_MAX = 380.0
SKEW_MAX = 60.0

GATES = [f"ing{port}" for port in range(8)] + [f"egr{port}" for port in range(8)] + ["mx"]
REGIONS = GATES + ["core", "cfg"]
REGION_CLOCK = {region: "core_clk" for region in GATES + ["core"]}
REGION_CLOCK["cfg"] = "cfg_clk"
CLOCKS = ["core_clk", "cfg_clk"]
REQUIRED_CORNERS = ["slow", "fast"]


class TableError(Exception):
    pass


def read_table(path, corner):
    gates = {}
    leaves = []
    header = {}
    ended = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if ended:
                raise TableError(f"{where}: text after the end line")
            kind = fields[0]
            try:
                if kind == "end" and len(fields) == 1:
                    ended = True
                elif kind in ("corner", "database", "parasitics", "constraints", "unit", "liberty") and len(fields) >= 2:
                    header[kind] = " ".join(fields[1:])
                elif kind == "seconds" and len(fields) == 2:
                    header["seconds"] = float(fields[1])
                elif kind == "gate" and len(fields) == 6:
                    label, clock, early, late, pin = fields[1:]
                    if label in gates:
                        raise TableError(f"{where}: gate {label} listed twice")
                    gates[label] = {"clock": clock, "early": float(early), "late": float(late),
                                    "nominal": (float(early) + float(late)) / 2, "pin": pin}
                elif kind == "leaf" and len(fields) == 8:
                    region, clock, leaf_kind, role, early, late, pin = fields[1:]
                    if region == "none":
                        raise TableError(f"{where}: {pin} hangs under no regional gate or clock port")
                    if early == "-" or late == "-":
                        raise TableError(f"{where}: no rising clock arrival at {pin}")
                    leaves.append({"region": region, "clock": clock, "kind": leaf_kind, "crossing": role != "-",
                                   "early": float(early), "late": float(late),
                                   "nominal": (float(early) + float(late)) / 2, "pin": pin})
                else:
                    raise TableError(f"{where}: cannot read '{line.strip()}'")
            except ValueError:
                raise TableError(f"{where}: cannot read a figure in '{line.strip()}'")
    if not ended:
        raise TableError(f"{path}: no end line, the table is cut short")
    if header.get("corner") != corner:
        raise TableError(f"{path}: the table is for corner {header.get('corner')}, not {corner}")
    if header.get("unit") != "ps":
        raise TableError(f"{path}: the unit is {header.get('unit')}, not ps")
    return header, gates, leaves


class Judge:
    def __init__(self):
        self.lines = []
        self.misses = defaultdict(int)
        self.count = 0

    def item(self, kind, name, figure, target, detail="", listed=False):
        # A listed figure is a report's figure, to 0.1 ps, so the item is read to 0.1 ps too
        passed = round(figure, 1) <= target if listed else figure <= target
        self.count += 1
        if not passed:
            self.misses[kind] += 1
        extra = f" ({detail})" if detail else ""
        bound = f"listed figure at most {target:.1f} ps" if listed else f"target at most {target:.0f} ps"
        line = f"{'PASS' if passed else 'FAIL'} {kind} {name}: {figure:.1f} ps{extra}, {bound}"
        print(line, flush=True)
        self.lines.append(line)

    def fault(self, kind, name, text):
        self.count += 1
        self.misses[kind] += 1
        line = f"FAIL {kind} {name}: {text}"
        print(line, flush=True)
        self.lines.append(line)


def skew_bound(listed, used, corner, name):
    """The skew target of an item, or its listed figure where one is given"""
    key = (corner, name)
    if key in listed:
        used.add(key)
        return listed[key], True
    return SKEW_MAX, False


def judge_corner(judge, corner, gates, leaves, listed, used, clock_skew_only):
    summary = {}

    # Check that every gate, region and clock is there
    for label in GATES:
        if label not in gates:
            judge.fault("structure", corner, f"regional gate {label} not found")
    for label in sorted(set(gates) - set(GATES)):
        judge.fault("structure", corner, f"unexpected gate {label} under the clock root")
    by_region = defaultdict(list)
    for leaf in leaves:
        by_region[leaf["region"]].append(leaf)
        expected = REGION_CLOCK.get(leaf["region"])
        if expected is None:
            judge.fault("structure", corner, f"{leaf['pin']} lies in unknown region {leaf['region']}")
        elif leaf["clock"] != expected:
            judge.fault("structure", corner, f"{leaf['pin']} in region {leaf['region']} is clocked by "
                        f"{leaf['clock']}, not {expected}")
    for region in REGIONS:
        if not by_region[region]:
            judge.fault("structure", corner, f"region {region} has no leaves")

    # Trunk arrival at each gate and their spread
    arrivals = {label: gates[label]["nominal"] for label in GATES if label in gates}
    for label, nominal in arrivals.items():
        judge.item("trunk", f"{corner} {label}", nominal, TRUNK_MAX)
    if arrivals:
        spread = max(arrivals.values()) - min(arrivals.values())
        judge.item("gate-spread", corner, spread, GATE_SPREAD_MAX,
                   f"{min(arrivals.values()):.1f} to {max(arrivals.values()):.1f}")
        summary["trunk"] = (min(arrivals.values()), max(arrivals.values()), spread)

    # Gate to the mean of its leaves
    gate_to_leaf = {}
    for label in GATES:
        if label in gates and by_region[label]:
            mean = statistics.fmean(leaf["nominal"] for leaf in by_region[label])
            gate_to_leaf[label] = mean - gates[label]["nominal"]
            judge.item("gate-to-leaf", f"{corner} {label}", gate_to_leaf[label], GATE_TO_LEAF_MAX,
                       f"gate {gates[label]['late']:.1f}, leaf mean {mean:.1f}")
    if gate_to_leaf:
        summary["gate_to_leaf"] = (min(gate_to_leaf.values()), max(gate_to_leaf.values()))

    # Insertion delay and skew by region over every leaf, SRAM clock pins included
    for region in REGIONS:
        times = [leaf["nominal"] for leaf in by_region[region]]
        if not times:
            continue
        registers = [leaf["nominal"] for leaf in by_region[region] if leaf["kind"] != "macro"]
        macros = [leaf["nominal"] for leaf in by_region[region] if leaf["kind"] == "macro"]
        detail = (f"{len(times)} leaves with {len(macros)} macros, min {min(times):.1f}, "
                  f"mean {statistics.fmean(times):.1f}")
        judge.item("insertion", f"{corner} {region}", max(times), INSERTION_MAX, detail)
        if not registers:
            judge.fault("structure", corner, f"region {region} has no registers")
            continue
        if clock_skew_only:
            continue
        bound, is_listed = skew_bound(listed, used, corner, region)
        judge.item("skew", f"{corner} {region}", max(times) - min(times), bound,
                   f"registers {min(registers):.1f} to {max(registers):.1f}"
                   + (f", SRAMs {min(macros):.1f} to {max(macros):.1f}" if macros else ""), is_listed)

    # Insertion delay and skew by clock over every leaf, with the registers that cross from
    # the other clock
    for clock in CLOCKS:
        own = [leaf["nominal"] for leaf in leaves if leaf["clock"] == clock]
        if not own:
            judge.fault("structure", corner, f"no leaves on {clock}")
            continue
        crossing = [leaf["nominal"] for leaf in leaves if leaf["clock"] != clock and leaf["crossing"]]
        if not crossing:
            judge.fault("structure", corner, f"no register of the other clock crosses into {clock}")
        judge.item("insertion", f"{corner} {clock}", max(own), INSERTION_MAX,
                   f"{len(own)} leaves, min {min(own):.1f}, mean {statistics.fmean(own):.1f}")
        together = own + crossing
        bound, is_listed = skew_bound(listed, used, corner, clock)
        judge.item("skew", f"{corner} {clock}", max(together) - min(together), bound,
                   f"{min(together):.1f} to {max(together):.1f}, with {len(crossing)} crossing registers "
                   f"of the other clock", is_listed)
        summary[clock] = (min(own), statistics.fmean(own), max(own), max(together) - min(together), len(crossing))
    return summary


def write_report(path, results, judge, failed_tables, listed, clock_skew_only):
    lines = ["Clock tree check of raisin_voq", "", "Figures are nominal arrivals of the rising edge in ps, from the clock port, on the "
             "routed parasitics: the mean of the early and the late arrival, which carry the "
             "functional constraints' 5% derates.", ""]
    lines.append(f"{'corner':<8} {'trunk':>15} {'spread':>7} {'gate to leaf':>15} "
                 f"{'core_clk min/mean/max':>23} {'skew':>6} {'cfg_clk min/mean/max':>23} {'skew':>6} {'time':>6}")
    for corner, (header, summary) in results.items():
        trunk = summary.get("trunk", (0, 0, 0))
        reach = summary.get("gate_to_leaf", (0, 0))
        core = summary.get("core_clk", (0, 0, 0, 0, 0))
        cfg = summary.get("cfg_clk", (0, 0, 0, 0, 0))
        lines.append(f"{corner:<8} {trunk[0]:>6.1f} to {trunk[1]:>5.1f} {trunk[2]:>7.1f} "
                     f"{reach[0]:>6.1f} to {reach[1]:>5.1f} "
                     f"{core[0]:>7.1f}/{core[1]:>6.1f}/{core[2]:>6.1f}  {core[3]:>6.1f} "
                     f"{cfg[0]:>7.1f}/{cfg[1]:>6.1f}/{cfg[2]:>6.1f}  {cfg[3]:>6.1f} "
                     f"{header.get('seconds', 0):>5.0f}s")
    lines.append("")
    lines.append(f"Targets: trunk {TRUNK_MAX:.0f}, spread {GATE_SPREAD_MAX:.0f}, gate to leaf {GATE_TO_LEAF_MAX:.0f}, "
                 f"insertion {INSERTION_MAX:.0f}, skew {SKEW_MAX:.0f} (ps, each at most).")
    if clock_skew_only:
        lines.append("Skew is judged for each clock only here; the skew of each region is not judged.")
    if listed:
        lines.append("Skew items held to their listed figures instead: "
                     + ", ".join(f"{corner} {name} {figure:.1f}" for (corner, name), figure in sorted(listed.items())) + ".")
    for corner in failed_tables:
        lines.append(f"The table of corner {corner} could not be read.")
    misses = [line for line in judge.lines if line.startswith("FAIL")]
    lines.append(f"{judge.count - len(misses)} of {judge.count} items pass.")
    if misses:
        lines += ["", "Misses:"] + [f"  {line[5:]}" for line in misses]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="CORNER=TABLE")
    parser.add_argument("--report", required=True)
    parser.add_argument("--listed", nargs="*", default=[], metavar="CORNER:ITEM=PS",
                        help="hold a skew item that the layout is listed as missing to its listed figure "
                             "instead of the target, so that the miss cannot grow")
    parser.add_argument("--clock-skew-only", action="store_true",
                        help="judge the skew of each clock only and not of each region, which the check "
                             "without this option judges")
    options = parser.parse_args()
    judge = Judge()
    results = {}
    failed_tables = []

    # Read the listed figures
    listed = {}
    for entry in options.listed:
        key, _, figure = entry.partition("=")
        corner, _, name = key.partition(":")
        try:
            listed[(corner, name)] = float(figure)
        except ValueError:
            print(f"check-clocks: FAIL, '{entry}' is not CORNER:ITEM=PS")
            return 1
        if corner not in REQUIRED_CORNERS + ["typical"] or name not in REGIONS + CLOCKS:
            print(f"check-clocks: FAIL, '{entry}' names no skew item that the check judges")
            return 1
    used = set()

    # Read and judge each corner
    for entry in options.tables:
        corner, _, path = entry.partition("=")
        if not corner or not path:
            print(f"check-clocks: FAIL, '{entry}' is not CORNER=TABLE")
            return 1
        print(f"check-clocks: reading corner {corner} from {path}", flush=True)
        try:
            header, gates, leaves = read_table(path, corner)
        except (OSError, TableError) as problem:
            judge.fault("table", corner, str(problem))
            failed_tables.append(corner)
            continue
        crossing = sum(1 for leaf in leaves if leaf["crossing"])
        print(f"check-clocks: corner {corner}, {len(gates)} gates, {len(leaves)} leaves, {crossing} crossing registers, "
              f"measured in {header.get('seconds', 0):.0f} s", flush=True)
        results[corner] = (header, judge_corner(judge, corner, gates, leaves, listed, used,
                                                   options.clock_skew_only))

    # Print the main figures
    for corner, (header, summary) in results.items():
        for clock in CLOCKS:
            if clock in summary:
                print(f"FIGURE clock_insertion_{corner}_{clock}_ps {summary[clock][2]:.1f}")
                print(f"FIGURE clock_skew_{corner}_{clock}_ps {summary[clock][3]:.1f}")
        if "gate_to_leaf" in summary:
            print(f"FIGURE clock_gate_to_leaf_{corner}_ps {summary['gate_to_leaf'][1]:.1f}")
        if "trunk" in summary:
            print(f"FIGURE clock_trunk_{corner}_ps {summary['trunk'][1]:.1f}")

    # Count a missing corner as a miss, and a listed figure that no item took
    for corner in REQUIRED_CORNERS:
        if corner not in results and corner not in failed_tables:
            judge.fault("table", corner, "no table given for this corner")
    for corner, name in sorted(set(listed) - used):
        judge.fault("listed", f"{corner} {name}", "the listed figure was given, but no item of that corner took it")

    # Write the summary and fail on any miss
    write_report(options.report, results, judge, failed_tables, listed, options.clock_skew_only)
    missed = sum(judge.misses.values())
    if missed:
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(judge.misses.items()))
        print(f"check-clocks: FAIL, {missed} of {judge.count} items missed ({kinds}); report {options.report}")
        return 1
    print(f"check-clocks: PASS, {judge.count} items at {len(results)} corners; report {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
