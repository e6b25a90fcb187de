#!/usr/bin/env python3
"""List the cells that an ECO added, resized or moved, from the start and final DEFs.

Fill, decap and tap cells are left out. The list feeds the layout picture, which
highlights these cells; it is no check, and the sign-off's frozen figures are the
counts of record.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*)$")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    cells = {}
    with open(path) as handle:
        inside = False
        entry = ""
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(entry)
            entry = ""
            if not match:
                sys.exit(f"eco_cells: unparsed component in {path}: {line.strip()}")
            name, master, rest = match.groups()
            if PHYSICAL.search(master):
                continue
            place = PLACE.search(rest)
            cells[name] = (master, place.groups() if place else None)
    if not cells:
        sys.exit(f"eco_cells: no components read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = read_components(args.start)
    final = read_components(args.final)
    counts = {"added": 0, "changed": 0}
    with open(args.out, "w") as handle:
        for name, (master, place) in sorted(final.items()):
            if name not in start:
                kind = "added"
            elif start[name] != (master, place):
                kind = "changed"
            else:
                continue
            counts[kind] += 1
            handle.write(f"{kind} {name}\n")
    print(f"eco_cells: {counts['added']} added, {counts['changed']} resized or moved "
          f"(fill, decap and tap cells left out) -> {args.out}")


if __name__ == "__main__":
    main()
