#!/usr/bin/env python3
"""Writes copies of a folder of hand-off views, each with one planted fault."""

import argparse
import os
import re

FUSE_GROUP = ["fuse_req", "fuse_valid", "fuse_ready"] + [f"fuse_data[{bit}]" for bit in range(32)]
FLAT_FILES = re.compile(r"^(views_\w+\.sdc|flat_(arrival|slack)_\w+\.txt)$")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)\s*(;#.*)?$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read(path):
    with open(path) as handle:
        return handle.read()


# Each copy links to every view but the faulted one, and has a work folder of its own.
def plant(views, out, name, replaced, expect):
    folder = os.path.join(out, name)
    os.makedirs(os.path.join(folder, "work"))
    for entry in sorted(os.listdir(views)):
        source = os.path.join(views, entry)
        if os.path.isfile(source) and entry not in replaced:
            os.symlink(os.path.abspath(source), os.path.join(folder, entry))
    for entry in sorted(os.listdir(os.path.join(views, "work"))):
        if FLAT_FILES.match(entry):
            os.symlink(os.path.abspath(os.path.join(views, "work", entry)), os.path.join(folder, "work", entry))
    for entry, text in replaced.items():
        with open(os.path.join(folder, entry), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "expect"), "w") as handle:
        handle.write(expect + "\n")


# LEF
def format_number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pin_span(lines, name):
    start = lines.index(f"  PIN {name}")
    return start, lines.index(f"  END {name}", start)


def rect_lines(lines, name):
    start, end = pin_span(lines, name)
    return [index for index in range(start, end) if lines[index].strip().startswith("RECT")]


def shift_rect(line, dx):
    words = line.split()
    x0, y0, x1, y1 = (float(value) for value in words[1:5])
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}RECT  {format_number(x0 + dx)} {words[2]} {format_number(x1 + dx)} {words[4]} ;"


def move_pin(text, name, dx):
    lines = text.split("\n")
    for index in rect_lines(lines, name):
        lines[index] = shift_rect(lines[index], dx)
    return "\n".join(lines)


def drop_rect(text, name):
    lines = text.split("\n")
    del lines[rect_lines(lines, name)[0]]
    return "\n".join(lines)


def reverse_group(text):
    lines = text.split("\n")
    shapes = {name: [lines[index] for index in rect_lines(lines, name)] for name in FUSE_GROUP}
    for name, mirror in zip(FUSE_GROUP, reversed(FUSE_GROUP)):
        for index, line in zip(rect_lines(lines, name), shapes[mirror]):
            lines[index] = line
    return "\n".join(lines)


def move_group_east(text, settings):
    shift = (int(settings["south_slots"]) - int(settings["south_spare_slots"])) * float(settings["south_pitch"])
    for name in FUSE_GROUP:
        text = move_pin(text, name, shift)
    return text


# LIBERTY
def pin_block(text, name):
    start = text.index(f'pin("{name}") {{')
    end = text.find("pin(", start + 1)
    return start, len(text) if end < 0 else end


def shift_tables(text, name, after, table, delta):
    """Adds delta to every value of each named table that follows the text after in the pin's groups."""
    start, end = pin_block(text, name)
    block = text[start:end]
    pattern = re.compile(re.escape(after) + r"(.*?)(" + table + r"\([^)]*\)\s*\{\s*values\()(.*?)(\);)", re.S)

    def shifted(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: format_number(float(number.group(0)) + delta),
                        match.group(3))
        return after + match.group(1) + match.group(2) + values + match.group(4)

    block, count = pattern.subn(shifted, block)
    assert count > 0, f"no {table} after '{after}' in pin {name}"
    return text[:start] + block + text[end:]


# NETLISTS
def drop_instance(text, cell):
    match = re.search(r"^ " + re.escape(cell) + r" (\S+) \(.*?\);\n", text, re.S | re.M)
    assert match, f"no instance of {cell}"
    return text[:match.start()] + text[match.end():], match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mbisr")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--fault", action="append", required=True)
    options = parser.parse_args()
    settings = read_settings(options.settings)
    pitch = float(settings["south_pitch"])
    views = options.views
    top = options.top
    lef = f"{top}.lef"
    lib = f"{top}_{options.corner}.lib"

    def write(name, replaced, expect):
        plant(views, options.out, name, replaced, expect)

    faults = {
        # a south pin one slot east of its place
        "lef_pin_moved": lambda: write("lef_pin_moved", {lef: move_pin(read(os.path.join(views, lef)), "tp1_we", pitch)},
                                       "LEF pins that differ from the final DEF in shape, layer or place: 1 \\(tp1_we\\)"),
        # a supply strap left out
        "lef_strap_missing": lambda: write("lef_strap_missing", {lef: drop_rect(read(os.path.join(views, lef)), "vccd1")},
                                           "supply pin vccd1 has [0-9]+ shapes"),
        # a clock-to-output 0.2 ns late
        "lib_output_arc": lambda: write("lib_output_arc", {lib: shift_tables(
            read(os.path.join(views, lib)), "tp0_we", "timing_type : rising_edge;", "cell_rise", 0.2)},
            f"tp0_we clock-to-output rise (early|late) at {options.corner}"),
        # a setup arc 0.2 ns short, so the model is looser than the layout
        "lib_setup_arc": lambda: write("lib_setup_arc", {lib: shift_tables(
            read(os.path.join(views, lib)), "tp0_rdata[0]", "timing_type : setup_rising;", "rise_constraint", -0.2)},
            f"tp0_rdata\\[0\\] slack rise setup at {options.corner}"),
        # a logic cell and a tap cell left out
        "netlist_missing_cell": lambda: write("netlist_missing_cell", {f"{top}.v": drop_instance(
            read(os.path.join(views, f"{top}.v")), "sky130_fd_sc_hd__buf_4")[0]},
            f"instances of the final netlist that {top}.v lacks: 1 "),
        "physical_missing_cell": lambda: write("physical_missing_cell", {f"{top}_pg.v": drop_instance(
            read(os.path.join(views, f"{top}_pg.v")), "sky130_fd_sc_hd__tapvpwrvgnd_1")[0]},
            f"instances of the final DEF that {top}_pg.v lacks: 1 "),
        # an output budget on a port that does not exist, and a clock cut in half
        "sdc_func_broken": lambda: write("sdc_func_broken", {f"{top}_func.sdc": re.sub(
            r"^(set_output_delay .*\[get_ports \{tp0_)we(\}\])$", r"\1wee\2",
            read(os.path.join(views, f"{top}_func.sdc")), count=1, flags=re.M)},
            f"{top}_func.sdc does not read at"),
        "sdc_shift_broken": lambda: write("sdc_shift_broken", {f"{top}_shift.sdc": re.sub(
            r"^(create_clock .*?)\{clk\}\]$", r"\1{cl", read(os.path.join(views, f"{top}_shift.sdc")), count=1, flags=re.M)},
            f"{top}_shift.sdc does not read at"),
        # revision B: the fuse group reversed, and another pin moved
        "revision_reversed": lambda: write("revision_reversed", {lef: reverse_group(read(os.path.join(views, lef)))},
                                           "the fuse group is not in bit order from west to east"),
        "revision_pin_moved": lambda: write("revision_pin_moved", {lef: move_pin(read(os.path.join(views, lef)), "tp1_we", pitch)},
                                            "pins outside the fuse group that differ from the reference: 1 \\(tp1_we\\)"),
        # revision A moved as revision B must be, once in order and once reversed
        "revision_control_moved": lambda: write("revision_control_moved", {lef: move_group_east(
            read(os.path.join(views, lef)), settings)}, "HANDOFF pins PASS"),
        "revision_control_reversed": lambda: write("revision_control_reversed", {lef: reverse_group(move_group_east(
            read(os.path.join(views, lef)), settings))}, "the fuse group is not in bit order from west to east"),
    }
    for name in options.fault:
        faults[name]()


if __name__ == "__main__":
    main()
