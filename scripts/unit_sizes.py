#!/usr/bin/env python3
# Registers and cells per unit of the synthesized netlist

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

# Rows of the table, in order, with what each serves
ROWS = (
    ("ingress input registers", "pins captured at the west edge"),
    ("ingress write pairing", "framing, transport, beat pairing, macro command"),
    ("ingress link tables and VOQs", "24 lists, slot links, completion order"),
    ("ingress read buffer", "read engine, pending flit, four-beat buffer"),
    ("ingress crossbar input", "XI register handed to the crossbar"),
    ("ingress slots and credits", "free slot list, credits, counter events, reset"),
    ("SRAM macros", "8 KB of flit slots per ingress port"),
    ("matcher", "request-grant-accept, anti-starvation"),
    ("crossbar", "8x8 of 128 bits, output registers"),
    ("egress queue", "queue, bypass, output register, pause"),
    ("register block", "AXI4-Lite slave, enables, limits, counters"),
    ("clock root", "clock muxes, 17 gates and their enables, resets"),
    ("constant outputs", "scan_out and the AXI4-Lite responses, tied low"),
)
ROW_ORDER = {name: index for index, (name, _) in enumerate(ROWS)}

# Ingress manager registers by part, from rtl/ingress_manager.sv and its submodules
INGRESS_PARTS = (
    ("ingress input registers", r"in_(valid|sof|data|egress|class)_q"),
    ("ingress write pairing", r"(frame_\w+|transport_\w+|even_data|stage_\w+|phase|command_\w+|write_slot|"
                              r"write_words|complete)"),
    ("ingress link tables and VOQs", r"u_voq\.\w+"),
    ("ingress crossbar input", r"u_reader\.xi_\w+"),
    ("ingress read buffer", r"u_reader\.\w+"),
    ("ingress slots and credits", r"(free_map|free_count|outstanding|up|credit|rx_event|rx_first|disc_event|"
                                  r"disc_first|disc_egress|rst_q)"),
)
UNIT_PREFIXES = (
    ("matcher", "u_matcher."),
    ("crossbar", "u_crossbar."),
    ("register block", "u_reg_block."),
    ("clock root", "u_clock_root."),
)


def open_text(path):
    return gzip.open(path, "rt", errors="replace") if path.endswith(".gz") else open(path, errors="replace")


def pin_directions(paths):
    """Direction of every pin and bus of every cell in the Liberty files."""
    directions = defaultdict(dict)
    for path in paths:
        depth = 0
        cell = None
        pin = None
        pin_depth = None
        for line in open_text(path):
            line = line.strip()
            opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if opened:
                depth += 1
                kind, name = opened.group(1), opened.group(2)
                if kind == "cell" and depth == 2:
                    cell = name
                elif kind in ("pin", "bus") and depth == 3 and cell:
                    pin, pin_depth = name, depth
                if line.endswith("}"):
                    depth -= 1
                continue
            if line.startswith("}"):
                if pin_depth == depth:
                    pin, pin_depth = None, None
                depth -= 1
                continue
            direction = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if direction and pin and pin_depth == depth:
                directions[cell][pin] = direction.group(1)
    return directions


def read_netlist(path):
    """Instances of the netlist's one module, with the nets on each pin."""
    instances = {}
    statement = []
    with open_text(path) as source:
        for line in source:
            stripped = line.strip()
            if not statement:
                head = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", stripped)
                if head and head.group(1) not in ("module", "input", "output", "wire"):
                    statement = [stripped]
                continue
            statement.append(stripped)
            if stripped == ");":
                text = " ".join(statement)
                head = re.match(r"(\S+)\s+(\S+)\s*\(", text)
                pins = {}
                for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", text):
                    pins[pin] = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
                instances[head.group(2).lstrip("\\")] = (head.group(1), pins)
                statement = []
    if statement:
        raise ValueError(f"{path} ends inside an instance")
    if not instances:
        raise ValueError(f"no instance in {path}")
    return instances


def named_part(name):
    """Row of an instance that carries its RTL name, or None for a cell synthesis named."""
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    port = re.match(r"g_port\.u_ingress\.(.+)$", base)
    if port:
        local = port.group(1)
        if re.match(r"u_sram_(lo|hi)\.", local):
            return "SRAM macros"
        for part, pattern in INGRESS_PARTS:
            if re.fullmatch(pattern, local):
                return part
        raise ValueError(f"no ingress part for {name}")
    if base.startswith("g_port.u_egress."):
        return "egress queue"
    for unit, prefix in UNIT_PREFIXES:
        if base.startswith(prefix):
            return unit
    if re.fullmatch(r"_\d+_", name):
        return None
    raise ValueError(f"no unit for {name}")


def attribute(instances, directions, labels):
    """Give every unnamed cell the row of the nearest named instance that its output reaches, and a cell
    that reaches none the row of the nearest named instance that drives it. Ties go to the row reached
    most often at that distance, then to the earlier row. An inverter on a flop's output goes with the
    flop."""
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            way = directions.get(cell, {}).get(pin)
            if way is None:
                raise ValueError(f"no direction for {cell}/{pin}")
            for net in nets:
                if way == "output":
                    drivers[net] = name
                else:
                    sinks[net].append(name)

    steps = Counter()

    def spread(frontier, neighbours, step):
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other not in labels:
                        votes[other][labels[name]] += 1
            frontier = []
            for other, counts in votes.items():
                labels[other] = min(counts, key=lambda row: (-counts[row], ROW_ORDER[row]))
                frontier.append(other)
                steps[step] += 1
                steps[f"{step}, with another row as near"] += len(counts) > 1

    def fan_in(name):
        cell, pins = instances[name]
        return [drivers[net] for pin, nets in pins.items() if directions[cell][pin] != "output"
                for net in nets if net in drivers]

    def fan_out(name):
        cell, pins = instances[name]
        return [other for pin, nets in pins.items() if directions[cell][pin] == "output"
                for net in nets for other in sinks.get(net, [])]

    # Give the inverter on a flop's QN output to the flop, because it only restores the register's value
    for name in list(labels):
        cell, pins = instances[name]
        if not cell.startswith("DFF"):
            continue
        for net in pins.get("QN", []):
            for other in sinks.get(net, []):
                if other not in labels and instances[other][0].startswith("INV"):
                    labels[other] = labels[name]
                    steps["go with the flop whose output they invert"] += 1

    named = list(labels)
    spread(named, fan_in, "go to the nearest named instance that they drive")
    spread([name for name in instances if name in labels], fan_out,
           "go to the nearest named instance that drives them")

    # Take the tie cells and the buffers that carry their constant to output ports
    left = {name for name in instances if name not in labels}
    for name in sorted(left):
        cell, _ = instances[name]
        if re.match(r"(TIE|BUF)", cell) and all(other in left for other in fan_in(name) + fan_out(name)):
            labels[name] = "constant outputs"
            steps["are constant outputs"] += 1
    return sorted(name for name in instances if name not in labels), steps


def rst_table(counts, registers, per_instance):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 30 46 12 12", "",
             "   * - Unit or part", "     - Serves", "     - Registers", "     - Cells"]
    for row, serves in ROWS:
        label = row
        if row in per_instance:
            label = f"{row} ({per_instance[row]})"
        lines += [f"   * - {label}", f"     - {serves}", f"     - {registers[row]:,}", f"     - {counts[row]:,}"]
    lines += ["   * - total", "     -", f"     - {sum(registers.values()):,}", f"     - {sum(counts.values()):,}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell and macro used")
    parser.add_argument("--out", help="file for the table, else standard output")
    options = parser.parse_args()

    try:
        # Read the netlist and the pin directions
        instances = read_netlist(options.netlist)
        print(f"unit sizes: {len(instances)} instances in {options.netlist}", file=sys.stderr)
        directions = pin_directions(options.liberty)
        missing = sorted({cell for cell, _ in instances.values()} - set(directions))
        if missing:
            raise ValueError(f"no Liberty for {', '.join(missing)}")

        # Name the rows of the instances that carry RTL names, then the rest by their connections
        labels = {}
        for name in instances:
            part = named_part(name)
            if part:
                labels[name] = part
        print(f"unit sizes: {len(labels)} instances named from the RTL", file=sys.stderr)
        left, steps = attribute(instances, directions, labels)
    except (ValueError, OSError) as problem:
        print(f"unit sizes: FAIL, {problem}", file=sys.stderr)
        return 1
    for step, count in sorted(steps.items()):
        print(f"unit sizes: {count} cells {step}", file=sys.stderr)
    if left:
        print(f"unit sizes: FAIL, {len(left)} cells reach no named instance (first {left[0]})", file=sys.stderr)
        return 1

    # Count registers and cells per row
    counts = Counter(labels.values())
    registers = Counter(labels[name] for name, (cell, _) in instances.items() if cell.startswith("DFF"))
    per_instance = {row: "8 ports" for row in counts if row.startswith("ingress") or row == "egress queue"}
    table = rst_table(counts, registers, per_instance)
    if options.out:
        with open(options.out, "w") as target:
            target.write(table)
    else:
        sys.stdout.write(table)
    print(f"unit sizes: {sum(registers.values())} registers, {sum(counts.values())} cells", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
