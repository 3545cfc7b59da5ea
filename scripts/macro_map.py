#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

SRAMS = 72
RULE_BITS = 128
MEMORY_SIZES = {"node": (512, 128), "rule": (256, 512)}
BANK = re.compile(r"^(u_\w+)\.u_(node|rule)_bank_d(\d+)_w(\d+)\.u_macro$")
GEOMETRY = re.compile(r"(\d+)x(\d+)$")
NUMBERS = {1: "one", 2: "two", 3: "three", 4: "four", 6: "six", 8: "eight", 12: "twelve"}

# DEF orientations as matrices on (x, y)
ORIENTATIONS = {
    "N": ((1, 0), (0, 1)),
    "W": ((0, -1), (1, 0)),
    "S": ((-1, 0), (0, -1)),
    "E": ((0, 1), (-1, 0)),
    "FN": ((-1, 0), (0, 1)),
    "FS": ((1, 0), (0, -1)),
    "FE": ((0, -1), (-1, 0)),
    "FW": ((0, 1), (1, 0)),
}


def fail(text):
    sys.exit(f"macro_map.py: {text}")


def multiply(first, second):
    return tuple(tuple(sum(first[row][k] * second[k][column] for k in range(2)) for column in range(2))
                 for row in range(2))


def orientation_name(matrix):
    for name, known in ORIENTATIONS.items():
        if known == matrix:
            return name
    fail(f"no DEF orientation for {matrix}")


def apply(matrix, x, y):
    return (matrix[0][0] * x + matrix[0][1] * y, matrix[1][0] * x + matrix[1][1] * y)


def box(matrix, offset, width, height):
    corners = [apply(matrix, x, y) for x in (0, width) for y in (0, height)]
    return (min(c[0] for c in corners) + offset[0], min(c[1] for c in corners) + offset[1],
            max(c[0] for c in corners) + offset[0], max(c[1] for c in corners) + offset[1])


# A placed master: point (x, y) of the master goes to matrix * (x, y) + offset,
# where the offset puts the lower-left corner of the turned box on the origin.
def placement(origin, orientation, width, height):
    if orientation not in ORIENTATIONS:
        fail(f"unknown DEF orientation {orientation}")
    matrix = ORIENTATIONS[orientation]
    turned = box(matrix, (0, 0), width, height)
    return matrix, (origin[0] - turned[0], origin[1] - turned[1])


# LEF AND DEF
def read_lef(paths):
    blocks = {}
    name = None
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                blocks[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                blocks[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"]:
                blocks[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    blocks = {name: block for name, block in blocks.items() if block["class"] == "BLOCK"}
    if not blocks:
        fail(f"no BLOCK macro in {' '.join(map(str, paths))}")
    for name, block in blocks.items():
        if not block["size"]:
            fail(f"macro {name} has no SIZE")
    return blocks


def read_def(path):
    design = None
    scale = None
    die = None
    components = {}
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    # Only the header and the components are read, so the nets of a large
    # layout are never scanned.
    with handle:
        entry = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(points) != 2:
                    fail(f"{path}: the die is not a rectangle: {line.strip()}")
                die = [tuple(int(value) for value in point) for point in points]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    fields = entry.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                    if fields[0] != "-" or len(fields) < 3:
                        fail(f"{path}: unparsed component: {entry.strip()}")
                    origin = (int(place.group(1)), int(place.group(2))) if place else None
                    orientation = place.group(3) if place else None
                    components[fields[1].replace("\\", "")] = (fields[2], origin, orientation)
                    entry = ""
        else:
            fail(f"{path} has no complete COMPONENTS section")
    if not (design and scale and die):
        fail(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
    return design, scale, die, components


# BANKS
def banks(walker, blocks):
    found = []
    for name, (master, origin, orientation) in walker["components"].items():
        if master not in blocks:
            continue
        match = BANK.match(name)
        if not match:
            fail(f"SRAM {name} is not named as a bank of a memory (u_UNIT.u_MEMORY_bank_dD_wW.u_macro)")
        if origin is None:
            fail(f"SRAM {name} is not placed")
        geometry = GEOMETRY.search(master)
        if not geometry:
            fail(f"cannot read words by bits from the master name {master}")
        found.append({
            "name": name, "master": master, "memory": match.group(2),
            "deep": int(match.group(3)), "wide": int(match.group(4)),
            "words": int(geometry.group(1)), "bits": int(geometry.group(2)),
            "origin": origin, "orientation": orientation,
        })
    for memory, (words, bits) in MEMORY_SIZES.items():
        members = [bank for bank in found if bank["memory"] == memory]
        if not members:
            fail(f"the walker has no bank of the {memory} memory")
        deep = 1 + max(bank["deep"] for bank in members)
        wide = 1 + max(bank["wide"] for bank in members)
        grid = sorted((bank["deep"], bank["wide"]) for bank in members)
        if grid != [(d, w) for d in range(deep) for w in range(wide)]:
            fail(f"the {memory} banks {grid} are not a full {deep} by {wide} array")
        if {(bank["words"], bank["bits"]) for bank in members} != {(words // deep, bits // wide)}:
            fail(f"the {memory} banks do not make {words} words of {bits} bits")
    return found


def contents(bank):
    first = bank["deep"] * bank["words"]
    low = bank["wide"] * bank["bits"]
    high = low + bank["bits"] - 1
    if bank["memory"] == "node":
        return f"nodes {first} to {first + bank['words'] - 1}, bits {high}:{low}"
    rules = range(low // RULE_BITS, (high + 1) // RULE_BITS)
    return (f"rows {first} to {first + bank['words'] - 1}, bits {high}:{low} "
            f"(rules {' and '.join(str(rule) for rule in rules)})")


def microns(point, scale):
    return f"{point[0] / scale:.3f}, {point[1] / scale:.3f}"


# DOCUMENT
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def spelled(number):
    return NUMBERS.get(number, str(number))


def arrangement(found, memory):
    members = [bank for bank in found if bank["memory"] == memory]
    deep = 1 + max(bank["deep"] for bank in members)
    wide = 1 + max(bank["wide"] for bank in members)
    low = members[0]["words"].bit_length() - 1
    high = low + (deep - 1).bit_length() - 1
    select = f"bit {low}" if high == low else f"bits {high}:{low}"
    return (f"{spelled(len(members))} ``{members[0]['master']}`` macros, "
            f"{spelled(deep)} deep by {spelled(wide)} wide"), select


def document(walker, blocks, found, copies):
    scale = walker["scale"]
    node, node_select = arrangement(found, "node")
    rule, rule_select = arrangement(found, "rule")
    title = "Sukhona-FC macro map"
    lines = [title, "=" * len(title), "",
             "This file is generated from the final layouts of both levels by ``scripts/macro_map.py``.", ""]
    paragraph = (
        f"Each walker holds a full copy of the tree in {spelled(len(found))} SRAMs, so the block holds "
        f"{len(copies) * len(found)}. The node memory is {node}, and node address {node_select} picks the "
        f"deep bank. The rule memory is {rule}, and rule row {rule_select} pick the deep bank. Only the "
        "addressed deep bank is enabled. Rules 0 and 1 of a row are held in the low wide bank and rules 2 "
        "and 3 in the high one. An origin is the lower-left corner of the placed macro in um, in the "
        "coordinates of the walker and of the top, and orientations are given as in DEF.")
    lines += textwrap.wrap(paragraph, 78) + [""]
    lines += table(["Walker", "Origin in the top", "Orientation"],
                   [[f"``{name}``", microns(origin, scale), orientation]
                    for name, origin, orientation in copies])

    rows = []
    for name, origin, orientation in copies:
        walker_matrix, walker_offset = placement(origin, orientation, *walker["size"])
        outline = box(walker_matrix, walker_offset, *walker["size"])
        for bank in found:
            width, height = (round(value * scale) for value in blocks[bank["master"]]["size"])
            bank_matrix, bank_offset = placement(bank["origin"], bank["orientation"], width, height)
            matrix = multiply(walker_matrix, bank_matrix)
            shifted = apply(walker_matrix, *bank_offset)
            offset = (shifted[0] + walker_offset[0], shifted[1] + walker_offset[1])
            placed = box(matrix, offset, width, height)
            if not (outline[0] <= placed[0] and outline[1] <= placed[1] and placed[2] <= outline[2]
                    and placed[3] <= outline[3]):
                fail(f"{name}/{bank['name']} at {placed} lies outside its walker at {outline}")
            rows.append([f"``{name}``", bank["memory"], str(bank["deep"]), str(bank["wide"]),
                         f"``{bank['master']}``", contents(bank),
                         microns(bank["origin"], scale), bank["orientation"],
                         microns(placed[:2], scale), orientation_name(matrix)])
    return lines + table(["Walker", "Memory", "Deep", "Wide", "Master", "Holds", "Origin in the walker",
                          "Orientation", "Origin in the top", "Orientation"], rows)


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM map of the block from the final layouts.")
    parser.add_argument("--walker", required=True, help="final DEF of the walker")
    parser.add_argument("--top", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the SRAM macros")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    blocks = read_lef(args.lef)
    walker_design, walker_scale, walker_die, walker_components = read_def(args.walker)
    top_design, top_scale, _, top_components = read_def(args.top)
    if walker_scale != top_scale:
        fail(f"the walker has {walker_scale} DEF units per um and the top {top_scale}")
    (x0, y0), (x1, y1) = walker_die
    if (x0, y0) != (0, 0):
        fail(f"the walker's die starts at ({x0}, {y0}), not at its origin")
    walker = {"scale": walker_scale, "size": (x1 - x0, y1 - y0), "components": walker_components}

    copies = sorted((name, origin, orientation)
                    for name, (master, origin, orientation) in top_components.items() if master == walker_design)
    if not copies:
        fail(f"the top {top_design} has no instance of {walker_design}")
    for name, origin, orientation in copies:
        if origin is None:
            fail(f"walker {name} is not placed")
    found = sorted(banks(walker, blocks), key=lambda bank: (list(MEMORY_SIZES).index(bank["memory"]),
                                                            bank["deep"], bank["wide"]))
    if len(copies) * len(found) != SRAMS:
        fail(f"{len(copies)} walkers of {len(found)} SRAMs give {len(copies) * len(found)} SRAMs, not {SRAMS}")

    text = "\n".join(document(walker, blocks, found, copies))
    Path(args.out).write_text(text)
    print(f"macro_map.py: {len(copies) * len(found)} SRAMs in {len(copies)} walkers written to {args.out}")


if __name__ == "__main__":
    main()
