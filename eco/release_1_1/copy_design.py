#!/usr/bin/env python3
"""Point the patched copy's design description at the copy's RTL and bench files."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    copied = ("rtl/", "tb/")
    design["files"] = [os.path.join(args.prefix, path) if path.startswith(copied) else path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(args.prefix, path) if path.startswith(copied) else path for path in bench["files"]]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
