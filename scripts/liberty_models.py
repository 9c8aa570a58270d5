#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

from def_reader import read_lef_macros


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def used_cells(netlist):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            cells.add(match.group(1))
    return cells


def read_liberty(path, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    stack = []
    cell = None
    group = None
    pending = ""
    for raw in open_text(path):
        line = pending + raw.strip()
        pending = ""
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"name": argument, "pins": {}, "state": []} if argument in wanted else None
            elif cell is not None and len(stack) == 3:
                group = {"kind": kind, "argument": argument}
                if kind == "pin":
                    cell["pins"][argument] = group
                elif kind in ("ff", "latch", "statetable"):
                    cell["state"].append(group)
            if line.endswith("}"):
                stack.pop()
            continue
        if line.startswith("}"):
            if len(stack) == 2 and cell is not None:
                cells[cell["name"]] = cell
                cell = None
            if len(stack) == 3:
                group = None
            stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", line)
        if not attribute or cell is None:
            continue
        key, value = attribute.group(1), attribute.group(2).strip('"')
        if len(stack) == 2:
            cell[key] = value
        elif len(stack) == 3 and group is not None:
            group[key] = value
    return cells


class Expression:
    """Liberty boolean function to a Verilog expression."""

    def __init__(self, text, names):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
        for token in self.tokens:
            if re.fullmatch(r"[A-Za-z_]\w*", token) and token not in names:
                raise ValueError(f"unknown name {token} in '{text}'")
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()}")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        factors = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            factors.append(self.parse_unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            operand = "~" + self.parse_unary()
        elif token == "(":
            operand = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            operand = "1'b" + token
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            operand = token
        else:
            raise ValueError(f"unexpected {token}")
        while self.peek() == "'":
            self.take()
            operand = "~" + operand
        return operand


def verilog(text, names):
    return Expression(text, names).parse()


def evaluate(function, names, values):
    """Value of a Liberty function for 0/1 values of its names."""
    expression = verilog(function, names).replace("1'b0", "0").replace("1'b1", "1")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(p for p, g in pins.items() if g.get("direction") == "input")
    outputs = sorted(p for p, g in pins.items() if g.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]

    # Model the gate with an enable latch that is open while the clock is low
    if "clock_gating_integrated_cell" in cell:
        style = cell["clock_gating_integrated_cell"]
        if style != "latch_posedge_precontrol":
            raise ValueError(f"{name}: gate style {style} has no model")
        role = {key: p for p, g in pins.items() for key in ("clock", "enable", "test", "out")
                if g.get(f"clock_gate_{key}_pin") == "true"}
        if set(role) != {"clock", "enable", "test", "out"}:
            raise ValueError(f"{name}: gate pins not found")
        lines += ["  reg enable_latch;",
                  f"  always @(*) if (!{role['clock']}) enable_latch = {role['enable']} | {role['test']};",
                  f"  assign {role['out']} = {role['clock']} & enable_latch;",
                  "endmodule"]
        return lines

    names = set(inputs) | set(outputs)
    for group in cell["state"]:
        if group["kind"] != "ff":
            raise ValueError(f"{name}: {group['kind']} group has no model")
        if "clear" in group or "preset" in group:
            raise ValueError(f"{name}: asynchronous clear or preset has no model")
        state = [s.strip() for s in group["argument"].split(",")]
        names |= set(state)
        clock = group["clocked_on"].strip()
        active, idle = ("1'b0", "1'b1") if clock.startswith("!") else ("1'b1", "1'b0")
        clock = clock.lstrip("!").strip()
        functions = " ".join(pins[pin].get("function", "") for pin in outputs)
        lines += [f"  reg {state[0]};",
                  "  reg clock_last;",
                  f"  wire next_value = {verilog(group['next_state'], names)};"]
        if len(state) > 1 and re.search(rf"\b{state[1]}\b", functions):
            lines.append(f"  wire {state[1]} = ~{state[0]};")

        # Take a clean edge. An edge from or to an unknown clock spoils the state unless it would keep it.
        lines += [f"  always @({clock}) begin",
                  f"    if (clock_last === {idle} && {clock} === {active})",
                  f"      {state[0]} <= next_value;",
                  f"    else if ((clock_last === {idle} && $isunknown({clock})) || ($isunknown(clock_last) && {clock} === {active}))",
                  f"      {state[0]} <= {state[0]} === next_value ? {state[0]} : 1'bx;",
                  f"    clock_last = {clock};",
                  "  end"]
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function, names)};")
    lines.append("endmodule")
    return lines


def physical_only(lefs, wanted):
    """Cells whose LEF has no signal pins (taps, fill, decap)."""
    macros = read_lef_macros(lefs)
    return {name for name in wanted if name in macros
            and all(pin["use"] in ("POWER", "GROUND") for pin in macros[name]["pins"].values())}


def generate(netlist, liberty, lefs, skip, out):
    """Write a model of every cell in the netlist, and return their Liberty data."""
    wanted = used_cells(netlist) - set(skip)
    cells = {}
    for path in liberty:
        cells.update(read_liberty(path, wanted - set(cells)))
    empty = physical_only(lefs, wanted - set(cells))
    missing = wanted - set(cells) - empty
    if missing:
        raise ValueError(f"no Liberty function for {', '.join(sorted(missing))}")
    text = ["`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        text += model(cells[name]) + [""]
    for name in sorted(empty):
        text += [f"module {name} ();", "endmodule", ""]
    with open(out, "w") as target:
        target.write("\n".join(text))
    return cells, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        cells, empty = generate(options.netlist, options.liberty, options.lef, options.skip, options.out)
    except ValueError as problem:
        print(f"Cell models: FAIL, {problem}")
        return 1
    print(f"Cell models: wrote {len(cells)} logic and {len(empty)} physical cells to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
