# Layout netlist and cell models for the simulation checks

import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

import liberty_models

NETLIST_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_netlist.tcl")


class CheckError(Exception):
    pass


class Stopwatch:
    def __init__(self, name):
        self.name = name
        self.start = time.monotonic()
        self.last = self.start

    def lap(self, message):
        now = time.monotonic()
        print(f"{self.name}: {message} ({now - self.last:.1f} s)", flush=True)
        self.last = now

    def total(self):
        return time.monotonic() - self.start


def copy_layout(def_path, work):
    """Copy the DEF so that a flow run beside the check can't change it halfway."""
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "layout.def")
    if not os.path.isfile(def_path):
        raise CheckError(f"no DEF at {def_path}")
    shutil.copyfile(def_path, copy)
    with open(copy, "rb") as source:
        source.seek(max(0, os.path.getsize(copy) - 200))
        if b"END DESIGN" not in source.read():
            raise CheckError(f"{def_path} is cut short (no END DESIGN)")
    return copy


def write_netlist(def_path, work, threads):
    netlist = os.path.join(work, "layout.v")
    environment = dict(os.environ, CHECK_DEF=def_path, CHECK_NETLIST=netlist)
    for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
        if not environment.get(name):
            raise CheckError(f"{name} is not set")
    log = os.path.join(work, "netlist.log")
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-threads", str(threads), "-no_splash", "-exit", NETLIST_SCRIPT],
                                stdout=out, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"the netlist was not written (see {log})")
    return netlist


def write_models(netlist, work, liberty, lefs, macro_models):
    models = os.path.join(work, "cells.v")
    skip = set()
    for path in macro_models:
        with open(path) as source:
            skip.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    try:
        cells, empty = liberty_models.generate(netlist, liberty, lefs, skip, models)
    except ValueError as problem:
        raise CheckError(str(problem))
    return models, cells


def run_until(command, out, until, timeout):
    """Run the command until it prints a line that starts with until, then end it. Returns its exit
    status, None where it was ended at that line, or raises TimeoutError."""
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace", start_new_session=True)
    expired = threading.Event()

    def end(how):
        try:
            os.killpg(process.pid, how)
        except ProcessLookupError:
            pass

    def expire():
        expired.set()
        end(signal.SIGKILL)

    timer = threading.Timer(timeout, expire)
    timer.start()
    stopped = False
    try:
        for line in process.stdout:
            out.write(line)
            if line.startswith(until):
                stopped = True
                end(signal.SIGTERM)
                break
    finally:
        timer.cancel()
        process.stdout.close()
        status = process.wait()
    if expired.is_set():
        raise TimeoutError
    return None if stopped else status


def simulate(template, files, top, work, arguments, timeout, until=None):
    """Run the simulator command that the make include gives, with its output in sim.log. With until,
    the run ends at the first line that starts with it, and its status is None."""
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    command = template.format(files=file_list, top=top, work=os.path.abspath(work), args=" ".join(arguments))
    log = os.path.join(work, "sim.log")
    print(f"  {command}", flush=True)
    try:
        with open(log, "w") as out:
            if until:
                status = run_until(command, out, until, timeout)
            else:
                status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                        timeout=timeout).returncode
    except (subprocess.TimeoutExpired, TimeoutError):
        raise CheckError(f"the simulation ran past {timeout} s (see {log})")
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    return status, lines, log


def tail(lines, count=15):
    for line in lines[-count:]:
        print(f"  | {line}")
    sys.stdout.flush()
