#!/usr/bin/env python3
# Threshold mix, utilization and outline of a layout

import argparse
import re
import sys
import time
from collections import Counter

import def_reader

# Targets of the specification
SLVT_SHARE_MAX = 32.0
ASPECT_MAX = 1.3

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt", "SRAM": "sram"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    start = time.monotonic()
    failures = []

    try:
        # Read the layout and the cell sizes
        print(f"check-mix: reading {options.def_path}", flush=True)
        layout = def_reader.read_def(options.def_path, with_nets=False)
        macros, sites = def_reader.read_lef(options.lef)
        if not layout.components or not layout.rows or layout.die is None:
            raise ValueError("the DEF has no components, rows or die area")
        unit = float(layout.units)

        # Sort the instances
        flavours = Counter()
        taps = fill = 0
        area = Counter()
        for name, (master, status, x, y, orient) in layout.components.items():
            lef = macros.get(master)
            if lef is None or lef["size"] is None:
                raise ValueError(f"no LEF size for {master} ({name})")
            size = lef["size"][0] * lef["size"][1]
            kind = lef["class"] or ""
            if kind.startswith("BLOCK"):
                area["macros"] += size
            elif kind == "CORE WELLTAP":
                taps += 1
                area["taps"] += size
            elif kind.startswith(PHYSICAL_CLASSES):
                fill += 1
            else:
                flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
                if flavour is None or flavour.group(1) not in FLAVOURS:
                    raise ValueError(f"no threshold flavour in the name of {master}")
                flavours[FLAVOURS[flavour.group(1)]] += 1
                area["cells"] += size
        cells = sum(flavours.values())
        if cells == 0:
            raise ValueError("the DEF has no standard cells")
        print(f"check-mix: {cells} standard cells in the mix, {len(layout.components) - cells - taps - fill} macros, "
              f"and {taps} taps and {fill} fill and decap cells left out of it")

        # Measure the core from its rows, and the outline from the die
        left = min(row["x"] for row in layout.rows) / unit
        bottom = min(row["y"] for row in layout.rows) / unit
        right = max(row["x"] + row["count_x"] * row["step_x"] for row in layout.rows) / unit
        top = max(row["y"] / unit + sites[row["site"]][1] for row in layout.rows)
        core_area = (right - left) * (top - bottom)
        die = [value / unit for value in layout.die]
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = max(width, height) / min(width, height)
        core_aspect = max(right - left, top - bottom) / min(right - left, top - bottom)
        share = 100.0 * flavours["slvt"] / cells
        utilization = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    except (ValueError, KeyError, OSError) as problem:
        print(f"check-mix: FAIL, {problem}")
        return 1

    # Report
    for flavour in ("lvt", "slvt", "rvt", "sram"):
        print(f"FIGURE cells_{flavour} {flavours[flavour]}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"FIGURE cell_area_um2 {area['cells']:.1f}")
    print(f"FIGURE tap_area_um2 {area['taps']:.1f}")
    print(f"FIGURE macro_area_um2 {area['macros']:.1f}")
    print(f"FIGURE core_area_um2 {core_area:.1f}")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE outline_um {width:.3f} x {height:.3f}")
    print(f"FIGURE outline_aspect {aspect:.3f}")
    print(f"FIGURE core_aspect {core_aspect:.3f}")

    # Judge against the targets
    if share > SLVT_SHARE_MAX:
        failures.append(f"SLVT is {share:.2f}% of the standard cells, over {SLVT_SHARE_MAX}%")
    if aspect > ASPECT_MAX:
        failures.append(f"the outline aspect is {aspect:.3f}, over {ASPECT_MAX}")
    if utilization > 100.0:
        failures.append(f"the cells cover {utilization:.1f}% of the core")
    elapsed = time.monotonic() - start
    if failures:
        print(f"check-mix: FAIL, {' and '.join(failures)} ({elapsed:.0f} s)")
        return 1
    print(f"check-mix: PASS, SLVT {share:.1f}% of cells, aspect {aspect:.3f}, utilization {utilization:.1f}% "
          f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
