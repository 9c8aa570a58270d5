#!/usr/bin/env python3
"""Floorplan and scan check of a placed raisin_voq DEF."""

import os
import re
import sys
from collections import defaultdict

UTILIZATION_RANGE = (62.0, 75.0)
ASPECT_MAX = 1.3
HALO_UM = 2.0
WEST_STRIP_UM = 20.0
CHANNEL_UM = 8.0
FLUSH_UM = 0.1
SCAN_CHAINS = 16
TOP_LAYER = 7

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def check(condition, message):
    if not condition:
        fail(message)
    return condition


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                sizes.setdefault(macro + ":class", words[1])
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, cell, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = (cell, status, float(x), float(y), orient)
            else:
                name, cell = text.split()[1:3]
                design["components"][unescape(name)] = (cell, "UNPLACED", 0.0, 0.0, "N")
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)), float(place.group(3))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            name = text.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", text)
            design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in pins]
    return design


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py PLACED.def")
        return 2
    def_path = sys.argv[1]
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    print(f"Reading {def_path}")
    design = read_def(def_path)
    sizes = lef_sizes(os.path.join(platform, "lef"))
    settings = flow_settings("flow/flow.mk")
    dbu = design["dbu"]
    components = design["components"]

    print("Flow settings")
    check(settings.get("CORE_UTILIZATION") == "63", f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not 63")
    check(float(settings.get("CORE_ASPECT_MAX", 99)) <= ASPECT_MAX, "CORE_ASPECT_MAX is over 1.3")
    check(settings.get("SCAN_CHAINS") == str(SCAN_CHAINS), f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not 16")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = settings.get(key, "")
        check(re.fullmatch(r"M[1-7]", layer) is not None, f"{key} {layer} is outside M1 to M7")

    print("Outline and utilization")
    rows = design["rows"]
    check(len(rows) > 0, "the DEF has no rows")
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows) + 270.0]
    core_um = [v / dbu for v in core]
    width = core_um[2] - core_um[0]
    height = core_um[3] - core_um[1]
    aspect = max(width / height, height / width)
    print(f"  core {width:.1f} x {height:.1f} um, aspect {aspect:.3f}")
    check(aspect <= ASPECT_MAX, f"core aspect {aspect:.3f} is over {ASPECT_MAX}")
    area = 0.0
    for name, (cell, status, x, y, orient) in components.items():
        if cell not in sizes:
            fail(f"no LEF size for {cell}")
            continue
        if sizes.get(cell + ":class") == "CORE" and cell.startswith(("FILLER", "DECAP")):
            continue
        area += sizes[cell][0] * sizes[cell][1]
    utilization = 100.0 * area / (width * height)
    print(f"  utilization {utilization:.1f}%")
    check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
          f"utilization {utilization:.1f}% is outside {UTILIZATION_RANGE[0]} to {UTILIZATION_RANGE[1]}%")
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} instances are unplaced, such as {unplaced[:1]}")

    print("Macros")
    boxes = {}
    for port in range(8):
        for half in ("lo", "hi"):
            name = f"g_port[{port}].u_ingress.u_sram_{half}.u_macro"
            if not check(name in components, f"macro {name} is missing"):
                continue
            cell, status, x, y, orient = components[name]
            w, h = sizes[cell]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            boxes[name] = (x / dbu, y / dbu, x / dbu + w, y / dbu + h, orient)
            check(status in ("FIXED", "FIRM"), f"{name} is {status}, not fixed")
            if half == "lo":
                check(abs(y / dbu + h - core_um[3]) <= FLUSH_UM, f"{name} is not flush with the north core edge")
            else:
                check(abs(y / dbu - core_um[1]) <= FLUSH_UM, f"{name} is not flush with the south core edge")
            # Pins are on the west edge of the LEF: the west column of a pair is mirrored in x so
            # that they face the channel, and the north row is also flipped in y.
            if port % 2 == 0:
                wanted = "S" if half == "lo" else "FN"
            else:
                wanted = "FS" if half == "lo" else "N"
            check(orient == wanted, f"{name} is {orient}, not {wanted}")
    if len(boxes) == 16:
        for half in ("lo", "hi"):
            left = [boxes[f"g_port[{p}].u_ingress.u_sram_{half}.u_macro"] for p in range(8)]
            check(abs(left[0][0] - core_um[0] - WEST_STRIP_UM) <= 0.5,
                  f"the {half} row starts {left[0][0] - core_um[0]:.2f} um from the west core edge, not {WEST_STRIP_UM}")
            for port in range(7):
                gap = left[port + 1][0] - left[port][2]
                wanted = CHANNEL_UM if port % 2 == 0 else 0.0
                check(abs(gap - wanted) <= 0.05, f"{half} row: gap after port {port} is {gap:.3f} um, not {wanted}")

    print("Keep-outs")
    crowded = 0
    for name, (cell, status, x, y, orient) in components.items():
        if name in boxes or cell not in sizes:
            continue
        w, h = sizes[cell]
        left, bottom = x / dbu, y / dbu
        for box in boxes.values():
            if left < box[2] + HALO_UM - 0.001 and left + w > box[0] - HALO_UM + 0.001 and \
               bottom < box[3] + HALO_UM - 0.001 and bottom + h > box[1] - HALO_UM + 0.001:
                crowded += 1
                if crowded <= 3:
                    fail(f"{name} lies within {HALO_UM} um of a macro")
                break
    check(crowded == 0, f"{crowded} cells lie within the macro halos")

    print("Pins")
    die = [v / dbu for v in design["die"]]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not check(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges[name] = (min(distance, key=distance.get), x, y, pin["layer"])
        level = int(pin["layer"][1:]) if pin["layer"] and pin["layer"][1:].isdigit() else 99
        check(level <= TOP_LAYER, f"pin {name} is on {pin['layer']}, above M7")

    def side_of(name):
        base = name.split("[")[0]
        if base.startswith("ing_"):
            return "west"
        if base.startswith("egr_"):
            return "east"
        if base.startswith(("s_axi_", "scan_in", "scan_out")) or base in ("test_mode", "scan_en"):
            return "south"
        return "north"

    for name, (edge, x, y, layer) in edges.items():
        check(edge == side_of(name), f"pin {name} is on the {edge} edge, not the {side_of(name)}")
        if edge in ("north", "south"):
            over_macro = any(box[0] <= x <= box[2] for box in boxes.values())
            check(not over_macro or layer in ("M5", "M7"), f"pin {name} crosses a macro row on {layer}")

    def port_of(name, group):
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        return index // group

    groups = {"ing_sof": 1, "ing_egress": 3, "ing_class": 2, "ing_data": 128, "ing_credit": 1, "ing_up": 1,
              "egr_valid": 1, "egr_sof": 1, "egr_class": 2, "egr_data": 128, "egr_up": 1, "egr_pause": 1}
    for side in ("west", "east"):
        spans = defaultdict(list)
        for name, (edge, x, y, layer) in edges.items():
            base = name.split("[")[0]
            if base in groups and side_of(name) == side:
                spans[port_of(name, groups[base])].append(y)
        for port in range(7):
            if spans[port] and spans[port + 1]:
                check(min(spans[port]) > max(spans[port + 1]),
                      f"{side} pins of port {port} are not all north of port {port + 1}")
    valid = [edges[f"ing_valid[{p}]"][2] for p in range(8) if f"ing_valid[{p}]" in edges]
    if len(valid) == 8 and boxes:
        band_top = min(box[1] for name, box in boxes.items() if "sram_lo" in name)
        check(all(band_top - 6.0 <= y <= band_top + 6.0 for y in valid),
              "the ing_valid pins are not together at the top of the band")
    pair = [boxes.get(f"g_port[{p}].u_ingress.u_sram_lo.u_macro") for p in (4, 5)]
    if all(pair):
        for name in ("core_clk", "cfg_clk", "scan_clk", "core_rst_n", "cfg_rst_n"):
            if name in edges:
                check(pair[0][2] <= edges[name][1] <= pair[1][0], f"pin {name} is not over the third pair's channel")

    print("Scan chains")
    loads = defaultdict(list)
    nets_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            nets_of[(inst, pin)] = net
    flops = {name for name, c in components.items() if c[0].startswith("SDF")}
    plain = [name for name, c in components.items() if re.match(r"DFF|DHL|DLL|ASYNC", c[0])]
    check(not plain, f"{len(plain)} flops have no scan, such as {plain[:1]}")

    def clock_domain(flop):
        seen = 0
        inst, pin = flop, "CLK"
        while seen < 50:
            seen += 1
            net = nets_of.get((inst, pin))
            if net is None:
                return None
            drivers = [(i, p) for i, p in loads[net] if i != "PIN" and p in ("Y", "GCLK")]
            if not drivers:
                return None
            inst = drivers[0][0]
            if inst.startswith("u_clock_root.u_mux_core."):
                return "core"
            if inst.startswith("u_clock_root.u_mux_cfg."):
                return "cfg"
            pin = "CLK" if (inst, "CLK") in nets_of else "A"
        return None

    def follow(net, stop):
        """Next scan flop or the scan output behind a net, through buffers and inverters."""
        queue = [net]
        while queue:
            current = queue.pop()
            for inst, pin in loads[current]:
                if inst == "PIN" and pin == stop:
                    return ("out", None)
                if inst in flops and pin == "SI":
                    return ("flop", inst)
                cell = components.get(inst, ("",))[0]
                if pin == "A" and cell.startswith(("BUF", "INV", "CKINV", "HB")):
                    out = nets_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return (None, None)

    stitched = set()
    chains = 0
    for index in range(SCAN_CHAINS):
        start = nets_of.get(("PIN", f"scan_in[{index}]"))
        if not check(start is not None, f"scan_in[{index}] drives nothing"):
            continue
        kind, flop = follow(start, f"scan_out[{index}]")
        members = []
        while kind == "flop" and flop not in stitched:
            stitched.add(flop)
            members.append(flop)
            kind, flop = follow(nets_of.get((flop, "QN"), ""), f"scan_out[{index}]")
        if not check(kind == "out" and members, f"chain {index} does not run from scan_in to scan_out"):
            continue
        chains += 1
        domains = {clock_domain(m) for m in members}
        check(len(domains) == 1 and None not in domains, f"chain {index} spans clock domains {sorted(map(str, domains))}")
        check(".stage1" not in members[-1], f"chain {index} ends on a synchronizer's first stage")
        print(f"  chain {index}: {len(members)} flops, {'/'.join(sorted(map(str, domains)))}")
    check(chains == SCAN_CHAINS, f"{chains} chains found, not {SCAN_CHAINS}")
    check(stitched == flops, f"{len(flops - stitched)} scan flops are in no chain")

    if failures:
        print(f"FAIL: {len(failures)} findings")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
