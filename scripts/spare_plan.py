#!/usr/bin/env python3
import argparse
import json
import math
import sys

HALO = 2.0
CHANNEL_WIDEST = 25.0
GRID = 2.0
REACH = 15.0
CHANNEL_REACH = 20.0
RULE_MASTER = "fakeram7_64x256"
NODE_MASTER = "fakeram_256x64"


def fail(message):
    sys.exit(f"spare_plan.py: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return sizes


def read_floorplan(path, sizes):
    units = None
    die = None
    blocks = []
    regions = {}
    section = None
    for line in open(path):
        words = line.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) / units for value in words[1:5]]
        elif words[0] in ("COMPONENTS", "REGIONS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "REGIONS" and words[0] == "-":
            regions[words[1]] = [float(value) / units for value in words[2:6]]
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes and "FIXED" in words:
            at = words.index("FIXED")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            width, height = sizes[words[2]]
            if words[at + 3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append({"name": words[1], "master": words[2], "box": (x, y, x + width, y + height)})
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not blocks:
        fail(f"{path} holds no fixed macro")
    return die, blocks, regions


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Channels are the gaps between two macros side by side. Gaps of one column
# that meet across a stack gap are merged.
def channels(blocks):
    found = []
    for west in blocks:
        for east in blocks:
            gap = east["box"][0] - west["box"][2]
            low = max(west["box"][1], east["box"][1])
            high = min(west["box"][3], east["box"][3])
            if 0 < gap <= CHANNEL_WIDEST and high - low > gap:
                kind = "rule" if west["master"] == east["master"] == RULE_MASTER else "node"
                found.append([west["box"][2] + HALO, low, east["box"][0] - HALO, high, kind])
    found.sort(key=lambda entry: (entry[0], entry[1]))
    merged = []
    for entry in found:
        last = merged[-1] if merged else None
        if last and abs(last[0] - entry[0]) < 0.01 and abs(last[2] - entry[2]) < 0.01 and entry[1] - last[3] < 2 * HALO + 1:
            last[3] = max(last[3], entry[3])
        else:
            merged.append(entry)
    return merged


def walker_plan(die, blocks):
    keepouts = [grown(block["box"], HALO) for block in blocks]
    gaps = channels(blocks)
    points = []
    y = die[1] + GRID / 2
    while y < die[3]:
        x = die[0] + GRID / 2
        while x < die[2]:
            if not any(inside((x, y), box) for box in keepouts):
                in_channel = any(inside((x, y), gap) for gap in gaps)
                points.append((x, y, in_channel))
            x += GRID
        y += GRID

    # CHANNEL CLUSTERS
    # A rule channel gets three on its centre line, a third of its length
    # apart. Against one halo edge, the far edge's cells at the closed end would
    # lie 20 um away. A node channel gets one a third of the way up from the
    # die edge, so that its upper part is reached from the band.
    clusters = []
    counts = {"rule": 0, "node": 0}
    for x0, y0, x1, y1, kind in gaps:
        centre = (x0 + x1) / 2
        name = f"{kind}_channel_{counts[kind]}"
        counts[kind] += 1
        if kind == "rule":
            for step in (1, 3, 5):
                clusters.append((name, centre, y0 + (y1 - y0) * step / 6))
        else:
            clusters.append((name, centre, y0 + (y1 - y0) / 3))

    def reached(point, reach):
        return any(math.hypot(point[0] - x, point[1] - y) <= reach for _, x, y in clusters)

    # OPEN AREA
    # A hexagonal lattice whose cells have a radius of the reach, over the die.
    # A lattice point off the open area moves to the nearest open point, and a
    # point that reaches nothing that the others miss is dropped.
    open_points = [point[:2] for point in points if not reached(point, CHANNEL_REACH if point[2] else REACH)]
    clear = [grown(box, HALO) for box in keepouts]
    candidates = [point[:2] for point in points if not point[2] and not any(inside(point, box) for box in clear)]
    pitch = REACH * math.sqrt(3)
    lattice = []
    row = 0
    y = die[1] + REACH / 2
    while y < die[3] + REACH / 2:
        x = die[0] + (pitch / 2 if row % 2 else 0.0) + pitch / 4
        while x < die[2] + pitch / 2:
            place = candidates[nearest((x, y), candidates)]
            if place not in lattice:
                lattice.append(place)
            x += pitch
        y += 1.5 * REACH
        row += 1
    reach_of = [{index for index, (px, py) in enumerate(open_points) if math.hypot(px - x, py - y) <= REACH}
                for x, y in lattice]
    kept = list(range(len(lattice)))
    for index in reversed(range(len(lattice))):
        others = set().union(*(reach_of[other] for other in kept if other != index))
        if reach_of[index] <= others:
            kept.remove(index)
    # Points that the moved lattice misses get clusters of their own, each
    # where it reaches the most of them.
    missed = set(range(len(open_points))) - set().union(*(reach_of[index] for index in kept))
    while missed:
        best = max(candidates, key=lambda place: sum(
            1 for index in missed
            if math.hypot(open_points[index][0] - place[0], open_points[index][1] - place[1]) <= REACH))
        lattice.append(best)
        reach_of.append({index for index, (px, py) in enumerate(open_points)
                         if math.hypot(px - best[0], py - best[1]) <= REACH})
        kept.append(len(lattice) - 1)
        missed -= reach_of[-1]
    for index in list(kept):
        others = set().union(*(reach_of[other] for other in kept if other != index))
        if reach_of[index] <= others:
            kept.remove(index)
    places = [lattice[index] for index in kept]
    for x, y in places:
        clusters.append((walker_region(x, y, blocks), x, y))
    far = worst(open_points, [(x, y) for _, x, y in clusters])
    print(f"spare_plan.py: largest distance from the open area to a cluster {far:.1f} um")
    return clusters


def nearest(point, places):
    return min(range(len(places)), key=lambda index: math.hypot(point[0] - places[index][0], point[1] - places[index][1]))


def worst(points, places):
    return max(min(math.hypot(px - x, py - y) for x, y in places) for px, py in points)


def walker_region(x, y, blocks):
    rules = [block["box"] for block in blocks if block["master"] == RULE_MASTER]
    nodes = [block["box"] for block in blocks if block["master"] == NODE_MASTER]
    if y >= min(box[1] for box in rules) - HALO:
        return "west_strip"
    if y <= max(box[3] for box in nodes) + HALO:
        return "node_west"
    return "band"


def top_plan(die, blocks, regions, south_clusters):
    if "south_logic" not in regions or "spine_stage" not in regions:
        fail("the top floorplan has no south_logic and spine_stage regions")
    clusters = []

    # SOUTH REGION
    # Three columns across the spine, in rows spread over the region's height.
    x0, y0, x1, y1 = regions["south_logic"]
    columns = 3
    rows = math.ceil(south_clusters / columns)
    for index in range(south_clusters):
        row, column = divmod(index, columns)
        clusters.append(("south", x0 + (x1 - x0) * (2 * column + 1) / (2 * columns),
                         y0 + (y1 - y0) * (2 * row + 1) / (2 * rows)))

    # SPINE
    # Two clusters beside each walker row, on the spine's centre line, in the
    # part of the row's height that the south region leaves.
    spine_x = (x0 + x1) / 2
    bases = sorted({block["box"][1] for block in blocks})
    height = max(block["box"][3] - block["box"][1] for block in blocks)
    for row, base in enumerate(bases, start=1):
        low = max(base, y1 + HALO)
        high = base + height
        for step in (1, 2):
            clusters.append((f"spine_row{row}", spine_x, low + (high - low) * step / 3))
    return clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("walker", "top"), required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--demand")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks, regions = read_floorplan(args.floorplan, read_sizes(args.lef))
    if args.level == "walker":
        clusters = walker_plan(die, blocks)
    else:
        if not args.demand:
            fail("the top needs --demand")
        clusters = top_plan(die, blocks, regions, int(json.load(open(args.demand))["south_clusters"]))

    with open(args.out, "w") as out:
        out.write("cluster,region,x,y\n")
        for number, (region, x, y) in enumerate(clusters):
            out.write(f"{number:02d},{region},{x:.3f},{y:.3f}\n")
    regions_count = {}
    for region, _, _ in clusters:
        regions_count[region] = regions_count.get(region, 0) + 1
    print(f"spare_plan.py: {len(clusters)} clusters, " +
          ", ".join(f"{name} {count}" for name, count in sorted(regions_count.items())))


if __name__ == "__main__":
    main()
