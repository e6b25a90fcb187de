#!/usr/bin/env python3
"""usage: mutant_copy.py --out DIR --module NAME --instance NAME --parent FILE --find TEXT --replace TEXT
                      [--name NAME] RTL_FILE ...

Copies the RTL into DIR with one change in one instance: the module that
holds the change is copied under a new name (default NAME_mutant) with TEXT
replaced, and only the named instance in the parent file is switched to that
copy. The other instances keep the module as written. TEXT must occur exactly
once in the module, and the instance exactly once in the parent. The copies
are listed in DIR/files.txt in the order given.
"""

import argparse
import os
import re
import sys


def module_span(text, name):
    """Returns the start and end offsets of module NAME, endmodule included."""
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.MULTILINE)
    if not start:
        return None
    end = re.compile(r"^\s*endmodule\b.*$", re.MULTILINE).search(text, start.end())
    if not end:
        raise ValueError(f"module {name} has no endmodule")
    return start.start(), end.end()


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].removeprefix("usage: "))
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--parent", required=True)
    parser.add_argument("--find", required=True)
    parser.add_argument("--replace", required=True)
    parser.add_argument("--name")
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()
    name = options.name or options.module + "_mutant"

    texts = {}
    for path in options.rtl:
        with open(path) as handle:
            texts[path] = handle.read()
    if options.parent not in texts:
        print(f"mutant_copy: the parent {options.parent} is not among the RTL files", file=sys.stderr)
        return 1

    # THE CHANGED COPY OF THE MODULE
    holders = [path for path, text in texts.items() if module_span(text, options.module)]
    if len(holders) != 1:
        print(f"mutant_copy: module {options.module} found in {len(holders)} files", file=sys.stderr)
        return 1
    holder = holders[0]
    start, end = module_span(texts[holder], options.module)
    module = texts[holder][start:end]
    count = module.count(options.find)
    if count != 1:
        print(f"mutant_copy: '{options.find}' occurs {count} times in module {options.module}", file=sys.stderr)
        return 1
    changed = re.sub(r"\bmodule\s+" + re.escape(options.module) + r"\b", "module " + name, module, count=1)
    changed = changed.replace(options.find, options.replace)
    texts[holder] = texts[holder] + "\n// A copy of " + options.module + " with one change, for " + \
        options.instance + " alone (scripts/mutant_copy.py).\n" + changed.lstrip() + "\n"

    # THE ONE INSTANCE
    pattern = re.compile(r"\b" + re.escape(options.module) + r"(\s*(?:#\s*\([^;]*?\))?\s+)" +
                         re.escape(options.instance) + r"(\s*\()")
    matches = pattern.findall(texts[options.parent])
    if len(matches) != 1:
        print(f"mutant_copy: instance {options.instance} of {options.module} found {len(matches)} times "
              f"in {options.parent}", file=sys.stderr)
        return 1
    texts[options.parent] = pattern.sub(lambda found: name + found.group(1) + options.instance + found.group(2),
                                        texts[options.parent], count=1)

    # COPIES
    os.makedirs(options.out, exist_ok=True)
    copies = []
    for path in options.rtl:
        copy = os.path.join(options.out, os.path.basename(path))
        if copy in copies:
            print(f"mutant_copy: two RTL files named {os.path.basename(path)}", file=sys.stderr)
            return 1
        with open(copy, "w") as handle:
            handle.write(texts[path])
        copies.append(copy)
    with open(os.path.join(options.out, "files.txt"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"mutant_copy: {options.instance} uses {name}, in which '{options.find}' became '{options.replace}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
