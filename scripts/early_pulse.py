#!/usr/bin/env python3
"""Runs the early_pulse test of the release 1.1 bench on a patched copy of a level's sources."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PATCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "early_pulse.patch")
WINDOW = re.compile(r"^(\s*localparam\s+int\s+RING_FLAG_HOLD\s*=\s*)\d+;", re.MULTILINE)


def fail(text):
    print(f"early_pulse: {text}")
    return 1


def moved(path, source, target):
    path = os.path.normpath(path)
    prefix = os.path.normpath(source) + os.sep
    if not path.startswith(prefix):
        raise ValueError(f"{path} lies outside {source}")
    return os.path.join(target, path[len(prefix):])


def build(folder, design, rtl, bench, cells, jobs):
    # The options of the sign-off's bench check, with the RTL assertions kept.
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", design["bench"]["top"], "--Mdir", os.path.join(folder, "obj"),
               "-o", "bench", "-j", str(jobs)]
    for name, value in sorted(design["bench"].get("defines", {}).items()):
        command.append(f"-D{name}={value}")
    for cell in cells:
        command += ["-v", cell]
    command += rtl + bench
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    return binary if result.returncode == 0 and os.path.isfile(binary) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0].removeprefix("usage: "))
    parser.add_argument("--src", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design")
    parser.add_argument("--window", type=int)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0)
    options = parser.parse_args()

    with open(options.design or os.path.join(options.src, "design.json")) as handle:
        design = json.load(handle)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        return fail("the design file gives no single clk period")
    for name in ("FLAG_HOLD_CYCLES", "RING_PERIOD_LOW_NS", "RING_PERIOD_HIGH_NS"):
        if name not in design["bench"].get("defines", {}):
            return fail(f"the design file has no bench define {name}")

    # COPY AND PATCH
    source = os.path.join(options.work, "src")
    if os.path.exists(options.work):
        shutil.rmtree(options.work)
    shutil.copytree(options.src, source)
    try:
        rtl = [moved(path, options.src, source) for path in design["files"]]
        bench = [moved(path, options.src, source) for path in design["bench"]["files"]]
    except ValueError as error:
        return fail(str(error))
    result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", source, "-i", os.path.abspath(PATCH)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return fail(f"the test's patch does not apply:\n{result.stdout}{result.stderr}")

    if options.window is not None:
        package = os.path.join(source, "rtl", "mbisr_pkg.sv")
        with open(package) as handle:
            text = handle.read()
        text, count = WINDOW.subn(rf"\g<1>{options.window};", text)
        if count != 1:
            return fail(f"RING_FLAG_HOLD is set {count} times in the copy's package, not once")
        with open(package, "w") as handle:
            handle.write(text)
        print(f"early_pulse: flag-hold window set to {options.window} in the copy")

    # BUILD AND RUN
    start = time.time()
    binary = build(options.work, design, rtl, bench, options.cells, options.jobs)
    if not binary:
        return fail(f"the bench does not build, see {options.work}/build.log")
    built = time.time() - start
    command = [binary, "+test=early_pulse", f"+period_ns={periods[0]:g}"]
    log_path = os.path.join(options.work, "early_pulse.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    ran = time.time() - start - built

    # VERDICT
    # The simulator's own report follows the bench's last line.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith("early pulses at") or line.startswith("ERROR") or line.startswith("BENCH"):
            print(line)
    print(f"early_pulse: built in {built:.0f} s, ran in {ran:.0f} s, log {log_path}")
    if code is None:
        return fail(f"no end within {options.timeout:.0f} s")
    if code != 0:
        return fail(f"the bench exited with {code}")
    if any("BENCH FAIL" in line for line in lines):
        return fail("BENCH FAIL")
    if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return fail("an error or failed assertion in the simulation")
    if not lines or lines[-1].strip() != "BENCH PASS":
        return fail("no BENCH PASS")
    summaries = [line for line in lines if line.startswith("early pulses at")]
    if len(summaries) != 2:
        return fail(f"{len(summaries)} summary lines of the two ring_clk ends")
    return 0


if __name__ == "__main__":
    sys.exit(main())
