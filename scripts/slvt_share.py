#!/usr/bin/env python3
import argparse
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
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="NAME=FILE, a netlist or a DEF of each level")
    args = parser.parse_args()

    over = []
    for item in args.levels:
        name, path = item.split("=", 1)
        count = Counter()
        for master in masters(path):
            flavour = FLAVOUR.search(master)
            if flavour and not PHYSICAL.match(master):
                count[flavour.group(1)] += 1
        total = sum(count.values())
        if not total:
            sys.exit(f"slvt_share.py: no cells of the kit in {path}")
        share = 100.0 * count["SL"] / total
        print(f"{name}: {count['SL']} SLVT of {total} cells, {share:.1f}% (limit {LIMIT:.0f}%); "
              f"LVT {count['L']}, RVT {count['R']}")
        if share > LIMIT:
            over.append(name)
    if over:
        print(f"slvt_share.py: over the limit in {', '.join(over)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
