#!/usr/bin/env python3
"""usage: eco_patch.py --old OLD.v --new NEW.v --work DIR --out PATCH.json [--endpoint REGISTER ...] [--cells-only] [equiv.py options] RTL_FILE ...

Derives a functional patch (eco/release_1_1/patch.py), applies it to the released
netlist and proves the result equal to the changed RTL with eqcheck. Where the proof
finds a register whose change the signatures missed, its cone is added and the proof
runs again. Exit 0 only when eqcheck proves the patched netlist equivalent.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PATCH_DIR = os.path.join(HERE, "..", "eco", "release_1_1")
SUSPECT = re.compile(r"diagnosis: suspect: (\S+) \(\S+\) net at its data")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].removeprefix("usage: "), allow_abbrev=False)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--cells-only", action="store_true",
                        help="cut the patch's cones only where cells match one by one")
    parser.add_argument("--endpoint", action="append", default=[],
                        help="a register whose cone the patch takes from the start, such as one whose change is rare under random values")
    options, equiv_options = parser.parse_known_args()

    os.makedirs(options.work, exist_ok=True)
    endpoints = list(options.endpoint)
    for round_number in range(1, options.rounds + 1):
        patch_json = os.path.join(options.work, f"patch_{round_number}.json")
        command = [sys.executable, os.path.join(PATCH_DIR, "patch.py"), "--old", options.old, "--new", options.new,
                   "--liberty", options.liberty, "--out", patch_json]
        command += [word for lef in options.lef for word in ("--lef", lef)]
        command += [word for name in endpoints for word in ("--endpoint", name)]
        if options.cells_only:
            command.append("--cells-only")
        if subprocess.call(command) != 0:
            return 1
        patched = os.path.join(options.work, "patched.v")
        if subprocess.call([sys.executable, os.path.join(PATCH_DIR, "patched_netlist.py"), "--old", options.old,
                            "--patch", patch_json, "--out", patched]) != 0:
            return 1
        proof = os.path.join(options.work, "equiv")
        status = subprocess.call([sys.executable, os.path.join(HERE, "equiv.py"), "--netlist", patched,
                                  "--work", proof] + equiv_options)
        if status == 0:
            shutil.copyfile(patch_json, options.out)
            shutil.copyfile(patch_json.removesuffix(".json") + ".tcl", options.out.removesuffix(".json") + ".tcl")
            print(f"eco_patch: proved in round {round_number}; {len(options.endpoint)} registers given, "
                  f"{len(endpoints) - len(options.endpoint)} added by the proof")
            return 0
        with open(os.path.join(proof, "eqcheck.out")) as handle:
            suspects = [match.group(1) for match in SUSPECT.finditer(handle.read())]
        fresh = [name for name in suspects if name not in endpoints]
        if not fresh:
            print("eco_patch: the proof failed and names no register to add; see", proof, file=sys.stderr)
            return 1
        print(f"eco_patch: round {round_number}: the proof adds {fresh[0]}")
        endpoints.append(fresh[0])
    print(f"eco_patch: no proof after {options.rounds} rounds", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
