"""Writes a copy of a layout whose fuse pins stand in reverse order, for the pin-order check's fault test."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.def_file) as handle:
        text = handle.read()
    names = ["fuse_req", "fuse_valid", "fuse_ready"] + [f"fuse_data\\[{bit}\\]" for bit in range(32)]
    places = {}
    for name in names:
        pattern = re.compile(r"(- " + name + r" \+ NET [^;]*?\+ FIXED \( )(\d+) (\d+)( \))", re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"pin {name} not found in {options.def_file}")
        places[name] = (pattern, match.group(2))
    reversed_x = [places[name][1] for name in reversed(names)]
    for name, x in zip(names, reversed_x):
        pattern = places[name][0]
        text = pattern.sub(lambda match: match.group(1) + x + " " + match.group(3) + match.group(4), text, count=1)
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"{options.out}: {len(names)} fuse pins in reverse order")


if __name__ == "__main__":
    main()
