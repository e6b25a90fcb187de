#!/usr/bin/env python3
"""Runs the locked bench on the speed grade's RTL and on trial changes of it, at several core periods.

Each trial is the grade's source copy with one patch applied (or none, for the release 1.1 RTL
itself). Every run is the bench's own verdict: a run that prints no verdict, ends in a simulator
error or passes its time-out is reported as such and never as a pass. Ring runs also write the
block's ring port at every ring_clk edge, and each trial's port is compared frame by frame with the
unchanged RTL's at the same period, so that a trial which moves an answer at the port shows where.

The report lists every run and every comparison. With --expect, the report's result lines must equal
the file's, and any difference fails the script.
"""
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

BASELINE = "release_1_1"


def parse_trial(text):
    name, _, patch = text.partition("=")
    if not name or not patch:
        raise argparse.ArgumentTypeError(f"trial {text!r} is not NAME=PATCH or NAME=none")
    return name, None if patch == "none" else os.path.abspath(patch)


def prepare(src, bench_list, monitor, folder, patch):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(src, part), os.path.join(folder, part))
    if patch:
        result = subprocess.run(["patch", "--batch", "--quiet", "-p1", "-d", folder, "-i", patch],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"bench_trials: {patch} does not apply to {src}: {result.stdout}{result.stderr}")
    # The bench's file list, with the copy's sources and without its top line: the command line names
    # the tops, the bench's and the monitor's.
    lines = []
    with open(bench_list) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("--top"):
                continue
            if line.startswith(("rtl/", "tb/")):
                line = os.path.join(folder, line)
            lines.append(os.path.expandvars(line))
    lines.append(os.path.abspath(monitor))
    files = os.path.join(folder, "bench.f")
    with open(files, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return files


def run_one(sim, files, folder, test, period, timeout, trace):
    tag = f"{test}_{period}"
    log = os.path.join(folder, f"{tag}.log")
    command = shlex.split(sim) + ["-f", files, f"+test={test}", f"+period_ns={period}"]
    if trace:
        command.append(f"+trace={os.path.join(folder, tag + '.trace')}")
    start = time.time()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=os.getcwd()).returncode
        except subprocess.TimeoutExpired:
            return "TIMEOUT", f"no verdict after {timeout} s", time.time() - start
    with open(log, errors="replace") as handle:
        text = handle.read()
    passed = "BENCH PASS" in text
    failed = "BENCH FAIL" in text
    first_error = next((line.strip() for line in text.splitlines()
                        if re.search(r"\bERROR\b|%Error|error:", line)), "")
    if passed and not failed and code == 0:
        return "PASS", "", time.time() - start
    if failed:
        return "FAIL", first_error or "BENCH FAIL", time.time() - start
    return "NOVERDICT", first_error or f"exit {code} and no verdict", time.time() - start


def first_difference(reference, other):
    """The first ring_clk edge at which two port traces differ, or None if one is a prefix of the other."""
    with open(reference) as one, open(other) as two:
        count = 0
        for left, right in zip(one, two):
            count += 1
            if left != right:
                return count, left.strip(), right.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", required=True, help="the grade's source copy, with rtl/ and tb/")
    parser.add_argument("--bench-list", required=True, help="the bench's file list (tb/bench.f)")
    parser.add_argument("--monitor", required=True, help="the ring port monitor, a second top")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--trial", type=parse_trial, action="append", required=True)
    parser.add_argument("--test", action="append", required=True)
    parser.add_argument("--period", action="append", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect", help="expected result lines; any difference fails")
    args = parser.parse_args()

    names = [name for name, _ in args.trial]
    if BASELINE not in names:
        sys.exit(f"bench_trials: the trial {BASELINE}=none is needed as the reference")
    os.makedirs(args.out, exist_ok=True)
    folders = {}
    for name, patch in args.trial:
        folder = os.path.abspath(os.path.join(args.out, name))
        folders[name] = (folder, prepare(args.src, args.bench_list, args.monitor, folder, patch))

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name in names:
            folder, files = folders[name]
            for test in args.test:
                for period in args.period:
                    jobs[(name, test, period)] = pool.submit(run_one, args.sim, files, folder, test, period,
                                                             args.timeout, test == "ring")
    results = {key: future.result() for key, future in jobs.items()}

    lines = []
    details = []
    for (name, test, period), (verdict, why, seconds) in results.items():
        lines.append(f"run {name} test={test} period={period} {verdict}")
        details.append(f"  {name} test={test} period={period}: {verdict} in {seconds:.0f} s" + (f": {why}" if why else ""))
    if "ring" in args.test:
        for name in names:
            if name == BASELINE:
                continue
            for period in args.period:
                reference = os.path.join(folders[BASELINE][0], f"ring_{period}.trace")
                other = os.path.join(folders[name][0], f"ring_{period}.trace")
                if not (os.path.exists(reference) and os.path.exists(other)):
                    lines.append(f"port {name} test=ring period={period} NOTRACE")
                    continue
                found = first_difference(reference, other)
                if found is None:
                    lines.append(f"port {name} test=ring period={period} SAME")
                    details.append(f"  {name} ring at {period} ns: the same frames as {BASELINE} while both ran")
                else:
                    edge, left, right = found
                    lines.append(f"port {name} test=ring period={period} DIFFERS")
                    details.append(f"  {name} ring at {period} ns: first difference at ring_clk edge {edge}\n"
                                   f"    {BASELINE}: {left}\n    {name}: {right}")

    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as handle:
        handle.write("# results\n" + "\n".join(lines) + "\n# details\n" + "\n".join(details) + "\n")
    print("\n".join(lines))
    print("\n".join(details))
    print(f"bench_trials: report in {report}")

    if args.expect:
        with open(args.expect) as handle:
            wanted = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        missing = sorted(set(wanted) - set(lines))
        extra = sorted(set(lines) - set(wanted))
        for line in missing:
            print(f"bench_trials: expected, not seen: {line}")
        for line in extra:
            print(f"bench_trials: seen, not expected: {line}")
        if missing or extra:
            print("bench_trials: FAIL: the results differ from " + args.expect)
            return 1
        print(f"bench_trials: PASS: {len(lines)} results as {args.expect} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
