#!/usr/bin/env python3
import argparse
import os
import re

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
TERMINAL = re.compile(r"\( (\S+) (\S+) \)")


# LAYOUT
def read_layout(path):
    cells = {}
    nets = {}
    clock_nets = set()
    section = None
    name = None
    header = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s+- (\S+) (\S+)", line)
                if found:
                    cells[found.group(1)] = found.group(2)
            elif section == "nets":
                start = re.match(r"\s+- (\S+)(.*)", line)
                if start:
                    name, header = start.group(1), start.group(2)
                elif name is not None:
                    header += line
                if name is not None and ("+" in header or ";" in header):
                    terminals = TERMINAL.findall(re.split(r"[+;]", header)[0])
                    nets[name] = [(instance, pin) for instance, pin in terminals]
                    if "USE CLOCK" in line or "USE CLOCK" in header:
                        clock_nets.add(name)
                    name = None
    return cells, nets, clock_nets


def is_register(cell):
    return re.search(r"__s?e?df", cell) is not None


# A leaf net of the tree: a clock buffer's or inverter's output that reaches register clock pins.
def leaf_nets(cells, nets, clock_nets):
    leaves = {}
    for name in clock_nets:
        terminals = nets[name]
        drivers = [instance for instance, pin in terminals
                   if pin in ("X", "Y") and re.search(r"__clk(buf|inv)", cells.get(instance, ""))]
        sinks = [instance for instance, pin in terminals if pin == "CLK" and is_register(cells.get(instance, ""))]
        if len(drivers) == 1 and sinks:
            leaves[name] = sinks
    return leaves


# The register behind an output pin, back through its buffers.
def port_register(cells, nets, port):
    driven = {}
    for name, terminals in nets.items():
        for instance, pin in terminals:
            driven[(instance, pin)] = name
    net = next(name for name, terminals in nets.items() if ("PIN", port) in terminals)
    for _ in range(16):
        drivers = [(instance, pin) for instance, pin in nets[net] if instance != "PIN" and pin in ("X", "Q")]
        instance, pin = drivers[0]
        if pin == "Q":
            return instance
        net = driven[(instance, "A")]
    raise ValueError(f"no register found behind {port}")


# PARASITICS
# The load goes onto the driver's node of the leaf net, so every register of that leaf sees
# its clock later by the same amount.
def load_net(source, target, net, load):
    with open(source) as handle:
        text = handle.read()
    number = re.search(r"^\*(\d+) " + re.escape(net) + r"$", text, re.M).group(1)
    start = re.search(r"^\*D_NET \*" + number + r" (\S+)$", text, re.M)
    end = text.index("*END", start.end())
    body = text[start.end():end]
    driver = re.search(r"^\*I (\S+) O ", body, re.M).group(1)
    caps = body.index("*RES")
    count = len(re.findall(r"^\d+ ", body[:caps], re.M))
    total = float(start.group(1)) + load
    changed = f"*D_NET *{number} {total:g}" + body[:caps] + f"{count + 1} {driver} {load:g}\n" + body[caps:]
    with open(target, "w") as handle:
        handle.write(text[:start.start()] + changed + text[end:])
    return driver


def main():
    parser = argparse.ArgumentParser(description="copies of the clock report's parasitics, each with one clock leaf loaded")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--port", default="tp0_we", help="output whose register's leaf is loaded")
    parser.add_argument("--inner", default="u_ana", help="prefix of the registers of an inner leaf")
    parser.add_argument("--load", type=float, default=2.0, help="pF on the leaf driver")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, nets, clock_nets = read_layout(args.def_path)
    leaves = leaf_nets(cells, nets, clock_nets)
    register = port_register(cells, nets, args.port)
    port_leaf = next(name for name, sinks in leaves.items() if register in sinks)
    inner = sorted(name for name, sinks in leaves.items() if all(sink.startswith(args.inner) for sink in sinks))
    inner_leaf = max(inner, key=lambda name: len(leaves[name]))

    # an inner leaf loaded: every corner's skew grows by the extra delay
    # the leaf of a port register loaded: that register moves from the port registers' mean
    faults = [
        ("inner_leaf_loaded", inner_leaf, r"ss_100C_1v60: skew [0-9.]+ ns over"),
        ("port_leaf_loaded", port_leaf, r"ss_100C_1v60: a port register [0-9.]+ ns from the mean"),
    ]
    for name, net, expect in faults:
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        for corner in CORNERS:
            driver = load_net(os.path.join(args.spef_dir, corner + ".spef"), os.path.join(folder, corner + ".spef"),
                              net, args.load)
        with open(os.path.join(args.out, name + ".expect"), "w") as handle:
            handle.write(expect + "\n")
        print(f"{name}: {args.load:g} pF on {net} ({len(leaves[net])} registers, driver node {driver})")
    print(f"port register of {args.port}: {register}")


if __name__ == "__main__":
    main()
