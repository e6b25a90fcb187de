#!/usr/bin/env python3
"""Write the released netlist with a patch from patch.py applied, for a proof before layout."""

import argparse
import json
import re
import sys

from netlist import Netlist


BUS_PORTS = set()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w]*", name):
        return name
    match = re.fullmatch(r"([A-Za-z_]\w*)\[\d+\]", name)
    if match and match.group(1) in BUS_PORTS:
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    old = Netlist(args.old)
    BUS_PORTS.update(port.split("[")[0] for port in old.ports if "[" in port)
    with open(args.old) as handle:
        text = handle.read()
    head_end = re.search(r"^\s*\S+\s+\\?\S+\s*\(\s*$", text[text.index(");") + 2:], re.M)
    head = text[:text.index(");") + 2 + head_end.start()]

    ties = {}
    for name, (cell, pins) in old.cells.items():
        if "__conb" in cell:
            for pin, net in pins.items():
                ties.setdefault(pin, net)

    new_nets = set()

    def net_of(place):
        if "new" in place:
            net = "eco_" + place["new"].strip("_").replace(".", "_").replace("[", "_").replace("]", "")
            new_nets.add(net)
            return net
        if "port" in place:
            return place["port"]
        if "tie" in place:
            return ties[place["tie"]]
        return place["net"]

    cells = {name: (cell, dict(pins)) for name, (cell, pins) in old.cells.items()}
    for name, change in patch["changed_endpoints"].items():
        if change["cell"] == "port":
            raise SystemExit("patch: a changed output port is not handled")
        cell, pins = cells[name]
        for pin, place in change["pins"].items():
            pins[pin] = net_of(place)
        cells[name] = (change["cell"], pins)
    for name, entry in patch["patch_cells"].items():
        cells["eco_" + name.strip("_")] = (entry["cell"], {pin: net_of(place) for pin, place in entry["pins"].items()})
    for name, entry in patch["new_registers"].items():
        pins = {pin: net_of(place) for pin, place in entry["pins"].items()}
        pins["CLK"] = entry["clock"]
        cells[name] = (entry["cell"], pins)

    lines = [head.rstrip()]
    for net in sorted(new_nets):
        lines.append(f"  wire {net};")
    for name, (cell, pins) in cells.items():
        connections = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in sorted(pins.items()) if "[" not in pin)
        buses = {}
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        parts = [connections] if connections else []
        for bus, bits in sorted(buses.items()):
            ordered = ", ".join(escaped(bits[index]) for index in sorted(bits, reverse=True))
            parts.append(f"    .{bus}({{ {ordered} }})")
        lines.append(f"  {cell} {escaped(name)} (\n" + ",\n".join(parts) + "\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patched netlist: {len(cells)} cells, {len(new_nets)} new nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
