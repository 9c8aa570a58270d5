# Read-back of the hand-off GDS

import argparse
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_check import compare_bits, fail, load_rtl


def label_layers(technology):
    # Find the label layers of each metal in the kit's layer map
    text = open(technology).read()
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text):
        layers[(int(layer), int(datatype))] = name
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef-table", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    args = parser.parse_args()
    start = time.time()

    # Take the cell size and pin shapes that the abstract gives
    size = None
    shapes = {}
    for line in open(args.lef_table):
        words = line.split()
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            shapes.setdefault(words[1], []).append((words[4], tuple(float(value) for value in words[5:9])))
    if size is None:
        fail("gds", [f"{args.lef_table} gives no cell size"])

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail("gds", [f"the GDS cannot be read: {error}"])
    tops = layout.top_cells()
    print(f"views: gds: read {args.gds} in {time.time() - start:.1f} s, {layout.cells()} cells, "
          f"top cells {' '.join(cell.name for cell in tops)}")
    faults = []
    if [cell.name for cell in tops] != [args.top]:
        fail("gds", [f"the top cells are {' '.join(cell.name for cell in tops)}, not {args.top} alone"])
    top = tops[0]

    # Compare the outline with the abstract
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - size[0]) > 0.001 \
            or abs(box.height() - size[1]) > 0.001:
        faults.append(f"the layout spans {box}, the abstract 0 0 {size[0]} {size[1]}")

    # Collect the pin labels of the top cell
    layers = label_layers(args.technology)
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            position = (text.x * layout.dbu, text.y * layout.dbu)
            labels.setdefault(text.string, []).append((metal, position))
    if not labels:
        fail("gds", ["the top cell has no pin labels"])

    # Compare the labels with the RTL ports and the supplies, and each with its pin in the
    # abstract
    signals = {name: None for name in labels if name not in args.supplies}
    faults += compare_bits(signals, load_rtl(args.rtl), "the GDS", directions=False)
    for name in args.supplies:
        if name not in labels:
            faults.append(f"the GDS has no label {name}")
    for name, placed in sorted(labels.items()):
        for metal, (x, y) in placed:
            inside = [layer for layer, (x0, y0, x1, y1) in shapes.get(name, [])
                      if x0 - 0.001 <= x <= x1 + 0.001 and y0 - 0.001 <= y <= y1 + 0.001]
            if name in shapes and metal not in inside:
                faults.append(f"label {name} on {metal} at ({x:.3f}, {y:.3f}) lies on no {metal} shape of its LEF pin")

    # Name the cells without a layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
    if faults:
        fail("gds", faults)
    counts = {}
    for placed in labels.values():
        for metal, _ in placed:
            counts[metal] = counts.get(metal, 0) + 1
    print(f"views: gds: outline {box.width():.3f} um x {box.height():.3f} um, {sum(counts.values())} labels "
          f"({', '.join(f'{count} on {metal}' for metal, count in sorted(counts.items()))})")
    for name in empty:
        print(f"views: gds: cell {name} is empty, because the kit has no layout for it")
    print(f"views: gds: PASS in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
