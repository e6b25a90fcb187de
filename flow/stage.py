#!/usr/bin/env python3
"""usage: stage.py --name NAME --stamp FILE [--input PATH ...] [--setting KEY=VALUE ...] [--output PATH ...] -- COMMAND ...

Runs COMMAND only when the content of its inputs or its settings has changed.

The key is a SHA-256 over the contents of every --input (files, or every file
below a folder), every --setting and the command line itself. After COMMAND
exits 0, and every --output exists, the key is written to the --stamp file
beside the outputs. On the next call the stage is skipped when the stamp holds
the same key and the outputs are still there. A failed command removes the
stamp, so the stage reruns next time.

Exit status is that of COMMAND, or 0 when the stage was current.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path, digest):
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def add_path(path, digest):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                full = os.path.join(root, name)
                digest.update(("file " + os.path.relpath(full, path) + "\0").encode())
                file_digest(full, digest)
    elif os.path.isfile(path):
        digest.update(b"file\0")
        file_digest(path, digest)
    else:
        raise FileNotFoundError(f"stage input missing: {path}")


def stage_key(inputs, settings, command):
    digest = hashlib.sha256()
    for path in inputs:
        digest.update(("input " + path + "\0").encode())
        add_path(path, digest)
    for setting in sorted(settings):
        digest.update(("setting " + setting + "\0").encode())
    digest.update(("command " + "\0".join(command) + "\0").encode())
    return digest.hexdigest()


def parse(argv):
    if "--" not in argv:
        sys.exit(__doc__.splitlines()[0] + "\nerror: no command after --")
    split = argv.index("--")
    parser = argparse.ArgumentParser(
        usage=__doc__.splitlines()[0].removeprefix("usage: "),
        description="\n".join(__doc__.splitlines()[2:]),
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True, help="label printed in the log")
    parser.add_argument("--stamp", required=True, help="file that holds the key of the last good run")
    parser.add_argument("--input", action="append", default=[], help="file or folder whose content is hashed")
    parser.add_argument("--setting", action="append", default=[], help="KEY=VALUE that belongs to the key")
    parser.add_argument("--output", action="append", default=[], help="file that must exist after the run")
    parser.add_argument("--force", action="store_true", help="run even when current")
    options = parser.parse_args(argv[:split])
    options.command = argv[split + 1:]
    if not options.command:
        parser.error("no command after --")
    return options


def main(argv):
    if argv and argv[0] in ("-h", "--help"):
        print(__doc__.strip())
        return 0
    options = parse(argv)
    try:
        key = stage_key(options.input, options.setting, options.command)
    except FileNotFoundError as error:
        print(f"stage {options.name}: {error}", file=sys.stderr)
        return 1

    stored = None
    if os.path.isfile(options.stamp):
        with open(options.stamp) as handle:
            stored = handle.read().strip()
    outputs_there = all(os.path.exists(path) for path in options.output)
    if not options.force and stored == key and outputs_there:
        print(f"stage {options.name}: current ({key[:12]})")
        return 0

    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    print(f"stage {options.name}: running ({key[:12]})", flush=True)
    start = time.monotonic()
    status = subprocess.call(options.command)
    elapsed = time.monotonic() - start
    if status != 0:
        print(f"stage {options.name}: failed with exit {status} after {elapsed:.0f} s", file=sys.stderr)
        return status
    missing = [path for path in options.output if not os.path.exists(path)]
    if missing:
        print(f"stage {options.name}: outputs missing: {' '.join(missing)}", file=sys.stderr)
        return 1

    stamp_folder = os.path.dirname(options.stamp)
    if stamp_folder:
        os.makedirs(stamp_folder, exist_ok=True)
    with open(options.stamp + ".tmp", "w") as handle:
        handle.write(key + "\n")
    os.replace(options.stamp + ".tmp", options.stamp)
    print(f"stage {options.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
