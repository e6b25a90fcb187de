#!/usr/bin/env python3
"""Writes copies of a stitched mbisr netlist, each with one scan chain connection broken."""

import argparse
import os
import re
import sys

# Each fault: the chain, the pin of its middle flop that changes, the new connection, and the
# failure that the check must report. The scan enable fault keeps every chain whole, so only
# the simulation can see it.
FAULTS = {
    "scan_data_cut": (3, "SCD", "", "comes from an unconnected pin, not from scan_in[3]"),
    "scan_enable_cut": (5, "SCE", "1'b0", "SCAN MISMATCH pass both chain 5"),
    "clock_mixed": (0, "CLK", "ring_clk", "chain 0: mixes clocks"),
}


def middle_flops(members_path):
    chains = {}
    with open(members_path) as handle:
        for line in handle:
            chain, _, name = line.split(None, 2)
            chains.setdefault(int(chain), []).append(name.strip())
    return {chain: flops[len(flops) // 2] for chain, flops in chains.items()}


def escaped(name):
    """The instance name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def rewire(text, instance, pin, connection):
    match = re.search(r"\bsky130_fd_sc_hd__\w+\s+" + re.escape(escaped(instance)), text)
    if match is None:
        raise SystemExit(f"chain_faults: no instance {instance}")
    start = match.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\s*\((\\\S+\s|[^()\s]*)\s*\)" % pin, f".{pin}({connection})", statement)
    if count != 1:
        raise SystemExit(f"chain_faults: {instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--members", required=True, help="chain members written by chains.py")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = handle.read()
    middles = middle_flops(arguments.members)
    os.makedirs(arguments.out, exist_ok=True)
    for name, (chain, pin, connection, expected) in FAULTS.items():
        if chain not in middles:
            raise SystemExit(f"chain_faults: chain {chain} has no flops")
        faulty = rewire(netlist, middles[chain], pin, connection)
        with open(os.path.join(arguments.out, f"{name}.v"), "w") as handle:
            handle.write(faulty)
        with open(os.path.join(arguments.out, f"{name}.expect"), "w") as handle:
            handle.write(expected + "\n")
        print(f"{name}: {middles[chain]} pin {pin} now ({connection}) in chain {chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
