#!/usr/bin/env python3
import argparse
import os
import re

STRAP = re.compile(r"^(\s+NEW met5 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \).*\n)", re.M)


def straps(layout):
    start = layout.index("\nSPECIALNETS ")
    end = layout.index("\nEND SPECIALNETS", start)
    found = []
    for net in re.finditer(r"^    - (\S+) .*?(?=^    - |\Z)", layout[start:end], re.M | re.S):
        for strap in STRAP.finditer(net.group(0)):
            found.append((net.group(1), start + net.start() + strap.start(), start + net.start() + strap.end(), strap))
    return found


def write(folder, name, text, expect):
    with open(os.path.join(folder, name + ".def"), "w") as handle:
        handle.write(text)
    with open(os.path.join(folder, name + ".expect"), "w") as handle:
        handle.write(expect + "\n")


def main():
    parser = argparse.ArgumentParser(description="copies of a final layout, each with one met5 strap of the grid changed")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.def_path) as handle:
        layout = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    found = straps(layout)
    power = sorted((item for item in found if item[0] == "vccd1"), key=lambda item: int(item[3].group(2)))
    ground = sorted((item for item in found if item[0] == "vssd1"), key=lambda item: int(item[3].group(2)))
    os.makedirs(args.out, exist_ok=True)

    # a power strap moved halfway to the next ground strap, off the chip grid's track
    net, begin, end, strap = power[len(power) // 2]
    y = int(strap.group(2))
    above = min(int(item[3].group(2)) for item in ground if int(item[3].group(2)) > y)
    moved = y + (above - y) // 2
    line = f"{strap.group(1)}{moved}{strap.group(3)}{moved}{strap.group(5)}"
    write(args.out, "power_strap_moved", layout[:begin] + line + layout[end:], f", {moved / units:.2f}]")
    print(f"power_strap_moved: vccd1 strap at y {y / units:.2f} um moved to {moved / units:.2f} um")

    # a ground strap left out
    net, begin, end, strap = ground[len(ground) // 2]
    write(args.out, "ground_strap_missing", layout[:begin] + layout[end:], f"vssd1 {2 * (len(ground) - 1)} points")
    print(f"ground_strap_missing: vssd1 strap at y {int(strap.group(2)) / units:.2f} um removed")


if __name__ == "__main__":
    main()
