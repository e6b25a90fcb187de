#!/usr/bin/env python3
"""Point the asynchronous pins of a patch's new registers at the net of a reference register.

The patch reads a new register's reset from the synthesized reset net, which a layout may drive
as the root of a buffer tree. Each new register of this ECO is a register of the ring channel, so
it takes the net that drives the same pin of the reference register (the channel's request), and
the driver of that net. The layout map still checks by signature that this net carries the
released net's value.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "release_1_1"))
from netlist import LayoutNetlist  # noqa: E402

ASYNC_PINS = ("RESET_B", "SET_B")
OUTPUT_PINS = ("X", "Y", "Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--reference", required=True, help="the reference register's name, without the suffix after $")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    layout = LayoutNetlist(args.layout)
    drivers = {}
    for name, (cell, pins) in layout.cells.items():
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    references = [name for name in layout.cells if name.split("$")[0] == args.reference]
    if len(references) != 1:
        sys.exit(f"reset_leaves: {len(references)} registers of the layout match {args.reference}, not one")
    reference_pins = layout.cells[references[0]][1]

    found = 0
    for name, entry in patch["new_registers"].items():
        for pin in ASYNC_PINS:
            place = entry["pins"].get(pin)
            if place is None or "net" not in place:
                continue
            leaf = reference_pins.get(pin)
            if leaf is None:
                sys.exit(f"reset_leaves: reference {references[0]} has no pin {pin} for {name}")
            if leaf not in drivers:
                sys.exit(f"reset_leaves: net {leaf} of {references[0]} has no driver in the layout")
            place["driver"] = list(drivers[leaf])
            found += 1
            print(f"reset_leaves: {name} {pin} -> {leaf} (driver {drivers[leaf][0]}, as {references[0]})")
    if not found:
        sys.exit("reset_leaves: the patch has no new register with an asynchronous pin")

    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
