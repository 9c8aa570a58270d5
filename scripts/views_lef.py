# Block abstract for hand-off

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--keep", nargs="+", required=True, help="layers whose obstructions stay")
    args = parser.parse_args()

    # Keep the obstructions of the named layers only. The layout tool closes every layer
    # that the block occupies, the supply layers too, where the parent must reach the
    # straps, which the pins already describe, and may route between them.
    lines = open(args.abstract).read().splitlines()
    kept = []
    kept_layers = set()
    dropped = {}
    in_obstruction = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in args.keep:
                dropped[layer] = 0
                continue
            kept_layers.add(layer)
        elif in_obstruction and layer not in args.keep:
            if words[:1] == ["RECT"] or words[:1] == ["POLYGON"]:
                dropped[layer] += 1
                continue
            sys.exit(f"views_lef: unexpected line in the obstructions: {line.strip()}")
        kept.append(line)

    # Stop unless every named layer is closed
    missing = [name for name in args.keep if name not in kept_layers]
    if missing:
        sys.exit(f"views_lef: no obstruction on {' '.join(missing)}")

    with open(args.output, "w") as out:
        out.write("\n".join(kept) + "\n")
    for name, count in sorted(dropped.items()):
        print(f"views_lef: dropped {count} obstructions on {name}")
    print(f"views_lef: wrote {args.output} with obstructions on {' '.join(args.keep)}")


if __name__ == "__main__":
    main()
