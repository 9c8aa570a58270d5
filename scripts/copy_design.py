#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: copy_design.py DESIGN_JSON COPY_FOLDER")
    path, folder = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(path))

    # Lead the RTL, the bench and the reference model into the copy
    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
    design["model"] = f"{folder}/{design['model']}"
    for key in ("inc", "data"):
        if design["bench"].get(key):
            sys.exit(f"copy_design.py: bench {key} is not handled")
    if design.get("inc"):
        sys.exit("copy_design.py: inc is not handled")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
