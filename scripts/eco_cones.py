#!/usr/bin/env python3
"""Copy of the logic behind changed registers."""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
DIRECTION = re.compile(r'direction\s*:\s*"?(\w+)"?\s*;')


def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            stack = []
            cell = None
            for line in text:
                match = GROUP.search(line)
                opens, closes = line.count("{"), line.count("}")
                if match:
                    kind, name = match.group(1), match.group(2)
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "state": False, "plain": set()})
                    elif kind in ("ff", "latch", "statetable", "memory") and cell is not None:
                        cell["state"] = True
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        cell["pins"].setdefault(name, "input")
                elif cell is not None and len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                    direction = DIRECTION.search(line)
                    if direction:
                        cell["pins"][stack[-1][1]] = direction.group(1)
                    if re.match(r"\s*function\s*:", line):
                        cell["plain"].add(stack[-1][1])
                if cell is not None and "clock_gating_integrated_cell" in line:
                    cell["state"] = True
                stack.extend([("group", "")] * opens)
                for _ in range(closes):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None

    # A cell with an output that has no function, such as a macro, is a boundary too
    for cell in cells.values():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if any(pin not in cell["plain"] for pin in outputs):
            cell["state"] = True
    return cells


NAME = r'(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+' + NAME + r'\s*\(\s*$')
CONNECTION = re.compile(r'^\s*\.(\w+)\((.*)\)\s*,?\s*$')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;')


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances with their pin nets, and the ports, of a flat netlist."""
    instances = {}
    ports = {}
    current = None
    with open(path) as text:
        for line in text:
            if current is None:
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = {"cell": match.group(1), "pins": {}}
                    instances[clean(match.group(2))] = current
                continue
            if line.strip() == ");":
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"eco_cones.py: {path}: cannot read line: {line.strip()}")
            pin, value = match.group(1), match.group(2).strip()
            if value.startswith("{"):
                nets = [clean(part) for part in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(nets)):
                    current["pins"][f"{pin}[{index}]"] = net
            elif value:
                current["pins"][pin] = clean(value)
    return instances, ports


def pin_direction(cells, cell, pin):
    base = pin.split("[")[0]
    if cell not in cells:
        sys.exit(f"eco_cones.py: no Liberty view of cell {cell}")
    pins = cells[cell]["pins"]
    if base not in pins:
        sys.exit(f"eco_cones.py: cell {cell} has no pin {base}")
    return pins[base]


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.inputs = {}
        for name, instance in self.instances.items():
            cell = instance["cell"]
            ins = []
            for pin, net in instance["pins"].items():
                if pin_direction(cells, cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    ins.append((pin, net))
            self.inputs[name] = sorted(ins)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def holds_state(self, name):
        return self.cells[self.instances[name]["cell"]]["state"]

    def leaf(self, net):
        """The boundary that drives a net, or None for logic."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        if self.holds_state(name):
            return ("register", name, pin)
        return None

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        points = {}
        for name in self.instances:
            if self.holds_state(name):
                for pin, net in self.inputs[name]:
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    def cone(self, net):
        """Logic instances behind a net, down to registers and ports."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _pin = self.driver[current]
            if name in seen:
                continue
            seen.add(name)
            found.append(name)
            stack.extend(n for _p, n in self.inputs[name])
        return found


def net_name(prefix, net):
    """A copied net's name, in letters, digits and underscores."""
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


def tcl_word(text):
    if re.search(r'[{}\\\s"]', text):
        sys.exit(f"eco_cones.py: name {text!r} cannot be written as a plain word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--changed", required=True, help="changed endpoints, one REGISTER:data a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2_", help="name prefix of the copied cells and nets")
    parser.add_argument("--cones", required=True, help="the copy, one Tcl list a line")
    parser.add_argument("--report", required=True, help="summary in JSON")
    args = parser.parse_args()

    print("eco cones: reading Liberty", flush=True)
    cells = read_liberty(args.liberty)
    print(f"eco cones: reading {args.netlist}", flush=True)
    new = Netlist(args.netlist, cells)

    # Find the changed endpoints: a register's data input, by the register's name
    points = new.endpoints()
    changed = []
    for line in open(args.changed):
        line = line.strip()
        if not line:
            continue
        register, _sep, kind = line.rpartition(":")
        if kind != "data" or register not in new.instances:
            sys.exit(f"eco cones: FAIL, cannot place changed point {line}")
        pins = [pin for pin, _net in new.inputs[register] if pin == "D"]
        if len(pins) != 1:
            sys.exit(f"eco cones: FAIL, register {register} has no single data pin")
        changed.append((register, "D"))
    if not changed:
        sys.exit("eco cones: FAIL, no changed point")
    print(f"eco cones: {len(changed)} changed registers of {len(points)} endpoints", flush=True)

    # Collect the new logic behind the changed endpoints, with the first endpoint that each cell feeds
    owner = {}
    order = []
    for point in changed:
        for name in new.cone(points[point]):
            if name not in owner:
                owner[name] = point
                order.append(name)

    # Write the endpoints, then the cells with each pin's net: a copied net or a boundary
    nets = set()
    leaves = set()
    with open(args.cones, "w") as out:
        for point in changed:
            net = points[point]
            leaf = new.leaf(net)
            if leaf and leaf[0] == "undriven":
                sys.exit(f"eco cones: FAIL, endpoint {point} has an undriven net")
            reference = ":".join(leaf) if leaf else "net:" + net_name(args.prefix, net)
            out.write("endpoint " + " ".join(tcl_word(w) for w in [point[0], point[1], reference]) + "\n")
        for name in order:
            instance = new.instances[name]
            words = [args.prefix + name.strip("_"), instance["cell"], owner[name][0]]
            for pin, net in sorted(instance["pins"].items()):
                leaf = new.leaf(net) if pin_direction(cells, instance["cell"], pin) != "output" else None
                if leaf is not None and leaf[0] == "undriven":
                    sys.exit(f"eco cones: FAIL, {name}/{pin} is undriven")
                if leaf is not None:
                    words.append(pin + "=" + ":".join(leaf))
                    leaves.add(leaf)
                else:
                    words.append(pin + "=net:" + net_name(args.prefix, net))
                    nets.add(net)
            out.write("cell " + " ".join(tcl_word(w) for w in words) + "\n")

    # Summarize
    by_cell = defaultdict(int)
    for name in order:
        by_cell[new.instances[name]["cell"]] += 1
    summary = {
        "registers_changed": len(changed),
        "cone_cells": len(order),
        "cone_nets": len(nets),
        "cone_leaves": len(leaves),
        "cells_by_type": dict(sorted(by_cell.items())),
        "registers": [point[0] for point in changed],
    }
    with open(args.report, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    print(f"eco cones: {len(changed)} registers changed, cone of {len(order)} cells, {len(nets)} nets "
          f"and {len(leaves)} boundary signals")


if __name__ == "__main__":
    main()
