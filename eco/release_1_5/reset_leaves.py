#!/usr/bin/env python3
"""Point the asynchronous pins of a patch's new registers at the reset leaves of their neighbours.

The patch reads a new register's reset from the synthesized reset net, which the grade's layout
drives as the root of a buffer tree. Taken as it is, the register would load the root beside the
tree's top buffer. Each new register therefore takes the leaf buffer that drives the same pin of
the layout's registers of the same name (u_ring.release_count[3] for u_ring.release_count[4]).
The layout map still checks by signature that the leaf carries the released net's value.
"""

import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "release_1_1"))
from netlist import LayoutNetlist  # noqa: E402

ASYNC_PINS = ("RESET_B", "SET_B")


def stem(name):
    return re.sub(r"\[\d+\]\$.*$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    layout = LayoutNetlist(args.layout)
    drivers = {}
    for name, (cell, pins) in layout.cells.items():
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    for name, entry in patch["new_registers"].items():
        for pin in ASYNC_PINS:
            place = entry["pins"].get(pin)
            if place is None or "net" not in place:
                continue
            leaves = Counter(pins[pin] for other, (cell, pins) in layout.cells.items()
                             if pin in pins and stem(other) == stem(name) and other != name)
            if not leaves:
                sys.exit(f"reset_leaves: no register of the layout named like {name} has pin {pin}")
            leaf, count = leaves.most_common(1)[0]
            if leaf not in drivers:
                sys.exit(f"reset_leaves: leaf net {leaf} of {name} has no buffer driver in the layout")
            place["driver"] = list(drivers[leaf])
            print(f"reset_leaves: {name} {pin} -> {leaf} (driver {drivers[leaf][0]}, shared by {count} registers)")

    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
