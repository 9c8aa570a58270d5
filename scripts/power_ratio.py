#!/usr/bin/env python3
# Idle to full-load power ratio of a layout

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

import layout_sim
from layout_sim import CheckError

LIMIT_PERCENT = 15.0
MIN_ACTIVITY_SHARE = 0.95
MAX_BARE_NET_SHARE = 0.01
BENCH_TOP = "raisin_voq_tb"
DUT_INSTANCE = "dut"
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
REPORT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl")

# Both runs are measured over the window that the testbench prints. The workload's opens when
# every port has moved eight flits each way since the priming traffic below and closes when the
# first sender has sent its last flit, so every port is at full rate throughout. The idle run's
# opens 50 cycles after the priming traffic has drained and every port holds all its credits, and
# lasts 2200 cycles. Neither holds reset or bring-up, in which every regional gate is open.
RUNS = (("idle", "idle"), ("full", "workload"))

# Registers without reset are unknown until traffic writes them, and the analysis can't count
# switching behind an unknown value. With +prime each run first moves traffic that writes every
# register, and with +hold_read_data the macro model keeps its read data between reads, which the
# read engine's XI register loads whenever it is free. A window opens no earlier than the first
# clock edge by which every register has been known as long as a run from time zero shows, and no
# register may be unknown inside it.
PRIME = ("+prime", "+hold_read_data")


def copy_inputs(options, work):
    """Copy the layout views, so that a flow run beside the check can't change them halfway."""
    folder = os.path.join(work, "layout")
    os.makedirs(folder, exist_ok=True)
    copies = {"def": layout_sim.copy_layout(options.def_path, folder)}
    for key, path in (("netlist", options.netlist), ("spef", options.spef)):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"no {key} at {path}")
        copies[key] = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copies[key])
    with open(copies["spef"], errors="replace") as source:
        head = source.read(4096)
    if not head.startswith("*SPEF"):
        raise CheckError(f"{options.spef} is not SPEF")
    return copies


def bench_lines(lines):
    return [line for line in lines if line.startswith(("[", "FIGURE ", "BENCH", "ERROR"))]


def figure(lines, name):
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
    if len(values) != 1:
        raise CheckError(f"the run printed FIGURE {name} {len(values)} times")
    return float(values[0])


def read_activity_header(path):
    """Duration of a SAIF file in picoseconds."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"the run wrote no activity ({path})")
    with open(path, errors="replace") as source:
        head = source.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", head)
    if not (scale and duration):
        raise CheckError(f"{path} has no TIMESCALE or DURATION")
    unit_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[scale.group(2)]
    return int(duration.group(1)) * unit_ps


def instance_cells(netlist, cells):
    """Input and output pins of every instance in the netlist, from its cell's Liberty view, and the
    flops and clock gates among the instances."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    pins = {}
    for name, cell in cells.items():
        directions = {pin: group.get("direction") for pin, group in cell["pins"].items()}
        pins[name] = ({pin for pin, way in directions.items() if way == "input"},
                      {pin for pin, way in directions.items() if way == "output"})
    stateful = {name for name, cell in cells.items() if cell["state"] or "clock_gating_integrated_cell" in cell}
    instances = {}
    registers = set()
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in pins:
            instance = match.group(2).lstrip("\\")
            instances[instance] = pins[match.group(1)]
            if match.group(1) in stateful:
                registers.add(instance)
    if not registers:
        raise CheckError(f"no flop or clock gate found in {netlist}")
    return instances, registers


def read_activity(path, instances):
    """Count the unknowns of a SAIF file, and keep the unknown time and toggle count of every cell pin."""
    entry = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
    stack = []
    seen = {}
    entries = 0
    unknown = 0
    for line in open(path, errors="replace"):
        line = line.strip()
        if line.startswith("(INSTANCE "):
            stack.append(re.sub(r"\\(.)", r"\1", line.split(None, 1)[1]))
            continue
        if line in ("(NET", "(SAIFILE"):
            stack.append(None)
            continue
        if line == ")":
            if stack:
                stack.pop()
            continue
        match = entry.fullmatch(line)
        if not match:
            continue
        entries += 1
        unknown += int(match.group(4)) > 0
        scope = next((name for name in reversed(stack) if name), None)
        if scope in instances:
            seen.setdefault(scope, {})[match.group(1)] = (int(match.group(4)), int(match.group(5)))
    if entries == 0:
        raise CheckError(f"{path} holds no activity")
    return entries, unknown, seen


def hiding_cells(seen, instances):
    """Cells whose output is unknown for a time while one of their inputs switches, where an unknown
    may hide switching."""
    hiding = []
    for name, pins in seen.items():
        inputs, outputs = instances[name]
        if any(pins.get(pin, (0, 0))[0] > 0 for pin in outputs) and \
                any(pins.get(pin, (0, 0))[1] > 0 for pin in inputs):
            hiding.append(name)
    return sorted(hiding)


def register_unknowns(seen, instances, registers, path):
    """Picoseconds for which each flop or clock gate had an unknown output."""
    times = {}
    for name in sorted(registers):
        pins = seen.get(name, {})
        missing = [pin for pin in sorted(instances[name][1]) if pin not in pins]
        if missing:
            raise CheckError(f"{path} has no activity for {name}/{missing[0]}")
        times[name] = max(pins[pin][0] for pin in instances[name][1])
    return times


def record_activity(options, template, files, folder, plusargs, printed, marker, label, start_ps, stop_ps):
    """Run the test again, cut at stop_ps, with activity from start_ps. It takes the same course as
    the first run, because netlist, bench and seed are the same, and its printed lines are held to that."""
    os.makedirs(folder, exist_ok=True)
    activity = os.path.abspath(os.path.join(folder, f"{label}.saif"))
    if os.path.exists(activity):
        os.remove(activity)
    recording = options.activity.format(activity=activity, scope=f"{BENCH_TOP}.{DUT_INSTANCE}", start=start_ps,
                                        stop=stop_ps, threads=options.run_threads, seed=options.seed)
    status, lines, log = layout_sim.simulate(template, files, BENCH_TOP, folder, plusargs + [recording],
                                             options.timeout)
    again = bench_lines(lines)
    common = min(len(again), len(printed))
    if not again or again[:common] != printed[:common] or marker not in again:
        layout_sim.tail(lines)
        raise CheckError(f"the {label} run took another course when its activity was recorded (see {log})")

    # Hold the recorded time to the span. The run ends at its last event before the span closes,
    # which can be up to a clock period early.
    duration_ps = read_activity_header(activity)
    short_ps = (stop_ps - start_ps) - duration_ps
    if not 0 <= short_ps <= options.period * 1000:
        raise CheckError(f"the {label} activity covers {duration_ps / 1000:.1f} ns of a "
                         f"{(stop_ps - start_ps) / 1000:.0f} ns span")
    return activity, duration_ps


def run_setup(options, name, test):
    """Folder, plusargs and simulator command of one run."""
    plusargs = [f"+test={test}", f"+period_ns={options.period}", *PRIME]
    template = options.simulate.replace("{threads}", str(options.run_threads)).replace("{seed}", str(options.seed))
    return os.path.join(options.work, name), plusargs, template


def simulate_short(options, name, test, files):
    """Run the test until its window opens, then again with activity over the window's first cycles."""
    folder, plusargs, template = run_setup(options, name, test)
    opening = os.path.join(folder, "opening")
    os.makedirs(opening, exist_ok=True)
    status, lines, log = layout_sim.simulate(template, files, BENCH_TOP, opening, plusargs, options.timeout,
                                             until=f"FIGURE {test}_start_ns ")
    printed = bench_lines(lines)
    errors = [line for line in printed if line.startswith("ERROR")]
    if status is not None or errors:
        layout_sim.tail(lines)
        raise CheckError(f"the {test} run ended before its window opened (exit {status}, see {log})")
    start_ns = figure(printed, f"{test}_start_ns")
    for line in printed:
        if line.startswith("FIGURE") or "prime:" in line:
            print(f"  {line}")
    start_ps = int(round(start_ns * 1000))
    stop_ps = start_ps + options.short * int(round(options.period * 1000))
    marker = f"FIGURE {test}_start_ns {start_ns:.0f}"
    activity, duration_ps = record_activity(options, template, files, os.path.join(folder, "window"), plusargs,
                                            printed, marker, name, start_ps, stop_ps)
    return activity, start_ps, duration_ps


def simulate_window(options, name, test, files, instances, registers):
    """Run the test whole for its window and verdict, then from time zero to the window's end to see when
    every register is known, then again with activity over the window from that time on."""
    folder, plusargs, template = run_setup(options, name, test)

    # Run the test whole
    whole = os.path.join(folder, "whole")
    os.makedirs(whole, exist_ok=True)
    status, lines, log = layout_sim.simulate(template, files, BENCH_TOP, whole, plusargs, options.timeout)
    printed = bench_lines(lines)
    errors = [line for line in printed if line.startswith("ERROR")]
    if status != 0 or not printed or printed[-1] != "BENCH PASS" or errors:
        layout_sim.tail(lines)
        raise CheckError(f"the {test} run did not pass on the layout netlist (exit {status}, see {log})")
    start_ns = figure(printed, f"{test}_start_ns")
    end_ns = figure(printed, f"{test}_end_ns")
    if end_ns <= start_ns:
        raise CheckError(f"the {test} window is empty ({start_ns:.0f} to {end_ns:.0f} ns)")
    for line in printed:
        if line.startswith(("FIGURE", "BENCH")) or "window of" in line or "prime:" in line:
            print(f"  {line}")
    marker = f"FIGURE {test}_start_ns {start_ns:.0f}"
    bench_start_ps = int(round(start_ns * 1000))
    stop_ps = int(round(end_ns * 1000))

    # Find when the last register became known. Every register starts unknown, so its unknown time
    # from time zero is the time at which it was first known. The window's own activity is checked
    # again later, because a register could fall back to unknown.
    known_run = os.path.join(folder, "known")
    activity, _ = record_activity(options, template, files, known_run, plusargs, printed, marker, test, 0, stop_ps)
    unknown = register_unknowns(read_activity(activity, instances)[2], instances, registers, activity)
    last = max(unknown, key=lambda register: (unknown[register], register))
    known_ps = unknown[last]
    period_ps = int(round(options.period * 1000))
    start_ps = bench_start_ps + max(0, -(-(known_ps - bench_start_ps) // period_ps)) * period_ps
    if start_ps >= stop_ps:
        late = sum(1 for time in unknown.values() if time > bench_start_ps)
        raise CheckError(f"{late} registers of the {test} run are unknown after its window opens at "
                         f"{start_ns:.0f} ns, and {last} stays unknown for {known_ps / 1000:.1f} ns, past the "
                         f"window's end at {end_ns:.0f} ns")
    os.remove(activity)

    # Run it again, cut at the window's end, with activity from its start
    activity, duration_ps = record_activity(options, template, files, os.path.join(folder, "window"), plusargs,
                                            printed, marker, name, start_ps, stop_ps)
    return activity, start_ps, stop_ps, duration_ps, known_ps, last, bench_start_ps


def edit_activity(activity, script):
    edited = activity.replace(".saif", "_edited.saif")
    with open(edited, "w") as out:
        result = subprocess.run(["sed", "-f", script, activity], stdout=out)
    if result.returncode != 0:
        raise CheckError(f"sed -f {script} failed")
    with open(activity, "rb") as first, open(edited, "rb") as second:
        if first.read() == second.read():
            raise CheckError(f"the edit {script} changed nothing")
    return edited


def report_power(options, name, activity, copies):
    """Standard-cell power and annotation counts from one session of the layout tool."""
    folder = os.path.join(options.work, name)
    table = os.path.abspath(os.path.join(folder, "power.json"))
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(options.liberty),
                       POWER_DEF=os.path.abspath(copies["def"]),
                       POWER_SDC=os.path.abspath(options.sdc),
                       POWER_SPEF=os.path.abspath(copies["spef"]),
                       POWER_SAIF=activity,
                       POWER_SCOPE=f"{BENCH_TOP}/{DUT_INSTANCE}",
                       POWER_JSON=table)
    for key in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
        if not environment.get(key):
            raise CheckError(f"{key} is not set")
    command = options.analyze.format(script=REPORT_SCRIPT, threads=options.run_threads)
    log = os.path.join(folder, "power.log")
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, env=environment)
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    if result.returncode != 0 or "power report: done" not in lines or not os.path.isfile(table):
        layout_sim.tail(lines, 8)
        raise CheckError(f"the {name} power report did not finish (exit {result.returncode}, see {log})")

    # Read the counts
    text = "\n".join(lines)
    macros = re.search(r"^power report: macros (\d+)$", text, re.M)
    nets = re.search(r"^power report: nets (\d+)$", text, re.M)
    bare = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    if not (macros and nets and bare and partial):
        raise CheckError(f"the {name} power report lacks its counts (see {log})")
    sources = {}
    block = text.split("power report: activity annotation\n", 1)[-1].splitlines()
    for line in block:
        row = re.fullmatch(r"(\w[\w ]*?)\s+(\d+)", line.strip())
        if not row:
            break
        sources[row.group(1)] = int(row.group(2))
    if "unannotated" not in sources:
        raise CheckError(f"the {name} power report lacks the activity annotation (see {log})")

    # Read the groups
    try:
        with open(table) as source:
            groups = json.load(source)
        totals = {group: float(groups[group]["total"]) for group in STANDARD_GROUPS + ("Macro", "Pad", "Total")}
    except (ValueError, KeyError, TypeError) as problem:
        raise CheckError(f"the {name} power table can't be read ({problem})")
    return {"macros": int(macros.group(1)), "nets": int(nets.group(1)),
            "bare_nets": int(bare.group(1)) + int(partial.group(1)), "sources": sources, "totals": totals,
            "log": log}


def judge_report(name, report):
    """Standard-cell power in watts, once the report is seen to cover the layout."""
    sources = report["sources"]
    pins = sum(sources.values())
    annotated = pins - sources["unannotated"]
    if annotated == 0:
        raise CheckError(f"no pin of the {name} run took activity from its file")
    if annotated < MIN_ACTIVITY_SHARE * pins:
        raise CheckError(f"only {annotated} of {pins} pins of the {name} run took activity, "
                         f"under {MIN_ACTIVITY_SHARE:.0%}")
    if report["nets"] == 0 or report["bare_nets"] > MAX_BARE_NET_SHARE * report["nets"]:
        raise CheckError(f"{report['bare_nets']} of {report['nets']} nets have no parasitics")
    if report["macros"] == 0 or report["totals"]["Macro"] <= 0:
        raise CheckError(f"the {name} report found no macro to leave out")
    totals = report["totals"]
    standard = sum(totals[group] for group in STANDARD_GROUPS)
    rest = totals["Total"] - totals["Macro"] - totals["Pad"]
    if standard <= 0 or abs(standard - rest) > 0.001 * totals["Total"]:
        raise CheckError(f"the {name} groups don't add up ({standard:.6g} W against {rest:.6g} W)")
    return standard, annotated, pins


def measure(options, name, test, files, instances, registers, copies, edit):
    """Simulate one run, check its activity and report its standard-cell power. Returns the run's
    name, its power in watts and its window."""
    clock = layout_sim.Stopwatch("check-power")
    if options.short:
        activity, start_ps, duration_ps = simulate_short(options, name, test, files)
        clock.lap(f"{name}: ran test={test} twice, short for a bad case, the first run until its window "
                  f"opened at {start_ps / 1000:.1f} ns, activity over {duration_ps / 1000:.1f} ns from "
                  f"there ({duration_ps / 1000 / options.period:.0f} cycles)")
    else:
        activity, start_ps, stop_ps, duration_ps, known_ps, last, bench_start_ps = \
            simulate_window(options, name, test, files, instances, registers)
        clock.lap(f"{name}: ran test={test} three times, every one of {len(registers)} registers known "
                  f"{known_ps / 1000:.1f} ns into the run (last {last}), the bench's window opens at "
                  f"{bench_start_ps / 1000:.1f} ns, activity over {duration_ps / 1000:.1f} ns from "
                  f"{start_ps / 1000:.1f} ns ({duration_ps / 1000 / options.period:.0f} cycles)")
    if edit:
        activity = edit_activity(activity, edit)
        clock.lap(f"{name}: edited the activity with {edit}")

    # Refuse unknowns that may hide idle switching. Unknowns at full load only lower the
    # full figure, which makes the ratio worse, so they are counted and passed.
    entries, unknown, seen = read_activity(activity, instances)
    hiding = hiding_cells(seen, instances)
    clock.lap(f"{name}: {unknown} of {entries} pins and nets unknown for a time, {len(hiding)} cells "
              f"with an unknown output while an input switches")
    if name == "idle" and hiding:
        raise CheckError(f"{len(hiding)} cells of the idle run have an unknown output while an input "
                         f"switches, so their activity is not known (first {hiding[0]})")

    # Report the standard-cell power
    report = report_power(options, name, activity, copies)
    standard, annotated, pins = judge_report(name, report)
    totals = report["totals"]
    clock.lap(f"{name}: standard cells {standard * 1e3:.3f} mW (sequential "
              f"{totals['Sequential'] * 1e3:.3f}, combinational {totals['Combinational'] * 1e3:.3f}, "
              f"clock {totals['Clock'] * 1e3:.3f}), {report['macros']} macros "
              f"{totals['Macro'] * 1e3:.3f} mW left out, activity on {annotated} of {pins} pins, "
              f"{report['bare_nets']} of {report['nets']} nets without parasitics")

    # Refuse any register unknown inside the window. This comes after the report, so that a file
    # whose names match no pin fails on its annotation.
    late = {register: time for register, time in register_unknowns(seen, instances, registers,
                                                                    activity).items() if time > 0}
    if late:
        first = min(late)
        raise CheckError(f"{len(late)} registers of the {name} run are unknown inside its window "
                         f"(first {first}, for {late[first] / 1000:.1f} ns)")
    clock.lap(f"{name}: no register unknown inside the window")
    return name, standard, f"{duration_ps / 1000 / options.period:.0f} cycles from {start_ps / 1000:.1f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="power corner, macros included")
    parser.add_argument("--corner", required=True, help="name of the power corner, for the report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-model", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--simulate", required=True, help="command with {files}, {top}, {args}, {threads}, {seed}")
    parser.add_argument("--activity", required=True, help="options with {activity}, {scope}, {start}, {stop} in ps")
    parser.add_argument("--analyze", required=True, help="command with {script} and {threads}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4, help="cores for the check in all, shared by its runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--idle-edit", help="sed script applied to the idle activity")
    parser.add_argument("--full-edit", help="sed script applied to the full-load activity")
    parser.add_argument("--short", type=int, metavar="CYCLES",
                        help="bad cases only: stop the first run as the window opens, skip the run that finds when "
                             "every register is known, and record only the window's first CYCLES cycles")
    parser.add_argument("--only", choices=[name for name, _ in RUNS], help="bad cases only: this run alone")
    options = parser.parse_args()
    clock = layout_sim.Stopwatch("check-power")

    # The idle and full-load runs go side by side. The simulator keeps about two cores busy at one
    # thread and ran no faster at four on revision 1's layout netlist (test=idle took 33 s at one and
    # at four threads, 36 s at two, and its activity file was the same to the byte at one and four),
    # so each run takes a share of the threads.
    runs = 1 if options.only else len(RUNS)
    options.run_threads = max(1, options.threads // (2 * runs))

    try:
        # Take the layout and model its cells
        os.makedirs(options.work, exist_ok=True)
        copies = copy_inputs(options, options.work)
        clock.lap(f"copied the netlist, DEF and SPEF of {os.path.dirname(options.def_path) or '.'}")
        models, cells = layout_sim.write_models(copies["netlist"], options.work, options.liberty, options.lef,
                                                options.macro_model)
        clock.lap(f"wrote {len(cells)} cell models from Liberty")
        instances, registers = instance_cells(copies["netlist"], cells)
        bench = [path for path in options.bench if path not in options.macro_model]
        files = [models] + options.macro_model + [copies["netlist"]] + bench

        # Simulate and report the runs side by side, each in a thread of its own. Each run's lines
        # carry its name, and a failed run's reason is given in the order of RUNS.
        edits = {"idle": options.idle_edit, "full": options.full_edit}
        chosen = [(name, test) for name, test in RUNS if not options.only or name == options.only]
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(chosen)) as pool:
            futures = [pool.submit(measure, options, name, test, files, instances, registers, copies, edits[name])
                       for name, test in chosen]
            outcomes = []
            for future in futures:
                try:
                    outcomes.append(future.result())
                except (CheckError, ValueError, OSError) as problem:
                    outcomes.append(problem)
        for outcome in outcomes:
            if isinstance(outcome, Exception):
                raise outcome
        results = {name: standard for name, standard, _ in outcomes}
        windows = {name: window for name, _, window in outcomes}
    except (CheckError, ValueError, OSError) as problem:
        print(f"check-power: FAIL, {problem} ({clock.total():.0f} s)")
        return 1

    # Judge the ratio
    if options.only:
        print(f"check-power: FAIL, the {options.only} run alone gives no ratio ({clock.total():.0f} s)")
        return 1
    idle, full = results["idle"], results["full"]
    percent = 100.0 * idle / full
    summary = (f"idle {idle * 1e3:.3f} mW is {percent:.2f}% of full load {full * 1e3:.3f} mW, "
               f"standard cells at {options.corner}, windows of {windows['idle']} and {windows['full']}")
    if percent > LIMIT_PERCENT:
        print(f"check-power: FAIL, {summary}, over the {LIMIT_PERCENT:.0f}% limit ({clock.total():.0f} s)")
        return 1

    # Never pass on short runs, which are for bad cases
    if options.short:
        print(f"check-power: FAIL, {summary}, within the limit, but short runs can't pass ({clock.total():.0f} s)")
        return 1
    print(f"check-power: PASS, {summary}, limit {LIMIT_PERCENT:.0f}% ({clock.total():.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
