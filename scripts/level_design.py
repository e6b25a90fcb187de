#!/usr/bin/env python3
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="a copy of a design file that names a level's own functional constraints")
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target, for a speed grade")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the bench; any given replace the copied design file's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    for path in args.sdc:
        if not os.path.isfile(path):
            raise SystemExit(f"{path}: no such constraints file")
    design["flow"]["sdc"] = args.sdc
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.period:
        port, _, value = setting.partition("=")
        if port not in clocks:
            raise SystemExit(f"{port}: no such clock in {args.design}")
        clocks[port]["period_ns"] = float(value)
        clocks[port]["target_ns"] = float(value)
    if args.bench_define:
        defines = {}
        for setting in args.bench_define:
            name, equals, value = setting.partition("=")
            if not name or not equals or not value:
                raise SystemExit(f"{setting}: give a bench define as NAME=VALUE")
            defines[name] = value
        design["bench"]["defines"] = defines
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
