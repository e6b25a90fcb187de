#!/usr/bin/env python3
"""Writes a copy of an RTL file with the reset of one register taken out of its reset branch."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.file) as handle:
        lines = handle.readlines()

    # The first assignment to the register inside an "if (!rst_n)" branch goes.
    in_reset = False
    removed = None
    assignment = re.compile(r"\s*%s\s*<=.*;" % re.escape(arguments.register))
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            removed = number
            break
    if removed is None:
        print(f"drop_reset: no reset of {arguments.register} in {arguments.file}")
        return 1

    print(f"drop_reset: {arguments.file}:{removed + 1}: {lines[removed].strip()} taken out")
    del lines[removed]
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
