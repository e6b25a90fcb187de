#!/usr/bin/env python3
"""Writes copies of a placed layout, or of the flow's settings, each with one planted fault."""

import argparse
import os
import re
import shutil


def write(folder, name, expect, text=None, source=None, settings=None):
    path = os.path.join(folder, name + ".def")
    if text is not None:
        with open(path, "w") as handle:
            handle.write(text)
    else:
        shutil.copyfile(source, path)
    with open(os.path.join(folder, name + ".expect"), "w") as handle:
        handle.write(expect + "\n")
    if settings is not None:
        with open(os.path.join(folder, name + ".tcl"), "w") as handle:
            handle.write(settings)


def pin_position(text, name):
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    return pattern


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    with open(options.def_file) as handle:
        layout = handle.read()
    with open(options.settings) as handle:
        settings = handle.read()

    # two neighbours on the south edge trade places
    first = pin_position(layout, "tp0_we").search(layout)
    second = pin_position(layout, "tp1_we").search(layout)
    swapped = layout[:first.start(2)] + second.group(2) + layout[first.end(2):second.start(2)] \
        + first.group(2) + layout[second.end(2):]
    write(options.out, "south_order", "south pins differ from the hub's order", swapped)

    # a fail buffer mirrored
    mirrored, count = re.subn(r"(- \S*u_fbuf1\S* sky130_sram_2kbyte\S* \+ \w+ \( -?\d+ -?\d+ \) )N ;",
                              r"\1FS ;", layout)
    assert count == 1
    write(options.out, "macro_mirrored", "\\S*u_fbuf1\\S* is placed FS, not R0", mirrored)

    # a fail buffer pushed up to the east core edge
    def push(match):
        return f"{match.group(1)}{int(match.group(2)) + 40000} {match.group(3)}{match.group(4)}"
    pushed, count = re.subn(r"(- \S*u_fbuf1\S* sky130_sram_2kbyte\S* \+ \w+ \( )(-?\d+) (-?\d+)( \))", push, layout)
    assert count == 1
    write(options.out, "macro_channel", "\\S*u_fbuf1\\S* is [0-9.]* um from the east core edge", pushed)

    # a cell dropped into the halo under a fail buffer
    buffer = re.search(r"- \S*u_fbuf1\S* sky130_sram_2kbyte\S* \+ \w+ \( (-?\d+) (-?\d+) \)", layout)
    cell = re.search(r"^    - (\S+) sky130_fd_sc_hd__(?!tap)\w+ \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", layout, re.M)
    x, y = int(buffer.group(1)) + 20000, int(buffer.group(2)) - 2720
    intruded = layout[:cell.start(2)] + f"{x} {y}" + layout[cell.end(3):]
    write(options.out, "halo_intrusion", "1 cells inside a macro halo", intruded)

    # the heads of a core chain and the ring chain trade places, so both chains cross clocks
    heads = {}
    for chain in (0, 7):
        match = re.search(r"^    - (\S+) \( PIN scan_in\[" + str(chain) + r"\] \) \( (\S+) SCD \)", layout, re.M)
        heads[chain] = match
    crossed = layout
    for chain, other in ((0, 7), (7, 0)):
        line = heads[chain].group(0)
        crossed = crossed.replace(line, line.replace(f"( {heads[chain].group(2)} SCD )", f"( @{other} SCD )"))
    crossed = crossed.replace("@7", heads[7].group(2)).replace("@0", heads[0].group(2))
    write(options.out, "chain_crossing", "chain 0 holds", crossed)

    # settings that leave the targets
    write(options.out, "utilization_setting", "setting utilization is 40", source=options.def_file,
          settings=re.sub(r"(set utilization \[setting UTILIZATION )46\]", r"\g<1>40]", settings))
    write(options.out, "layer_setting", "setting signal_layers", source=options.def_file,
          settings=settings.replace("set signal_layers met1-met4", "set signal_layers met1-met5"))


if __name__ == "__main__":
    main()
