#!/usr/bin/env python3
"""usage: hand_mutants.py --source DIR --list FILE --work DIR [--jobs N] [--only NAME ...] [--cells FILE ...]

Runs the testbench on a copy of the design in DIR for each mutant of the list,
each copy with one edit, and reports every mutant as caught or survived. DIR
holds design.json with the RTL and bench files below it, as the release 1.1
copy does. The unmutated copy runs first and must pass every run.
"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

FIELDS = ("name", "file", "find", "replace", "about")


def read_list(path):
    mutants = []
    entry = {}
    with open(path) as handle:
        lines = handle.read().splitlines() + [""]
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if entry:
                missing = [field for field in FIELDS if field not in entry]
                if missing:
                    raise ValueError(f"{path}:{number}: mutant {entry.get('name', '?')} lacks {', '.join(missing)}")
                mutants.append(entry)
                entry = {}
            continue
        key, _, value = line.partition(":")
        key = key.strip()
        if key not in FIELDS or key in entry:
            raise ValueError(f"{path}:{number}: unexpected line {line!r}")
        value = value.strip()
        if key in ("find", "replace"):
            value = value.replace("\\n", "\n")
        entry[key] = value
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a mutant name is used twice")
    return mutants


def copy_design(source, target, design):
    """Copies DIR to TARGET and returns the file lists of the copy."""
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    prefix = os.path.normpath(source) + os.sep

    def moved(path):
        path = os.path.normpath(path)
        return os.path.join(target, path[len(prefix):]) if path.startswith(prefix) else path

    return [moved(path) for path in design["files"]], [moved(path) for path in design["bench"]["files"]]


def apply_edit(target, mutant):
    path = os.path.join(target, mutant["file"])
    if not os.path.isfile(path):
        return f"{mutant['file']} is not in the design copy"
    with open(path) as handle:
        text = handle.read()
    count = text.count(mutant["find"])
    if count != 1:
        return f"the find text occurs {count} times in {mutant['file']}"
    with open(path, "w") as handle:
        handle.write(text.replace(mutant["find"], mutant["replace"]))
    return None


def build(folder, design, rtl, bench, cells):
    """Builds the bench binary with the simulator of the sign-off. Returns its path, or None."""
    # The RTL assertions are left out, as in the sign-off's mutants check, so that a mutant counts as
    # caught only when the bench sees it at the ports.
    binary = os.path.join(folder, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--no-assert", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "-j", "1"]
    for name, value in sorted(design["bench"].get("defines", {}).items()):
        command.append(f"-D{name}={value}")
    for cell in cells:
        command += ["-v", cell]
    command += rtl + bench
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return binary if result.returncode == 0 and os.path.isfile(binary) else None


def judge(output, code):
    # The simulator's own report follows the bench's last line.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if code != 0:
        return f"exit {code}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "error"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS"
    return None


def run_bench(folder, binary, plusargs, period, timeout):
    """Runs the bench once per plusargs entry. Returns a list of (run, failure or None, seconds)."""
    results = []
    for entry in plusargs:
        name = entry.replace(" ", ",").replace("+", "")
        command = [binary] + entry.split() + [f"+period_ns={period:g}"]
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
            failure = judge(result.stdout + result.stderr, result.returncode)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            failure = f"no end within {timeout:.0f} s"
            output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
                else (expired.stdout or "")
        seconds = time.time() - start
        with open(os.path.join(folder, name + ".log"), "w") as log:
            log.write(" ".join(command) + "\n" + output)
        results.append((name, failure, seconds))
    return results


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].removeprefix("usage: "))
    parser.add_argument("--source", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--cells", action="append", default=[])
    options = parser.parse_args()

    try:
        mutants = read_list(options.list)
    except ValueError as error:
        print(f"hand_mutants: {error}", file=sys.stderr)
        return 1
    if options.only:
        unknown = set(options.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            print(f"hand_mutants: no mutant named {', '.join(sorted(unknown))}", file=sys.stderr)
            return 1
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
    with open(os.path.join(options.source, "design.json")) as handle:
        design = json.load(handle)
    plusargs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(options.work, exist_ok=True)

    # EDITS
    # Every edit is applied before any run, so a list that no longer fits the RTL fails at once.
    folders = {}
    failed = False
    for mutant in mutants:
        folder = os.path.join(options.work, mutant["name"])
        os.makedirs(folder, exist_ok=True)
        rtl, bench = copy_design(options.source, os.path.join(folder, "src"), design)
        problem = apply_edit(os.path.join(folder, "src"), mutant)
        if problem:
            print(f"hand_mutants: {mutant['name']}: edit not applied, {problem}")
            failed = True
        folders[mutant["name"]] = (folder, rtl, bench)
    if failed:
        return 1

    # UNMUTATED COPY
    folder = os.path.join(options.work, "unmutated")
    os.makedirs(folder, exist_ok=True)
    rtl, bench = copy_design(options.source, os.path.join(folder, "src"), design)
    binary = build(folder, design, rtl, bench, options.cells)
    if not binary:
        print(f"hand_mutants: the unmutated copy does not build, see {folder}/build.log")
        return 1
    reference = run_bench(folder, binary, plusargs, period, 300)
    for name, failure, seconds in reference:
        print(f"unmutated  {name}: {failure or 'pass'} ({seconds:.1f} s)")
    if any(failure for _, failure, _ in reference):
        print("hand_mutants: the unmutated copy fails, so no mutant is judged")
        return 1
    timeout = max(60.0, 4.0 * max(seconds for _, _, seconds in reference))

    # MUTANTS
    def judge_mutant(mutant):
        folder, rtl, bench = folders[mutant["name"]]
        binary = build(folder, design, rtl, bench, options.cells)
        if not binary:
            return mutant, None
        return mutant, run_bench(folder, binary, plusargs, period, timeout)

    lines = []
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for mutant, results in pool.map(judge_mutant, mutants):
            if results is None:
                print(f"hand_mutants: {mutant['name']} does not build, see {folders[mutant['name']][0]}/build.log")
                failed = True
                continue
            catchers = [f"{name} ({failure})" for name, failure, _ in results if failure]
            verdict = "caught" if catchers else "survived"
            caught += bool(catchers)
            lines.append(f"{verdict:8}  {mutant['name']:22}  {mutant['about']}")
            if catchers:
                lines.append(f"{'':8}  {'':22}  by {', '.join(catchers)}")
    lines.append(f"{caught} of {len(mutants)} caught")
    with open(os.path.join(options.work, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
