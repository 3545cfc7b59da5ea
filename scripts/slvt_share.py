#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

LIMIT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        return re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    return re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)


def report(name, count, over):
    total = sum(count.values())
    share = 100.0 * count["SL"] / total
    print(f"{name}: {count['SL']} SLVT of {total} cells, {share:.1f}% (limit {LIMIT:.0f}%); "
          f"LVT {count['L']}, RVT {count['R']}")
    if share > LIMIT:
        over.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="NAME=FILE, a netlist or a DEF of each level")
    args = parser.parse_args()

    over = []
    counts = {}
    instances = {}
    for item in args.levels:
        name, path = item.split("=", 1)
        if not os.path.isfile(path):
            sys.exit(f"slvt_share.py: no file {path}")
        found = masters(path)
        count = Counter()
        for master in found:
            flavour = FLAVOUR.search(master)
            if flavour and not PHYSICAL.match(master):
                count[flavour.group(1)] += 1
        if not sum(count.values()):
            sys.exit(f"slvt_share.py: no cells of the kit in {path}")
        counts[name] = count
        instances[name] = Counter(found)
        report(name, count, over)

    # WHOLE BLOCK
    # Each level counts once for every copy of it in the levels above, so
    # that the top with six walkers is judged as placed.
    inner = {name for name in counts if any(instances[other][name] for other in counts if other != name)}
    if inner:
        copies = {}

        def copies_of(name):
            if name not in copies:
                parents = [other for other in counts if instances[other][name]]
                copies[name] = sum(copies_of(other) * instances[other][name] for other in parents) if parents else 1
            return copies[name]

        block = Counter()
        for name, count in counts.items():
            for flavour, cells in count.items():
                block[flavour] += copies_of(name) * cells
        parts = " + ".join(f"{copies_of(name)} x {name}" for name in counts)
        report(f"block ({parts})", block, over)

    if over:
        print(f"slvt_share.py: over the limit in {', '.join(over)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
