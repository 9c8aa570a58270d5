# Read-back checks of the hand-off views

import argparse
import json
import re
import sys


def fail(kind, faults, limit=20):
    for fault in faults[:limit]:
        print(f"views: {kind}: {fault}")
    if len(faults) > limit:
        print(f"views: {kind}: and {len(faults) - limit} more")
    print(f"views: {kind}: FAIL, {len(faults)} faults")
    sys.exit(1)


def bit_names(name, width, offset=0):
    if width == 1 and offset == 0:
        return [name]
    return [f"{name}[{offset + index}]" for index in range(width)]


# Read the RTL ports as {name: (direction, width, offset)}
def load_rtl(path):
    return {name: tuple(entry) for name, entry in json.load(open(path))["ports"].items()}


def rtl_bits(ports):
    bits = {}
    for name, (direction, width, offset) in ports.items():
        for bit in bit_names(name, width, offset):
            bits[bit] = direction
    return bits


def split_bit(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# List where the port bits of a view, {bit: direction or None}, differ from the RTL
def compare_bits(found, ports, what, directions=True):
    expected = rtl_bits(ports)
    faults = []
    for bit in sorted(set(found) - set(expected)):
        faults.append(f"{what} has {bit}, which the RTL lacks")
    for bit in sorted(set(expected) - set(found)):
        faults.append(f"{what} lacks {bit} of the RTL")
    if directions:
        for bit in sorted(set(found) & set(expected)):
            if found[bit] is not None and found[bit] != expected[bit]:
                faults.append(f"{what} gives {bit} as {found[bit]}, the RTL as {expected[bit]}")

    # Compare the bus widths
    widths = {}
    for bit in found:
        name, index = split_bit(bit)
        widths.setdefault(name, set()).add(index)
    for name, (direction, width, offset) in ports.items():
        if name in widths and len(widths[name]) != width:
            faults.append(f"{what} gives {name} {len(widths[name])} bits, the RTL {width}")
    return faults


# RTL ports, from the JSON of the elaborated design
def command_rtl(args):
    design = json.load(open(args.design))
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"views: rtl: no module {args.top} in {args.design}")
    ports = {}
    for name, port in module["ports"].items():
        ports[name] = (port["direction"], len(port["bits"]), port.get("offset", 0))
    if not ports:
        sys.exit(f"views: rtl: module {args.top} has no ports")
    json.dump({"top": args.top, "ports": ports}, open(args.output, "w"), indent=1)
    bits = sum(width for _, width, _ in ports.values())
    print(f"views: rtl: {args.top} has {len(ports)} ports of {bits} bits")


# Abstract as the layout tool read it back
def command_lef(args):
    ports = load_rtl(args.rtl)
    size = None
    pins = {}
    obstructions = set()
    for line in open(args.table):
        words = line.split()
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
            kind = words[4]
        elif words[0] == "pin":
            name, io, use, layer = words[1:5]
            rect = tuple(float(value) for value in words[5:9])
            pins.setdefault(name, {"io": io.lower(), "use": use, "shapes": []})["shapes"].append((layer, rect))
        elif words[0] == "obstruction":
            obstructions.add(words[1])
        else:
            sys.exit(f"views: lef: unread line in {args.table}: {line.strip()}")
    if size is None:
        fail("lef", ["the table gives no size of the cell"])

    # Compare the signal pins with the RTL
    signals = {name: pin["io"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults = compare_bits(signals, ports, "the LEF")
    if kind != "BLOCK":
        faults.append(f"the cell is of class {kind}, not BLOCK")

    # Hold the supply pins to their straps
    for name, use in zip(args.supplies[0::2], args.supplies[1::2]):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"the LEF has no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {name} is {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in args.supply_layers:
            count = sum(1 for shape_layer, _ in pin["shapes"] if shape_layer == layer)
            if not count:
                faults.append(f"supply pin {name} has no shape on {layer}")
            print(f"views: lef: {name} has {count} straps on {layer}")
        if layers - set(args.supply_layers):
            faults.append(f"supply pin {name} has shapes on {' '.join(sorted(layers - set(args.supply_layers)))}")
    for layer in args.obstruction_layers:
        if layer not in obstructions:
            faults.append(f"the LEF has no obstruction on {layer}")

    # Place each signal pin on an edge
    width, height = size
    edges = {}
    for name, pin in pins.items():
        if name not in signals:
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if x0 <= 0.001:
            edge, position = "west", (y0 + y1) / 2
        elif x1 >= width - 0.001:
            edge, position = "east", (y0 + y1) / 2
        elif y0 <= 0.001:
            edge, position = "south", (x0 + x1) / 2
        elif y1 >= height - 0.001:
            edge, position = "north", (x0 + x1) / 2
        else:
            faults.append(f"pin {name} lies inside the cell, on no edge")
            continue
        edges.setdefault(edge, []).append((position, name, layer))
    if faults:
        fail("lef", faults)

    print(f"views: lef: cell {size[0]:.3f} um x {size[1]:.3f} um, {len(signals)} signal pins, obstructions on {' '.join(sorted(obstructions))}")
    with open(args.pin_map, "w") as out:
        for edge in ("north", "west", "south", "east"):
            groups = {}
            for position, name, layer in sorted(edges.get(edge, []), reverse=edge in ("west", "east")):
                base = split_bit(name)[0]
                group = groups.setdefault(base, {"count": 0, "layers": set(), "from": position})
                group["count"] += 1
                group["layers"].add(layer)
                group["to"] = position
            axis = "y" if edge in ("west", "east") else "x"
            for base, group in groups.items():
                line = (f"{edge:5s} {base:14s} {group['count']:5d} pins  {'/'.join(sorted(group['layers'])):5s}  "
                        f"{axis} {group['from']:7.2f} to {group['to']:7.2f} um")
                out.write(line + "\n")
            print(f"views: lef: {edge} edge, {len(edges.get(edge, []))} pins, {len(groups)} port groups")
    print(f"views: lef: pin map in {args.pin_map}")
    print("views: lef: PASS")


# Timing model as the timer read it back
def command_liberty(args):
    ports = load_rtl(args.rtl)
    found = {}
    cell = None
    unit = None
    for line in open(args.table):
        words = line.split()
        if words[0] == "cell":
            cell = words[1]
        elif words[0] == "pin":
            found[words[1]] = words[2].lower()
        elif words[0] == "time_unit":
            unit = float(words[1])
        else:
            sys.exit(f"views: liberty: unread line in {args.table}: {line.strip()}")
    faults = compare_bits(found, ports, "the Liberty cell")
    if cell is None:
        faults.append("the table names no cell")
    if unit is None or abs(unit - 1e-12) > 1e-18:
        faults.append(f"the time unit is {unit}, not 1 ps")

    # Read the bus widths and the clock pins from the file itself
    text = open(args.liberty).read()
    for name, width in re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_width : (\d+);', text):
        if name in ports and int(width) != ports[name][1]:
            faults.append(f"bus type {name} is {width} bits wide, the RTL port {ports[name][1]}")
    latency = {}
    for clock in args.clocks:
        match = re.search(r'pin\("?%s"?\) \{(.*?)\n    \}' % re.escape(clock), text, re.S)
        if match is None or not re.search(r"clock : true;", match.group(1)):
            faults.append(f"{clock} is no clock pin of the model")
            continue
        for side in ("min", "max"):
            tree = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-0-9.]+)" % side,
                             match.group(1))
            if tree is None:
                faults.append(f"{clock} has no {side} clock tree delay")
            else:
                latency[(clock, side)] = float(tree.group(1))
    if faults:
        fail("liberty", faults)

    arcs = {kind: len(re.findall(r"timing_type : %s;" % kind, text)) for kind in ("setup_rising", "hold_rising", "rising_edge")}
    print(f"views: liberty: {cell}, {len(found)} pins, {arcs['setup_rising']} setup, {arcs['hold_rising']} hold and "
          f"{arcs['rising_edge']} clock-to-output arcs")
    for clock in args.clocks:
        print(f"views: liberty: {clock} clock tree {latency[(clock, 'min')]:.1f} ps to {latency[(clock, 'max')]:.1f} ps "
              "at the smallest input slew")
    print("views: liberty: PASS")


# Read the ports of a netlist from its module header
def netlist_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if match is None:
        return None, {}
    listed = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                declared[name] = (direction, int(high) - int(low) + 1, min(int(high), int(low)))
            else:
                declared[name] = (direction, 1, 0)
    return listed, declared


# Netlists, with and without supplies
def command_netlist(args):
    ports = load_rtl(args.rtl)
    faults = []
    for path, supplies in ((args.netlist, []), (args.supply_netlist, args.supplies)):
        listed, declared = netlist_ports(path, args.top)
        if listed is None:
            faults.append(f"{path} has no module {args.top}")
            continue
        for name in supplies:
            entry = declared.pop(name, None)
            if entry is None or entry[0] != "inout":
                faults.append(f"{path} has no supply port {name}")
            if name in listed:
                listed.remove(name)
        if sorted(listed) != sorted(declared):
            faults.append(f"{path} lists {len(listed)} ports and declares {len(declared)}")
        for name in sorted(set(declared) - set(ports)):
            faults.append(f"{path} has port {name}, which the RTL lacks")
        for name in sorted(set(ports) - set(declared)):
            faults.append(f"{path} lacks port {name} of the RTL")
        for name in sorted(set(ports) & set(declared)):
            direction, width, offset = declared[name]
            if direction != ports[name][0]:
                faults.append(f"{path} gives {name} as {direction}, the RTL as {ports[name][0]}")
            if (width, offset) != (ports[name][1], ports[name][2]):
                faults.append(f"{path} gives {name} {width} bits from {offset}, the RTL {ports[name][1]} from {ports[name][2]}")
        print(f"views: netlist: {path} declares {len(declared)} ports{' and ' + ' '.join(supplies) if supplies else ''}")
    if faults:
        fail("netlist", faults)
    print("views: netlist: PASS")


# Parasitics as the timer linked them to the netlist
def command_spef(args):
    ports = load_rtl(args.rtl)
    found = {}
    figures = {}
    unannotated = []
    faults = []
    for line in open(args.table):
        words = line.split()
        if words[0] == "port":
            found[words[1]] = words[2].lower()
        elif words[0] in ("setup", "hold"):
            figures[words[0]] = float(words[1])
        elif words[0] == "unannotated":
            unannotated.append((words[1], int(words[3])))
        elif words[0] == "unread":
            faults.append(f"the annotation report line '{' '.join(words[1:])}' names no pin")
        else:
            sys.exit(f"views: spef: unread line in {args.table}: {line.strip()}")
    faults += compare_bits(found, ports, "the linked netlist")
    loaded = [name for name, loads in unannotated if loads]
    for name in loaded:
        faults.append(f"driver {name} has loads but no parasitics")
    for side in ("setup", "hold"):
        if side not in figures:
            faults.append(f"the table gives no {side} slack")
    if faults:
        fail("spef", faults)
    print(f"views: spef: {len(found)} ports linked, {len(unannotated)} drivers without parasitics, none of them with a load")
    print(f"views: spef: {args.label} worst setup slack {figures['setup']:.2f} ps, hold {figures['hold']:.2f} ps")
    print("views: spef: PASS")


# Constraints of one mode, as text and as the timer read them
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_groups", "set_input_delay", "set_output_delay",
                "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
                "set_max_capacitance", "set_max_fanout"}
INPUT_ONLY = {"set_input_delay", "set_driving_cell", "set_input_transition", "set_case_analysis", "create_clock"}
OUTPUT_ONLY = {"set_output_delay", "set_load"}


def command_sdc(args):
    ports = load_rtl(args.rtl)
    expected = rtl_bits(ports)
    faults = []
    seen = {}
    clocks = []
    commands = {}
    text = open(args.sdc).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number} runs {command}, which is no constraint")
            continue
        commands[command] = commands.get(command, 0) + 1
        for nested in re.findall(r"\[(\w+)", re.sub(r"\{[^}]*\}", "{}", line)):
            if nested not in ("get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells", "get_nets", "list"):
                faults.append(f"line {number} calls {nested}")
        if command == "create_clock":
            clocks.append(re.search(r"-name (\S+)", line).group(1))
        for group in re.findall(r"get_ports \{([^}]*)\}", line) + re.findall(r"get_ports (\w+)\]", line):
            for name in group.split():
                seen.setdefault(name, set()).add(command)
    for name in sorted(set(seen) - set(expected)):
        faults.append(f"the constraints name port {name}, which the RTL lacks")
    for name in sorted(set(expected) - set(seen)):
        faults.append(f"the constraints never name port {name} of the RTL")
    for name in sorted(set(seen) & set(expected)):
        if expected[name] == "input" and seen[name] & OUTPUT_ONLY:
            faults.append(f"input {name} has {' '.join(sorted(seen[name] & OUTPUT_ONLY))}")
        if expected[name] == "output" and seen[name] & INPUT_ONLY:
            faults.append(f"output {name} has {' '.join(sorted(seen[name] & INPUT_ONLY))}")
    delayed = [name for name in seen if seen[name] & {"set_input_delay", "set_output_delay"}]
    widths = {}
    for name in seen:
        base, _ = split_bit(name)
        widths[base] = widths.get(base, 0) + 1
    for base, (direction, width, offset) in ports.items():
        if widths.get(base, 0) not in (0, width):
            faults.append(f"the constraints name {widths[base]} bits of {base}, the RTL has {width}")

    # Take the timer's reading on the netlist and parasitics
    listed = {}
    figures = {}
    for line in open(args.table):
        words = line.split()
        if words[0] == "port":
            listed[words[1]] = words[2]
        elif words[0] in ("setup", "hold"):
            figures[words[0]] = float(words[1])
    if not listed or len(figures) != 2:
        faults.append(f"the timer did not time the constraints ({args.table})")
    if faults:
        fail("sdc", faults)
    print(f"views: sdc: {args.sdc}: clocks {' '.join(clocks)}, {len(seen)} ports named, {len(delayed)} with a port delay, "
          f"{commands.get('set_case_analysis', 0)} held by case analysis")
    print(f"views: sdc: {args.label} worst setup slack {figures['setup']:.2f} ps, hold {figures['hold']:.2f} ps")
    print("views: sdc: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    rtl = commands.add_parser("rtl")
    rtl.add_argument("design")
    rtl.add_argument("output")
    rtl.add_argument("--top", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("table")
    lef.add_argument("--rtl", required=True)
    lef.add_argument("--supplies", nargs="+", required=True, help="pairs of name and use")
    lef.add_argument("--supply-layers", nargs="+", required=True)
    lef.add_argument("--obstruction-layers", nargs="+", required=True)
    lef.add_argument("--pin-map", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("table")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--rtl", required=True)
    liberty.add_argument("--clocks", nargs="+", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("supply_netlist")
    netlist.add_argument("--rtl", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--supplies", nargs="+", required=True)

    spef = commands.add_parser("spef")
    spef.add_argument("table")
    spef.add_argument("--rtl", required=True)
    spef.add_argument("--label", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc")
    sdc.add_argument("table")
    sdc.add_argument("--rtl", required=True)
    sdc.add_argument("--label", required=True)

    args = parser.parse_args()
    globals()["command_" + args.command](args)


if __name__ == "__main__":
    main()
