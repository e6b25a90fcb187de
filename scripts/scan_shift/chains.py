#!/usr/bin/env python3
"""Traces the scan chains of a netlist of mbisr from each scan_out back to its scan_in."""

import argparse
import re
import sys

SCAN_CHAINS = 8
RING_CHAIN = 7
CHAIN_CLOCKS = {chain: ("ring_clk" if chain == RING_CHAIN else "clk") for chain in range(SCAN_CHAINS)}

FLOP = re.compile(r"__s(e)?df[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
FALLING_EDGE = re.compile(r"__s(e)?df[a-z]*n_\d+$")


# READERS
def cell_pins(path):
    """Input and output pins of every cell of the kit, from its port declarations."""
    pins = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                cell = words[1]
                pins[cell] = {"input": [], "output": []}
            elif words[0] in ("input", "output") and cell is not None:
                pins[cell][words[0]] += [word for word in words[1:] if not word.startswith("[")]
    return pins


def pass_through(pins):
    """Cells with the one input A: buffers drive X and inverters Y."""
    buffers = set()
    inverters = set()
    for cell, directions in pins.items():
        if directions["input"] == ["A"] and directions["output"] == ["X"]:
            buffers.add(cell)
        elif directions["input"] == ["A"] and directions["output"] == ["Y"]:
            inverters.add(cell)
    return buffers, inverters


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path, cells):
    """Instances of kit cells, with their pin connections; macros and other modules are left out."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    ports = {"input": set(), "output": set()}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] in ports:
            for declaration in statement.split("\n"):
                match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)", declaration)
                if not match:
                    continue
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[direction].add(name)
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports[direction].add(f"{name}[{bit}]")
            continue
        if not words[0].startswith("sky130_fd_sc_hd__") or len(words) < 3:
            continue
        cell = words[0]
        if cell not in cells:
            raise SystemExit(f"chains: cell {cell} is not in the kit's models")
        match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", statement.split(None, 1)[1], re.S)
        if not match:
            raise SystemExit(f"chains: cannot read instance of {cell}: {statement[:120]}")
        name = net_name(match.group(1))
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(2))}
        instances[name] = (cell, connections)
    return instances, ports


class Netlist:
    def __init__(self, instances, ports, pins):
        self.instances = instances
        self.ports = ports
        self.buffers, self.inverters = pass_through(pins)
        outputs = {cell: set(directions["output"]) for cell, directions in pins.items()}
        self.drivers = {}
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                if net and pin in outputs[cell]:
                    if net in self.drivers:
                        raise SystemExit(f"chains: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        for port in ports["input"]:
            self.drivers[port] = ("PORT", port)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin, "")

    def clock_root(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        seen = 0
        while seen < 64:
            seen += 1
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            owner, pin = driver
            if owner == "PORT":
                return pin
            cell = self.cell(owner)
            if CLOCK_GATE.search(cell):
                net = self.net(owner, "CLK")
            elif cell in self.buffers or cell in self.inverters:
                net = self.net(owner, "A")
            else:
                return f"logic {owner} ({cell})"
        return f"no root within 64 stages of {net}"

    def back_to_flop(self, net):
        """From a net back through buffers and inverters to a flop's output or an input port.
        Returns (kind, name, inversions, passed cells)."""
        inversions = 0
        passed = []
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, inversions, passed)
            owner, pin = driver
            if owner == "PORT":
                return ("port", pin, inversions, passed)
            cell = self.cell(owner)
            if FLOP.search(cell):
                if pin == "Q_N":
                    inversions += 1
                return ("flop", owner, inversions, passed)
            if cell in self.buffers or cell in self.inverters:
                if cell in self.inverters:
                    inversions += 1
                passed.append(owner)
                if len(passed) > 256:
                    return ("loop", net, inversions, passed)
                net = self.net(owner, "A")
                continue
            return ("logic", f"{owner} ({cell})", inversions, passed)


# TRACE
def trace_chain(netlist, chain, failures):
    """Flops of one chain from scan_in to scan_out, and the number of inversions on the way."""
    kind, name, inversions, _ = netlist.back_to_flop(f"scan_out[{chain}]")
    flops = []
    visited = set()
    while kind == "flop":
        if name in visited:
            failures.append(f"chain {chain}: loops back to {name}")
            return flops, inversions
        visited.add(name)
        flops.append(name)
        kind, name, more, _ = netlist.back_to_flop(netlist.net(name, "SCD"))
        inversions += more
    flops.reverse()
    if kind != "port":
        source = "an unconnected pin" if kind == "undriven" and not name else f"{kind} {name}"
        failures.append(f"chain {chain}: the scan data of {flops[0] if flops else 'scan_out'} comes from {source}, "
                        f"not from scan_in[{chain}]")
    elif name != f"scan_in[{chain}]":
        failures.append(f"chain {chain}: starts at {name}, not at scan_in[{chain}]")
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell declarations (blackbox Verilog)")
    parser.add_argument("--report", required=True, help="one line per chain")
    parser.add_argument("--plusargs", required=True, help="chain lengths and inversions for the testbench")
    parser.add_argument("--members", help="every chain's flops, in shift order")
    arguments = parser.parse_args()

    pins = cell_pins(arguments.cells)
    instances, ports = read_netlist(arguments.netlist, pins)
    netlist = Netlist(instances, ports, pins)
    failures = []

    # CHAINS
    chains = []
    for chain in range(SCAN_CHAINS):
        if f"scan_out[{chain}]" not in ports["output"] or f"scan_in[{chain}]" not in ports["input"]:
            failures.append(f"chain {chain}: scan_in[{chain}] or scan_out[{chain}] is not a port")
            chains.append(([], 0, {}))
            continue
        flops, inversions = trace_chain(netlist, chain, failures)
        clocks = {}
        for flop in flops:
            root = netlist.clock_root(netlist.net(flop, "CLK"))
            clocks.setdefault(root, []).append(flop)
            if FALLING_EDGE.search(netlist.cell(flop)):
                failures.append(f"chain {chain}: {flop} takes the falling edge")
            if netlist.net(flop, "SCE") == "":
                failures.append(f"chain {chain}: {flop} has no scan enable")
        if not flops:
            failures.append(f"chain {chain}: no flop between scan_in[{chain}] and scan_out[{chain}]")
        if len(clocks) > 1:
            summary = ", ".join(f"{len(members)} on {root}" for root, members in sorted(clocks.items()))
            failures.append(f"chain {chain}: mixes clocks ({summary})")
        elif clocks and CHAIN_CLOCKS[chain] not in clocks:
            failures.append(f"chain {chain}: clocked by {next(iter(clocks))}, not by {CHAIN_CLOCKS[chain]}")
        chains.append((flops, inversions, clocks))

    # FULL SCAN
    chained = set()
    for flops, _, _ in chains:
        duplicates = chained.intersection(flops)
        if duplicates:
            failures.append(f"flops in two chains: {sorted(duplicates)[:5]}")
        chained.update(flops)
    all_flops = [name for name, (cell, _) in instances.items() if FLOP.search(cell)]
    plain = [name for name, (cell, _) in instances.items()
             if re.search(r"__e?df[a-z]*_\d+$", cell) and not FLOP.search(cell)]
    unchained = sorted(set(all_flops) - chained)
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[:5]}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops in no chain, such as {unchained[:5]}")

    # REPORTS
    with open(arguments.report, "w") as report:
        report.write(f"netlist {arguments.netlist}\n")
        for chain, (flops, inversions, clocks) in enumerate(chains):
            clock = "+".join(sorted(clocks)) if clocks else "none"
            report.write(f"chain {chain} length {len(flops)} clock {clock} inversions {inversions % 2}\n")
        report.write(f"flops {len(all_flops)} chained {len(chained)}\n")
        for failure in failures:
            report.write(f"FAIL: {failure}\n")
    if arguments.members:
        with open(arguments.members, "w") as members:
            for chain, (flops, _, _) in enumerate(chains):
                for position, flop in enumerate(flops):
                    members.write(f"{chain} {position} {flop}\n")
    with open(arguments.plusargs, "w") as plusargs:
        for chain, (flops, inversions, clocks) in enumerate(chains):
            plusargs.write(f"+length{chain}={len(flops)} +invert{chain}={inversions % 2} "
                           f"+ring{chain}={int(clocks.keys() == {'ring_clk'})}\n")

    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    if failures:
        print(f"chains: {len(failures)} failures")
        return 1
    print("chains: every chain runs from its scan_in to its scan_out on one clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
