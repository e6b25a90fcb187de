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


# The flop whose SCD takes scan_in[chain], through the port and hold buffers of a final layout,
# and the place of that terminal in the text.
def chain_head(layout, chain):
    line = re.search(r"^    - \S+ \( PIN scan_in\[" + str(chain) + r"\] \).*$", layout, re.M)
    for _ in range(16):
        terminals = list(re.finditer(r"\( (\S+) (\S+) \)", line.group(0)))
        heads = [terminal for terminal in terminals if terminal.group(2) == "SCD"]
        if heads:
            return heads[0].group(1), line.start() + heads[0].start(1), line.start() + heads[0].end(1)
        buffer = [terminal.group(1) for terminal in terminals if terminal.group(2) == "A"][0]
        line = re.search(r"^    - \S+ .*\( " + re.escape(buffer) + r" X \).*$", layout, re.M)
    raise ValueError(f"no head flop found for chain {chain}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--compact", action="store_true", help="the compact derivative's faults")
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
    core_head, core_start, core_end = chain_head(layout, 0)
    ring_head, ring_start, ring_end = chain_head(layout, 7)
    first, second = sorted([(core_start, core_end, ring_head), (ring_start, ring_end, core_head)])
    crossed = layout[:first[0]] + first[2] + layout[first[1]:second[0]] + second[2] + layout[second[1]:]
    write(options.out, "chain_crossing", "chain 0 holds", crossed)

    # settings that leave the targets
    if not options.compact:
        write(options.out, "utilization_setting", "setting utilization is 40", source=options.def_file,
              settings=re.sub(r"(set utilization \[setting UTILIZATION )46\]", r"\g<1>40]", settings))
    write(options.out, "layer_setting", "setting signal_layers", source=options.def_file,
          settings=settings.replace("set signal_layers met1-met4", "set signal_layers met1-met5"))
    if options.compact:
        compact_faults(options, layout, settings)


# COMPACT DERIVATIVE
def compact_faults(options, layout, settings):
    # the whole south row one slot east, in order and on the pitch, but off revision B's places
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    start = layout.index("\nPINS ")
    end = layout.index("\nEND PINS", start)
    pins = layout[start:end]
    bottom = int(re.search(r"DIEAREA \( -?\d+ (-?\d+) \)", layout).group(1))

    pattern = re.compile(r"(- \S+ \+ NET [^;]*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)")
    shifted = 0

    def shift(match):
        nonlocal shifted
        low, x, y = int(match.group(2)), int(match.group(3)), int(match.group(4))
        if y + low > bottom:
            return match.group(0)
        shifted += 1
        return f"{match.group(1)}{x + round(2.9 * units)} {y}"

    moved_pins = pattern.sub(shift, pins)
    assert shifted > 700
    write(options.out, "south_row_shifted", "[0-9]+ south pins off revision B's place",
          layout[:start] + moved_pins + layout[end:])

    # an upper fail buffer left in R0
    upright, count = re.subn(r"(- \S*u_fbuf2\S* sky130_sram_2kbyte\S* \+ \w+ \( -?\d+ -?\d+ \) )FS ;",
                             r"\1N ;", layout)
    assert count == 1
    write(options.out, "upper_buffer_upright", "\\S*u_fbuf2\\S* is placed N, not MX", upright)

    # a die wider than revision A's, and one taller than the area allows
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout)
    wider = layout[:die.start(3)] + str(int(die.group(3)) + round(5.0 * units)) + layout[die.end(3):]
    write(options.out, "die_width", "die width is [0-9.]+ um, not 2185.46", wider)
    taller = layout[:die.start(4)] + str(int(die.group(4)) + round(30.0 * units)) + layout[die.end(4):]
    write(options.out, "die_area", "die area is [0-9]+ um2, over 3000000 um2", taller)

    # the upper row upright in the settings
    write(options.out, "upper_orient_setting", "setting upper_orient is R0, not MX", source=options.def_file,
          settings=re.sub(r"^set upper_orient MX\b", "set upper_orient R0", settings, flags=re.M))


if __name__ == "__main__":
    main()
