#!/usr/bin/env python3
# Scan shift check of a layout

import argparse
import os
import random
import re
import sys

import def_reader
import layout_sim
from layout_sim import CheckError
from liberty_models import evaluate

CHAINS = 16
SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"


def single_output(cell):
    outputs = [p for p, g in cell["pins"].items() if g.get("direction") == "output"]
    inputs = [p for p, g in cell["pins"].items() if g.get("direction") == "input"]
    return inputs, outputs


def scan_behaviour(cell):
    """Output pin and inversion of a scan flop in shift mode, from its Liberty function."""
    inputs, outputs = single_output(cell)
    ff = [g for g in cell["state"] if g["kind"] == "ff"]
    if len(ff) != 1 or len(outputs) != 1 or SCAN_IN_PIN not in inputs or SCAN_ENABLE_PIN not in inputs:
        return None
    state = [s.strip() for s in ff[0]["argument"].split(",")]
    names = set(inputs) | set(outputs) | set(state)
    seen = set()
    for data in (0, 1):
        for scan_in in (0, 1):
            values = {name: 0 for name in inputs}
            values.update({"D": data, SCAN_IN_PIN: scan_in, SCAN_ENABLE_PIN: 1})
            stored = evaluate(ff[0]["next_state"], names, values)
            values.update({state[0]: stored})
            if len(state) > 1:
                values[state[1]] = 1 - stored
            seen.add((scan_in, evaluate(cell["pins"][outputs[0]]["function"], names, values)))
    if seen == {(0, 0), (1, 1)}:
        return outputs[0], 0
    if seen == {(0, 1), (1, 0)}:
        return outputs[0], 1
    raise CheckError(f"{cell['name']} does not shift {SCAN_IN_PIN} to {outputs[0]}")


def repeater_behaviour(cell):
    """Input, output and inversion of a buffer or inverter, from its Liberty function."""
    inputs, outputs = single_output(cell)
    if cell["state"] or "clock_gating_integrated_cell" in cell or len(inputs) != 1 or len(outputs) != 1:
        return None
    names = {inputs[0], outputs[0]}
    function = cell["pins"][outputs[0]].get("function", "")
    table = [evaluate(function, names, {inputs[0]: value}) for value in (0, 1)]
    if table == [0, 1]:
        return inputs[0], outputs[0], 0
    if table == [1, 0]:
        return inputs[0], outputs[0], 1
    return None


def trace_chains(layout, cells):
    """Order and inversion count of each chain, from scan_in[k] to scan_out[k]."""
    scan_cells = {}
    repeaters = {}
    sequential = set()
    for name, cell in cells.items():
        if cell["state"]:
            sequential.add(name)
            behaviour = scan_behaviour(cell)
            if behaviour:
                scan_cells[name] = behaviour
        else:
            behaviour = repeater_behaviour(cell)
            if behaviour:
                repeaters[name] = behaviour
    masters = {name: entry[0] for name, entry in layout.components.items()}
    net_of = {}
    for net, pins in layout.nets.items():
        for terminal in pins:
            net_of[terminal] = net

    def next_stops(net):
        stops = []
        queue = [(net, 0)]
        visited = {net}
        while queue:
            current, inversions = queue.pop()
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                    if match:
                        stops.append(("out", int(match.group(1)), inversions))
                    continue
                master = masters.get(inst)
                if master in scan_cells and pin == SCAN_IN_PIN:
                    stops.append(("flop", inst, inversions))
                elif master in repeaters and pin == repeaters[master][0]:
                    output = net_of.get((inst, repeaters[master][1]))
                    if output and output not in visited:
                        visited.add(output)
                        queue.append((output, inversions + repeaters[master][2]))
        return stops

    chains = []
    on_chain = set()
    for index in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            raise CheckError(f"scan_in[{index}] drives nothing")
        flops = []
        inversions = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
                raise CheckError(f"chain {index} {'forks' if stops else 'ends'} {where} "
                                 f"({len(stops)} scan inputs or outputs follow)")
            kind, target, count = stops[0]
            inversions += count
            if kind == "out":
                if target != index:
                    raise CheckError(f"chain {index} ends on scan_out[{target}]")
                break
            if target in on_chain:
                raise CheckError(f"{target} is reached twice, on chain {index}")
            on_chain.add(target)
            flops.append(target)
            output_pin, inverts = scan_cells[masters[target]]
            inversions += inverts
            net = net_of.get((target, output_pin))
            if net is None:
                raise CheckError(f"chain {index} ends at the unconnected output of {target}")
        if not flops:
            raise CheckError(f"chain {index} has no flops")
        repeater_count = inversions - sum(scan_cells[masters[f]][1] for f in flops)
        chains.append({"flops": flops, "parity": inversions % 2, "inverters": repeater_count})

    all_sequential = [name for name, master in masters.items() if master in sequential
                      and "clock_gating_integrated_cell" not in cells[master]]
    missed = [name for name in all_sequential if name not in on_chain]
    return chains, len(all_sequential), missed


def patterns(chains, margin):
    """Per chain: zeros, a walking 1, zeros, 0110 four times, then random bits."""
    length = max(len(chain["flops"]) for chain in chains) + margin
    streams = []
    for index, chain in enumerate(chains):
        generator = random.Random(index)
        stream = [0] * (3 + index) + [1] + [0] * 6 + [0, 1, 1, 0] * 4
        stream += [generator.randint(0, 1) for _ in range(length - len(stream))]
        streams.append(stream)
    expected = []
    for index, chain in enumerate(chains):
        delay = len(chain["flops"])
        row = []
        for cycle in range(length):
            source = cycle + 1 - delay
            row.append(str(streams[index][source] ^ chain["parity"]) if source >= 0 else "x")
        expected.append(row)
    return length, streams, expected


def write_memory(path, columns, length):
    with open(path, "w") as out:
        for cycle in range(length):
            out.write("".join(str(columns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-model", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="command with {files}, {top}, {work} and {args}")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    clock = layout_sim.Stopwatch("check-scan")

    try:
        # Take the layout and its netlist
        layout_path = layout_sim.copy_layout(options.def_path, options.work)
        clock.lap(f"copied {options.def_path}")
        netlist = layout_sim.write_netlist(layout_path, options.work, options.threads)
        clock.lap(f"wrote {netlist}")
        models, cells = layout_sim.write_models(netlist, options.work, options.liberty, options.lef,
                                                  options.macro_model)
        clock.lap(f"wrote {len(cells)} cell models from Liberty")

        # Trace the chains
        layout = def_reader.read_def(layout_path)
        chains, flop_count, missed = trace_chains(layout, cells)
        for index, chain in enumerate(chains):
            print(f"  chain {index:2}: {len(chain['flops']):5} flops, {chain['inverters']} inverters, "
                  f"{'inverts' if chain['parity'] else 'keeps polarity'}")
        on_chains = sum(len(chain["flops"]) for chain in chains)
        clock.lap(f"traced {CHAINS} chains with {on_chains} of {flop_count} flops")
        if missed:
            raise CheckError(f"{len(missed)} flops are on no chain, such as {missed[0]}")

        # Write the patterns
        length, streams, expected = patterns(chains, options.margin)
        stimulus_path = os.path.join(options.work, "stimulus.mem")
        expected_path = os.path.join(options.work, "expected.mem")
        write_memory(stimulus_path, streams, length)
        write_memory(expected_path, expected, length)

        # Shift
        files = [models] + options.macro_model + [netlist, options.bench]
        arguments = [f"+cycles={length}", f"+stimulus={os.path.abspath(stimulus_path)}",
                     f"+expected={os.path.abspath(expected_path)}"]
        status, lines, log = layout_sim.simulate(options.simulate, files, "check_scan_tb", options.work, arguments,
                                                 options.timeout)
        clock.lap(f"simulated {length} shift cycles")
        for line in lines:
            if line.startswith("  chain ") or line.startswith("Shifting") or line.endswith("cycles shifted"):
                print(line)
        results = {}
        for line in lines:
            match = re.fullmatch(r"CHAIN (\d+) checked (\d+) wrong (\d+)", line.strip())
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if status != 0 or "SCAN DONE" not in [line.strip() for line in lines] or len(results) != CHAINS:
            layout_sim.tail(lines)
            raise CheckError(f"the simulation did not finish (exit {status}, see {log})")

        # Judge each chain
        failed = 0
        for index, chain in enumerate(chains):
            checked, wrong = results[index]
            wanted = length + 1 - len(chain["flops"])
            verdict = "ok" if wrong == 0 and checked == wanted else "FAIL"
            failed += verdict != "ok"
            print(f"  scan_out[{index}]: {checked} of {wanted} bits compared, {wrong} wrong, {verdict}")
        if failed:
            raise CheckError(f"{failed} of {CHAINS} chains do not shift their pattern in exactly their length")
    except (CheckError, ValueError, OSError) as problem:
        print(f"check-scan: FAIL, {problem} ({clock.total():.0f} s)")
        return 1

    print(f"check-scan: PASS, {CHAINS} chains, {on_chains} flops, shifted {length} cycles ({clock.total():.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
