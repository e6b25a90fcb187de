#!/usr/bin/env python3
"""Derive a functional patch from the released netlist and the netlist of the changed RTL.

Both netlists come from the same synthesis script. Registers and macros keep their
names, so they pair by name. Every other net is given a signature by evaluating both
netlists on the same random values of the inputs, register outputs and macro outputs.
A register, macro or output port whose inputs now compute something else is an
endpoint of the patch, and so is every register that only the new netlist has. The
patch is the new netlist's fan-in of those endpoints, cut at nets that equal a net of
the released netlist. Nets that are rare under random values (nearly always 0 or 1)
are not taken as equal on their signature alone: there, only a cell-by-cell match
from equal inputs counts. The patched layout is proved equal to the RTL afterwards,
so a wrong cut shows there.
"""

import argparse
import json
import random
import re
import sys

from netlist import Netlist, read_pin_directions

WIDTH = 8192
MASK = (1 << WIDTH) - 1
FLOP = re.compile(r"__(s?dfr|s?dfs|s?df|s?edf|dlx|dlr)")
GATE = re.compile(r"__s?dlclkp")
MACRO = re.compile(r"^sky130_sram")
RARE = 0.02


def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    direction = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(f"({expression}) & MASK", text, "eval")


def is_sequential(cell):
    return bool(FLOP.search(cell) or GATE.search(cell) or MACRO.search(cell))


def next_state(cell, values):
    if "__edf" in cell or "__sedf" in cell:
        return (values["D"] & values["DE"]) | (values["Q"] & ~values["DE"] & MASK)
    return values.get("D")


class Evaluated:
    """A netlist with a signature on every net."""

    def __init__(self, netlist, directions, functions, free):
        self.netlist = netlist
        self.value = {}
        self.driver = {}
        for name, (cell, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.value[port] = free(("port", port))
        pending = []
        for name, (cell, pins) in netlist.cells.items():
            if "__conb" in cell:
                for pin, net in pins.items():
                    self.value[net] = MASK if pin == "HI" else 0
            elif is_sequential(cell):
                for pin, net in pins.items():
                    if directions[cell].get(pin) == "output":
                        self.value[net] = free(("cell", name, pin))
            else:
                pending.append(name)
        code = {}
        while pending:
            waiting = []
            for name in pending:
                cell, pins = netlist.cells[name]
                inputs = {pin: net for pin, net in pins.items() if directions[cell].get(pin) == "input"}
                if not all(net in self.value for net in inputs.values()):
                    waiting.append(name)
                    continue
                values = {pin: self.value[net] for pin, net in inputs.items()}
                for pin, net in pins.items():
                    if directions[cell].get(pin) != "output":
                        continue
                    key = (cell, pin)
                    if key not in code:
                        code[key] = compile_function(functions[cell][pin])
                    self.value[net] = eval(code[key], {"MASK": MASK}, {"v": values})
            if len(waiting) == len(pending):
                raise SystemExit(f"patch: {len(waiting)} cells sit on a loop or an undriven net, such as {waiting[0]}")
            pending = waiting

    def pin_value(self, name, pin):
        net = self.netlist.cells[name][1].get(pin)
        return None if net is None else self.value.get(net)


def tcl_word(value):
    """A Tcl word for a JSON value: dicts and lists as braced lists, strings braced."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--endpoint", action="append", default=[],
                        help="a register whose change a proof found and the signatures missed")
    parser.add_argument("--cells-only", action="store_true",
                        help="cut every cone only where cells match one by one, for a change that random values seldom show")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)

    generator = random.Random(args.seed)
    drawn = {}

    def free(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(WIDTH)
        return drawn[key]

    old_eval = Evaluated(old, directions, functions, free)
    new_eval = Evaluated(new, directions, functions, free)

    # ENDPOINTS
    endpoints = []
    new_registers = []
    for name, (cell, pins) in new.cells.items():
        if not is_sequential(cell):
            continue
        if name not in old.cells:
            new_registers.append(name)
            continue
        old_cell, old_pins = old.cells[name]
        if FLOP.search(cell) and FLOP.search(old_cell):
            old_values = {pin: old_eval.value.get(net) for pin, net in old_pins.items()}
            new_values = {pin: new_eval.value.get(net) for pin, net in pins.items()}
            same = next_state(old_cell, old_values) == next_state(cell, new_values)
            for pin in ("RESET_B", "SET_B"):
                same = same and old_values.get(pin) == new_values.get(pin)
            if not same:
                endpoints.append(name)
            continue
        for pin, net in pins.items():
            if directions[cell].get(pin) == "input" and pin not in ("CLK", "clk0", "clk1"):
                if new_eval.value.get(net) != old_eval.value.get(old_pins.get(pin)):
                    endpoints.append(name)
                    break
    for name in args.endpoint:
        if name not in new.cells or name not in old.cells:
            raise SystemExit(f"patch: endpoint {name} is not a register of both netlists")
        if name not in endpoints:
            endpoints.append(name)
    changed_outputs = [port for port, direction in new.ports.items()
                       if direction == "output" and new_eval.value.get(port) != old_eval.value.get(port)]

    # EQUAL NETS
    # Pairing by cells from equal inputs first, then by signature for nets that are not rare.
    by_signature = {}
    for net, value in old_eval.value.items():
        by_signature.setdefault(value, net)
    limit = int(WIDTH * RARE)

    def old_equal(net):
        value = new_eval.value.get(net)
        if value is None or value not in by_signature:
            return None
        ones = bin(value).count("1")
        if limit <= ones <= WIDTH - limit:
            return by_signature[value]
        return None

    structural = {}
    structural_only = {}
    driver_key = {}
    for name, (cell, pins) in old.cells.items():
        if is_sequential(cell) or "__conb" in cell:
            continue
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if directions[cell].get(pin) == "input"))
        driver_key[(re.sub(r"_\d+$", "", cell), inputs)] = {pin: net for pin, net in pins.items()
                                                            if directions[cell].get(pin) == "output"}

    def cut(net, signatures=True):
        """The released net that equals a net of the new netlist, or None. Without signatures only
        a cell-by-cell match counts."""
        memo = structural if signatures else structural_only
        if net in memo:
            return memo[net]
        found = None
        if net in new.ports and new.ports[net] == "input":
            found = net
        elif net in new_eval.driver:
            name, pin = new_eval.driver[net]
            cell, pins = new.cells[name]
            if "__conb" in cell:
                found = ("tie", pin)
            elif is_sequential(cell):
                found = ("cell", name, pin) if name in old.cells else None
            else:
                inputs = []
                for input_pin, input_net in sorted(pins.items()):
                    if directions[cell].get(input_pin) == "input":
                        inputs.append((input_pin, cut(input_net, signatures)))
                if all(isinstance(mapped, str) for _, mapped in inputs):
                    outputs = driver_key.get((re.sub(r"_\d+$", "", cell), tuple(inputs)))
                    if outputs:
                        found = outputs[pin]
                if found is None and signatures:
                    found = old_equal(net)
        if isinstance(found, tuple) and found[0] == "cell":
            found = old.cells[found[1]][1][found[2]]
        memo[net] = found
        return found

    sys.setrecursionlimit(100000)

    # PATCH CONES
    # The cone of a register that a proof found changed is cut only where cells match one by one.
    patch = {}
    needed_old = {}
    frontier = []
    for name in endpoints + new_registers:
        cell, pins = new.cells[name]
        signatures = name not in args.endpoint and not args.cells_only
        for pin, net in pins.items():
            if directions[cell].get(pin) == "input" and pin not in ("CLK", "clk0", "clk1", "GATE_CLK"):
                frontier.append((net, signatures))
    for port in changed_outputs:
        frontier.append((port, not args.cells_only))
    seen = set()
    while frontier:
        net, signatures = frontier.pop()
        if (net, signatures) in seen:
            continue
        seen.add((net, signatures))
        mapped = cut(net, signatures)
        if mapped is not None:
            needed_old[net] = mapped
            continue
        driver = new_eval.driver.get(net)
        if driver is None:
            raise SystemExit(f"patch: net {net} of the new netlist has no driver and no equal")
        name, pin = driver
        cell, pins = new.cells[name]
        if is_sequential(cell):
            continue
        patch[name] = (cell, pins)
        for input_pin, input_net in pins.items():
            if directions[cell].get(input_pin) == "input":
                frontier.append((input_net, signatures))

    # CONNECTIONS OF THE PATCH
    # Each net of the patch is either a released net (by the cell and pin that drive it there, or a port)
    # or a new net.
    old_driver = {}
    for name, (cell, pins) in old.cells.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                old_driver[net] = [name, pin]

    def released(net, depth=0):
        """A released net, with the buffer or inverter behind it, since layout repair removed some of them."""
        if net in old.ports:
            return {"port": net}
        place = {"driver": old_driver[net], "net": net}
        name, pin = old_driver[net]
        cell, pins = old.cells[name]
        if depth < 4 and re.search(r"__(buf|inv|clkbuf|clkinv)_\d+$", cell):
            place["through"] = {"cell": cell, "input": released(pins["A"], depth + 1)}
        return place

    def where(net):
        if net in needed_old:
            mapped = needed_old[net]
            if isinstance(mapped, tuple):
                return {"tie": mapped[1]}
            return released(mapped)
        return {"new": net}

    cells = {}
    for name, (cell, pins) in sorted(patch.items()):
        places = {}
        for pin, net in sorted(pins.items()):
            if directions[cell].get(pin) == "output" and net in needed_old:
                # The other output of a two-output cell whose value the released netlist already has.
                places[pin] = {"new": net + "_unread"}
            else:
                places[pin] = where(net)
        cells[name] = {"cell": cell, "pins": places}
    registers = {}
    for name in sorted(new_registers):
        cell, pins = new.cells[name]
        registers[name] = {"cell": cell, "clock": pins["CLK"],
                           "pins": {pin: where(net) for pin, net in sorted(pins.items()) if pin != "CLK"}}
    changed = {}
    for name in sorted(endpoints):
        cell, pins = new.cells[name]
        old_pins = old.cells[name][1]
        changed[name] = {"cell": cell, "old_cell": old.cells[name][0],
                         "pins": {pin: where(net) for pin, net in sorted(pins.items())
                                  if directions[cell].get(pin) == "input" and pin != "CLK"
                                  and (net not in needed_old or needed_old[net] != old_pins.get(pin))}}
    for port in changed_outputs:
        changed[port] = {"cell": "port", "pins": {"port": where(port)}}

    result = {
        "released_cells": len(old.cells),
        "new_cells": len(new.cells),
        "patch_cells": cells,
        "new_registers": registers,
        "changed_endpoints": changed,
        "vectors": WIDTH,
        "seed": args.seed,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as handle:
        handle.write("set patch " + tcl_word(result) + "\n")
    print(f"patch: {len(cells)} cells, {len(registers)} new registers, {len(endpoints)} changed registers or macros, "
          f"{len(changed_outputs)} changed outputs")
    for name in sorted(endpoints):
        print(f"  changed {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
