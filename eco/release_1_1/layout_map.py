#!/usr/bin/env python3
"""Map the released netlist's nets that a patch reads onto nets of a routed layout.

Layout repair keeps every register and output but may rebuild the logic between
them, so a net can change its function while its driver keeps its name. Each net
that the patch reads is therefore found in the layout by its signature on the same
random values of inputs, register outputs and macro outputs: first on the net of
the same driver, then on any net with that value, then on the complement of one,
which the patch then inverts. The layout's final netlist is proved equal to the
changed RTL afterwards.
"""

import argparse
import json
import random
import sys

import patch as signatures
from netlist import LayoutNetlist, Netlist, read_pin_directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    functions = signatures.read_functions(args.liberty)
    with open(args.patch) as handle:
        patch = json.load(handle)
    old = Netlist(args.old)
    layout = LayoutNetlist(args.layout)
    for name in [name for name, (cell, pins) in layout.cells.items()
                 if not any(directions.get(cell, {}).get(pin) == "output" for pin in pins)]:
        del layout.cells[name]

    generator = random.Random(args.seed)
    drawn = {("port", "scan_en"): 0, ("port", "test_mode"): 0}

    def free(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(signatures.WIDTH)
        return drawn[key]

    old_values = signatures.Evaluated(old, directions, functions, free)
    layout_values = signatures.Evaluated(layout, directions, functions, free)
    by_value = {}
    for net, value in layout_values.value.items():
        if net not in layout.ports:
            by_value.setdefault(value, net)

    counts = {"same driver": 0, "equal net": 0, "complement": 0}

    def mapped(place):
        if "net" not in place:
            return place
        value = old_values.value[place["net"]]
        name, pin = place["driver"]
        if name in layout.cells:
            net = layout.cells[name][1].get(pin)
            if net is not None and layout_values.value.get(net) == value:
                counts["same driver"] += 1
                return {"layout": net, "invert": 0}
        if value in by_value:
            counts["equal net"] += 1
            return {"layout": by_value[value], "invert": 0}
        complement = ~value & signatures.MASK
        if complement in by_value:
            counts["complement"] += 1
            return {"layout": by_value[complement], "invert": 1}
        raise SystemExit(f"layout_map: no net of the layout equals released net {place['net']}")

    for group in ("patch_cells", "new_registers", "changed_endpoints"):
        for entry in patch[group].values():
            entry["pins"] = {pin: mapped(place) for pin, place in entry["pins"].items()}
    with open(args.out, "w") as handle:
        handle.write("set patch " + signatures.tcl_word(patch) + "\n")
    print("layout_map: " + ", ".join(f"{count} by {kind}" for kind, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
