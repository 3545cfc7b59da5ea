#!/usr/bin/env python3
import argparse
import math
import re
import sys

NODE_MASTER = "fakeram_256x64"
RULE_MASTER = "fakeram7_64x256"
NODE_BANKS = (2, 2)  # deep, wide
RULE_BANKS = (4, 2)

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PIN_GRID = 0.048  # M4 track pitch, the SRAM pins sit on it
MACRO_HALO = 2.0
SHORTEST_ROW = 14.0
STACK_GAP = 1.92  # between the two SRAMs of a rule column, 40 pin tracks

UTILISATION = 0.53
SCAN_GROWTH = 1.35 / 1.08  # SDFHx1 over DFFHQNx1
TAP_PITCH = 25.0  # in every other row, so 50 um apart in one row
TAP_CUTS = 1.1  # end caps where the macros cut the rows
TAP_AREA = 0.108 * ROW_HEIGHT

# Top level: two columns of walkers beside the spine, three rows.
SPINE = 40.0
TOP_CHANNEL = 10.0
TOP_ASPECT = 4 / 5


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = [0.0, 0.0, None]
            elif name and words[0] == "CLASS":
                sizes[name][2] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name][0:2] = float(words[1]), float(words[3])
            elif words == ["END", name]:
                name = None
    return {name: tuple(value) for name, value in sizes.items()}


def read_instances(netlist, masters):
    found = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            found.append((match.group(2).lstrip("\\"), match.group(1)))
    return found


def bank_of(name):
    # Numbered words of the instance path: d0 or deep[0] for the deep bank,
    # w1 or wide[1] for the wide half.
    deep = []
    wide = []
    for word, index in re.findall(r"([A-Za-z]+)\[?(\d+)\]?", name):
        word = word.lower()
        if word in ("d", "deep"):
            deep.append(int(index))
        elif word in ("w", "wide", "half"):
            wide.append(int(index))
    if len(deep) != 1 or len(wide) != 1:
        sys.exit(f"floorplan.py: cannot tell the deep and wide bank of {name}")
    return deep[0], wide[0]


def classify(instances, master, banks):
    chosen = {}
    for name, kind in instances:
        if kind != master:
            continue
        deep, wide = bank_of(name)
        if deep >= banks[0] or wide >= banks[1] or (deep, wide) in chosen:
            sys.exit(f"floorplan.py: {name} gives bank {deep}, {wide} of {master} twice or out of range")
        chosen[(deep, wide)] = name
    if len(chosen) != banks[0] * banks[1]:
        sys.exit(f"floorplan.py: found {len(chosen)} instances of {master}, expected {banks[0] * banks[1]}")
    return chosen


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 4)


def place(args):
    sizes = read_lef(args.lef)
    instances = read_instances(args.netlist, {NODE_MASTER, RULE_MASTER})
    x0, y0, x1, y1 = args.core
    node = classify(instances, NODE_MASTER, NODE_BANKS)
    rule = classify(instances, RULE_MASTER, RULE_BANKS)
    node_width, node_height, _ = sizes[NODE_MASTER]
    rule_width, rule_height, _ = sizes[RULE_MASTER]
    channel = args.channel
    lines = []

    # RULE ARRAY
    # One group for each half row, flush with the north and east edges. In a
    # group the west column is mirrored so that both columns face the channel.
    # The two SRAMs of a column are kept apart, because the lowest pin of the
    # upper one sits 50 nm above its edge and its M4 wire cannot clear the
    # lower one's obstruction when they abut.
    group_width = 2 * rule_width + channel
    array_west = x1 - 2 * group_width
    strip = array_west - x0
    if 0 < strip < SHORTEST_ROW + MACRO_HALO:
        sys.exit(f"floorplan.py: the strip west of the rule array is {strip:.2f} um, too short for tapped rows")
    for (deep, wide), name in sorted(rule.items()):
        column = deep // 2
        row = deep % 2
        x = array_west + wide * group_width + column * (rule_width + channel)
        y = snap(y1 - (2 - row) * rule_height - (1 - row) * STACK_GAP, PIN_GRID)
        lines.append((name, x, y, "MY" if column == 0 else "R0"))

    # NODE BAND
    # A mirrored pair for each wide half, flush with the south and east edges.
    pair_width = 2 * node_width + channel
    band_west = x1 - 2 * pair_width
    band_top = y0 + node_height
    if snap(y1 - 2 * rule_height - STACK_GAP, PIN_GRID) - band_top < SHORTEST_ROW:
        sys.exit("floorplan.py: no room between the node band and the rule array")
    for (deep, wide), name in sorted(node.items()):
        x = band_west + wide * pair_width + deep * (node_width + channel)
        y = snap(y0, PIN_GRID, up=True)
        lines.append((name, x, y, "MY" if deep == 0 else "R0"))

    with open(args.out, "w") as out:
        for name, x, y, orientation in lines:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact\n")


def size(args):
    sizes = read_lef(args.lef)
    masters = set(sizes)
    cells = 0.0
    macros = 0.0
    for name, master in read_instances(args.netlist, masters):
        width, height, kind = sizes[master]
        area = width * height
        if kind == "BLOCK":
            macros += area
        elif master.startswith("DFFHQN"):
            cells += area * SCAN_GROWTH
        else:
            cells += area

    # Outline from the target utilisation, with the taps estimated from the
    # height and width; the top's aspect ties width to height.
    top_width_extra = SPINE + 2 * TOP_CHANNEL
    top_height_extra = 4 * TOP_CHANNEL
    height = 160.0
    for _ in range(20):
        width = (TOP_ASPECT * (3 * height + top_height_extra) - top_width_extra) / 2
        taps = height / ROW_HEIGHT * (width / (2 * TAP_PITCH) + 2) * TAP_CUTS * TAP_AREA
        area = (cells + taps + macros) / UTILISATION
        height = math.sqrt(area / (width / height))
    height = snap(height, ROW_HEIGHT, up=True)
    width = snap((TOP_ASPECT * (3 * height + top_height_extra) - top_width_extra) / 2, SITE_WIDTH, up=True)
    print(f"cells {cells:.1f} um2 with scan, taps {taps:.1f} um2, macros {macros:.1f} um2")
    print(f"walker {width:.3f} x {height:.3f} um, utilisation {100 * (cells + taps + macros) / (width * height):.1f}%")
    print(f"top {2 * width + top_width_extra:.1f} x {3 * height + top_height_extra:.1f} um")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    placing = commands.add_parser("place")
    placing.add_argument("--netlist", required=True)
    placing.add_argument("--lef", nargs="+", required=True)
    placing.add_argument("--core", nargs=4, type=float, required=True)
    placing.add_argument("--channel", type=float, required=True)
    placing.add_argument("--out", required=True)
    sizing = commands.add_parser("size")
    sizing.add_argument("--netlist", required=True)
    sizing.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    place(args) if args.command == "place" else size(args)


if __name__ == "__main__":
    main()
