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
    parser.add_argument("--fast", action="store_true", help="the 100 MHz speed grade's faults")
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
    if not (options.compact or options.fast):
        write(options.out, "utilization_setting", "setting utilization is 40", source=options.def_file,
              settings=re.sub(r"(set utilization \[setting UTILIZATION )46\]", r"\g<1>40]", settings))
    write(options.out, "layer_setting", "setting signal_layers", source=options.def_file,
          settings=settings.replace("set signal_layers met1-met4", "set signal_layers met1-met5"))
    if options.compact:
        compact_faults(options, layout, settings)
    if options.fast:
        fast_faults(options, layout, settings)


def pins_section(layout):
    start = layout.index("\nPINS ")
    return start, layout.index("\nEND PINS", start)


def move_pin(layout, name, dx, dy):
    match = pin_position(layout, name).search(layout)
    return (layout[:match.start(2)] + f"{int(match.group(2)) + dx} {int(match.group(3)) + dy}"
            + layout[match.end(3):])


# The whole south row one slot east, in order and on the pitch, but off revision B's places.
def shift_south_row(layout):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    start, end = pins_section(layout)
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
    return layout[:start] + moved_pins + layout[end:]


# COMPACT DERIVATIVE
def compact_faults(options, layout, settings):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))

    # the whole south row one slot east
    write(options.out, "south_row_shifted", "[0-9]+ south pins off revision B's place", shift_south_row(layout))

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


# 100 MHZ SPEED GRADE
def fast_faults(options, layout, settings):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    slot = round(2.9 * units)

    # pins off revision B's places
    write(options.out, "south_pin_moved", "1 south pins off revision B's place, such as fuse_data\\[31\\] ",
          move_pin(layout, "fuse_data[31]", slot, 0))
    write(options.out, "west_pin_moved", "1 west pins off revision B's place, such as clk ",
          move_pin(layout, "clk", 0, round(2.72 * units)))
    write(options.out, "south_row_shifted", "[0-9]+ south pins off revision B's place", shift_south_row(layout))

    # the fuse group back in the first 35 slots, as in revision A
    fuse = ["fuse_req", "fuse_valid", "fuse_ready"] + [f"fuse_data[{bit}]" for bit in range(32)]
    west_end = layout
    for name in fuse:
        west_end = move_pin(west_end, name, -(742 - 35) * slot, 0)
    write(options.out, "fuse_west",
          "south pins differ from the hub's order at position 0: fuse_req where tp0_we belongs", west_end)

    # a pin dropped, and one renamed
    start, end = pins_section(layout)
    dropped, count = re.subn(r"\n    - ring_in_addr\[0\] \+ NET [^;]*;", "", layout[start:end])
    assert count == 1
    write(options.out, "pin_missing", "1 pins of revision B are missing, such as ring_in_addr\\[0\\]$",
          layout[:start] + dropped + layout[end:])
    renamed, count = re.subn(r"\n    - ring_in_addr\[1\] \+ NET ", "\n    - ring_in_spare + NET ", layout[start:end])
    assert count == 1
    write(options.out, "pin_extra", "1 pins are not in revision B, such as ring_in_spare$",
          layout[:start] + renamed + layout[end:])

    # a west pin on met5
    raised, count = re.subn(r"(\n    - ring_in_addr\[2\] \+ NET [^;]*?\+ LAYER )met3 ", r"\1met5 ", layout[start:end])
    assert count == 1
    write(options.out, "pin_met5", "pin ring_in_addr\\[2\\] is on met5", layout[:start] + raised + layout[end:])

    # a die one row taller, and one ten rows taller, past the die area goal
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout)
    row = round(2.72 * units)
    taller = layout[:die.start(4)] + str(int(die.group(4)) + row) + layout[die.end(4):]
    write(options.out, "die_row_taller", "die is 2185.46 x 1830.56 um at 0 0, not 2185.46 x 1827.84 um", taller)
    taller = layout[:die.start(4)] + str(int(die.group(4)) + 10 * row) + layout[die.end(4):]
    write(options.out, "die_area", "die area is [0-9]+ um2, outside 3975000 to 4015000 um2", taller)

    # the top core row dropped, and forty rows dropped to raise the utilization
    rows = list(re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", layout, re.M))
    heights = sorted({int(match.group(1)) for match in rows})

    def without_rows(count):
        kept = set(heights[-count:])
        return "".join(part for part in re.split(r"(^ROW .*\n)", layout, flags=re.M)
                       if not (part.startswith("ROW ") and int(part.split()[4]) in kept))
    write(options.out, "core_row_missing", "core is 10.12 10.88 2175.34 1814.24 um, not 10.12 10.88 2175.34 1816.96 um",
          without_rows(1))
    write(options.out, "core_shorter", "starting utilization is [0-9.]+%, not 46.0%", without_rows(40))

    # outline settings off revision A's
    shorter_core = re.sub(r"^set core_box \{[^}]*\}", "set core_box {10.12 10.88 2175.34 1814.24}", settings,
                          flags=re.M)
    write(options.out, "core_setting",
          "setting core_box is 10.12 10.88 2175.34 1814.24, not 10.12 10.88 2175.34 1816.96",
          source=options.def_file, settings=shorter_core)
    write(options.out, "die_setting", "setting die_height is 1830.56, not 1827.84", source=options.def_file,
          settings=re.sub(r"^set die_height \S+", "set die_height 1830.56", settings, flags=re.M))

    # a bank off the placement grid
    def nudge(match):
        return f"{match.group(1)}{int(match.group(2)) + 100} {match.group(3)}{match.group(4)}"
    nudged, count = re.subn(r"(- \S*u_bank0\S* sky130_sram_1kbyte\S* \+ \w+ \( )(-?\d+) (-?\d+)( \))", nudge, layout)
    assert count == 1
    write(options.out, "macro_off_grid", "\\S*u_bank0\\S* is off the placement grid", nudged)

    # the upper row's orientation turned in the settings, and the rows moved by the south band
    upper = re.search(r"- \S*u_fbuf2\S* sky130_sram_2kbyte\S* \+ \w+ \( -?\d+ -?\d+ \) (\w+) ;", layout).group(1)
    turned = "R0" if upper == "FS" else "MX"
    if re.search(r"^set upper_orient ", settings, re.M):
        turned_settings = re.sub(r"^set upper_orient \S+", f"set upper_orient {turned}", settings, flags=re.M)
    else:
        turned_settings = re.sub(r"^(set macro_halo )", f"set upper_orient {turned}\n\\1", settings, flags=re.M)
    write(options.out, "upper_orient_setting", f"\\S*u_fbuf2\\S* is placed {upper}, not {turned}",
          source=options.def_file, settings=turned_settings)
    band = float(re.search(r"\[setting SOUTH_BAND ([0-9.]+)\]", settings).group(1))
    raised_band = re.sub(r"\[setting SOUTH_BAND [0-9.]+\]", f"[setting SOUTH_BAND {band + 60:g}]", settings)
    write(options.out, "south_band_setting",
          "\\S*u_fbuf0\\S* stands at [0-9.]+ um, not at [0-9.]+ um where the settings",
          source=options.def_file, settings=raised_band)

    # the soft blockages over the channels dropped
    start = layout.index("\nBLOCKAGES ")
    end = layout.index("\nEND BLOCKAGES", start)
    opened, count = re.subn(r"\n    - PLACEMENT \+ SOFT [^;]*;", "", layout[start:end])
    assert count > 0
    write(options.out, "blockages_removed", "no soft blockage in the channel east of",
          layout[:start] + opened + layout[end:])

    # a signal net with a wire on met5
    net = re.search(r"^NETS \d+ ;\n    - \S+ [^;]*?( ;)", layout, re.M)
    wire = " + ROUTED met5 ( 100000 100000 ) ( 100000 200000 )" if "ROUTED" not in net.group(0) \
        else "\n      NEW met5 ( 100000 100000 ) ( 100000 200000 )"
    write(options.out, "routed_met5", "signal nets routed above met4",
          layout[:net.start(1)] + wire + layout[net.start(1):])


if __name__ == "__main__":
    main()
