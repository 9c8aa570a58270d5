#!/usr/bin/env python3
# Unknown control outputs after reset, on a layout

import argparse
import re
import sys

import layout_sim
from layout_sim import CheckError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-model", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="command with {files}, {top}, {work} and {args}")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    clock = layout_sim.Stopwatch("check-xprop")

    try:
        # Take the layout and its netlist
        layout_path = layout_sim.copy_layout(options.def_path, options.work)
        clock.lap(f"copied {options.def_path}")
        netlist = layout_sim.write_netlist(layout_path, options.work, options.threads)
        clock.lap(f"wrote {netlist}")
        models, cells = layout_sim.write_models(netlist, options.work, options.liberty, options.lef,
                                                  options.macro_model)
        clock.lap(f"wrote {len(cells)} cell models from Liberty")

        # Reset, enable the ports and send flits, in four states
        files = [models] + options.macro_model + [netlist, options.bench]
        status, lines, log = layout_sim.simulate(options.simulate, files, "check_xprop_tb", options.work, [],
                                                 options.timeout)
        clock.lap("simulated")
        for line in lines:
            if line.startswith(("  ", "Resets", "Checking", "UP ", "FLITS", "UNKNOWN", "XPROP FAIL")):
                print(line)
        text = "\n".join(lines)
        unknown = re.search(r"^UNKNOWN at start (\d+), in (\d+) of (\d+) cycles", text, re.M)
        flits = re.search(r"^FLITS sent (\d+) seen (\d+) stalls (\d+)", text, re.M)
        ports = re.search(r"^UP ing (\S+) egr (\S+)", text, re.M)
        if status != 0 or "XPROP DONE" not in lines or not (unknown and flits and ports):
            layout_sim.tail(lines)
            raise CheckError(f"the simulation did not finish (exit {status}, see {log})")

        # Judge
        at_start, unknown_cycles, checked = (int(v) for v in unknown.groups())
        if at_start == 0:
            raise CheckError("no control output was unknown before reset, so the run did not start from X")
        if checked < 300:
            raise CheckError(f"only {checked} cycles were checked")
        if unknown_cycles:
            raise CheckError(f"a control output is unknown in {unknown_cycles} of {checked} cycles after reset")
        if ports.groups() != ("11111111", "11111111"):
            raise CheckError(f"the ports did not come up (ing_up {ports.group(1)}, egr_up {ports.group(2)})")
        sent, seen, stalls = (int(v) for v in flits.groups())
        if stalls:
            raise CheckError(f"{stalls} handshakes of the harness did not complete")
        if sent == 0 or seen != sent:
            raise CheckError(f"{sent} flits were sent and {seen} left")
    except (CheckError, ValueError, OSError) as problem:
        print(f"check-xprop: FAIL, {problem} ({clock.total():.0f} s)")
        return 1

    print(f"check-xprop: PASS, no control output unknown in {checked} cycles after reset, "
          f"{seen} flits through ({clock.total():.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
