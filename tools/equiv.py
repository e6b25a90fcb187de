#!/usr/bin/env python3
"""usage: equiv.py --netlist NET.v --work DIR --top TOP --lib LIB [--lib LIB ...] [--stages DIR]
                [--parameter NAME=VALUE ...] [--remove-port PORT ...] [--const NAME=VALUE ...]
                [--clock NAME ...] [--threads N] [--wall SECONDS] RTL_FILE ...

Proves a gate netlist equal to the RTL with eqcheck. The reference is written
by gatesyn ref, the removed output ports are taken off both sides, and the job
runs in the real path of DIR with its inputs in DIR/inputs. Exit 0 is a proof;
every other status fails.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_ports(text, top, ports):
    """Turns the named outputs of the top module into plain wires."""
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not start:
        raise ValueError(f"module {top} not found")
    header_end = text.index(");", start.end())
    end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:end]
    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            raise ValueError(f"port {port} not in the header of {top}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            raise ValueError(f"output {port} declared {count} times in {top}")
    return text[:start.end()] + header + body + text[end:]


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].removeprefix("usage: "))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # WORK FOLDER
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "inputs")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)
    rtl = [os.path.realpath(path) for path in options.rtl]
    libs = [os.path.realpath(path) for path in options.lib]

    # REFERENCE
    reference = [
        "gatesyn", "ref", "--top", options.top, "--threads", str(options.threads),
        "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        reference += ["--lib", lib]
    for setting in options.parameter:
        reference += ["-G", setting]
    for port in options.remove_port:
        reference += ["--remove-port", port]
    with open(os.path.join(work, "reference.log"), "w") as log:
        status = subprocess.call(reference + rtl, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print(f"equiv: reference failed with exit {status}, see {work}/reference.log", file=sys.stderr)
        return 1
    with open(os.path.join(inputs, "ref.findings")) as handle:
        findings = [line.strip() for line in handle if line.strip()]
    notable = [line for line in findings if line.split()[0] not in ("wire", "memory", "module", "file", "box")]
    print(f"equiv: reference written, {len(notable)} findings beyond names in use")
    for line in notable[:20]:
        print(f"  {line}")

    # CANDIDATE
    with open(options.netlist) as handle:
        netlist = handle.read()
    try:
        netlist = drop_ports(netlist, options.top, options.remove_port)
    except ValueError as error:
        print(f"equiv: {options.netlist}: {error}", file=sys.stderr)
        return 1
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    hints = []
    if options.stages:
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
        hints = ["inputs/stages"]

    # JOB
    constants = ", ".join(setting.replace("=", ": ") for setting in options.const)
    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {yaml_list(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(options.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        job.append(f"hints: {yaml_list(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # PROOF
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                                 stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "eqcheck.out")) as handle:
        tail = handle.read().splitlines()[-15:]
    print("\n".join(tail))
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}.get(status, "unknown exit")
    print(f"equiv: {options.netlist}: exit {status}, {verdict}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
