#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from pathlib import Path
from collections import Counter, defaultdict

HALO = 2.0
BUCKET = 20.0
SHOWN = 20
SPARE = re.compile(r"^spare_c(\d+)_(.+)$")
NUMBERED = re.compile(r"^(.+)_([1-9]\d*)$")
REGIONS = {
    "walker": re.compile(r"^(band|west_strip|node_west|rule_channel_\d+|node_channel_\d+)$"),
    "top": re.compile(r"^(south|spine_row\d+)$"),
}
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+[^;]*)?;$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class CannotRun(Exception):
    pass


def open_input(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    return open(path)


# LEF
# Only the size and class of each macro and the size of each site are needed.
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        block = None
        inner = None
        skipping = False
        for line in open_input(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
            elif block is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif words[0] in ("MACRO", "SITE") and len(words) == 2:
                    block = words[1]
                    entry = {"class": "", "width": None, "height": None}
                    (masters if words[0] == "MACRO" else sites)[block] = entry
            elif inner:
                if words == ["END", inner] or (inner == "OBS" and words == ["END"]):
                    inner = None
            elif words[0] in ("PIN", "OBS"):
                inner = words[1] if words[0] == "PIN" else "OBS"
            elif words[0] == "CLASS" and not entry["class"]:
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CannotRun(f"{path}: unparsed SIZE of {block}: {line.strip()}")
                entry["width"], entry["height"] = float(words[1]), float(words[3])
            elif words == ["END", block]:
                block = None
        if block is not None:
            raise CannotRun(f"{path}: {block} has no END")
    for name, entry in list(masters.items()) + list(sites.items()):
        if entry["width"] is None:
            raise CannotRun(f"LEF {name} has no SIZE")
    return masters, sites


# DEF
# Reads up to the end of COMPONENTS and leaves the nets unread. Other
# sections are skipped whole, since some of them hold ROW statements.
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
           "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
           "GROUPS", "BEGINEXT"}


def statements(handle):
    section = None
    text = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        first = stripped.split(None, 1)[0].rstrip(";")
        if section:
            if stripped.startswith("ENDEXT" if section == "BEGINEXT" else f"END {section}"):
                section = None
            continue
        if not text and first in SKIPPED:
            section = first
            continue
        if not text and first == "END":
            yield stripped
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def read_def(path):
    layout = {"scale": None, "die": None, "rows": [], "components": {}}
    declared = None
    inside = False
    complete = False
    handle = open_input(path)
    for statement in statements(handle):
        if inside:
            if statement.startswith("END COMPONENTS"):
                complete = True
                break
            parts = statement.split(None, 3)
            if len(parts) < 3 or parts[0] != "-" or not statement.endswith(";"):
                raise CannotRun(f"{path}: unparsed component: {statement[:120]}")
            name = parts[1].replace("\\", "")
            place = PLACEMENT.search(statement)
            if not place and re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement):
                raise CannotRun(f"{path}: unparsed placement of {name}")
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            layout["components"][name] = (parts[2], location)
            continue
        words = statement.split()
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                raise CannotRun(f"{path}: unparsed UNITS: {statement}")
            layout["scale"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
            if len(points) < 2:
                raise CannotRun(f"{path}: unparsed DIEAREA: {statement}")
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            match = ROW.match(statement)
            if not match:
                raise CannotRun(f"{path}: unparsed ROW: {statement}")
            layout["rows"].append(match.groups())
        elif words[0] == "COMPONENTS":
            if len(words) < 2 or not words[1].isdigit():
                raise CannotRun(f"{path}: unparsed COMPONENTS header: {statement}")
            declared = int(words[1])
            inside = True
    handle.close()
    if not complete:
        raise CannotRun(f"{path}: no complete COMPONENTS section")
    if declared != len(layout["components"]):
        raise CannotRun(f"{path}: COMPONENTS declares {declared}, {len(layout['components'])} read")
    for key, what in (("scale", "UNITS"), ("die", "DIEAREA"), ("rows", "ROW")):
        if not layout[key]:
            raise CannotRun(f"{path}: no {what}")
    return layout


def box_of(location, master, scale):
    x, y, orientation = location
    width = round(master["width"] * scale)
    height = round(master["height"] * scale)
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


# CORE ROWS
# Row segments are merged by their y, and a cell must be covered over its
# whole width in every row that it spans.
def core_rows(layout, sites):
    scale = layout["scale"]
    segments = defaultdict(list)
    heights = {}
    for name, site, x, y, orientation, columns, lines, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise CannotRun(f"row {name}: site {site} is not in the LEFs")
        width = round(sites[site]["width"] * scale)
        height = round(sites[site]["height"] * scale)
        columns = int(columns or 1)
        step_x = int(step_x or width)
        for line in range(int(lines or 1)):
            bottom = int(y) + line * int(step_y or 0)
            segments[bottom].append((int(x), int(x) + (columns - 1) * step_x + width))
            heights[bottom] = height
    merged = {}
    for bottom, spans in segments.items():
        spans.sort()
        joined = [list(spans[0])]
        for left, right in spans[1:]:
            if left <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], right)
            else:
                joined.append([left, right])
        merged[bottom] = joined
    return merged, heights


def in_rows(box, rows, heights):
    x0, y0, x1, y1 = box
    level = y0
    while level < y1:
        if level not in rows or not any(left <= x0 and x1 <= right for left, right in rows[level]):
            return False
        level += heights[level]
    return level == y1


# NEAREST CLUSTER
class Buckets:
    def __init__(self, places, size):
        self.size = size
        self.cells = defaultdict(list)
        for name, (x, y) in places.items():
            self.cells[(math.floor(x / size), math.floor(y / size))].append((x, y, name))
        columns = [key[0] for key in self.cells]
        lines = [key[1] for key in self.cells]
        self.extent = (min(columns), min(lines), max(columns), max(lines))

    def nearest(self, x, y):
        column, line = math.floor(x / self.size), math.floor(y / self.size)
        reach = max(abs(column - self.extent[0]), abs(column - self.extent[2]),
                    abs(line - self.extent[1]), abs(line - self.extent[3]))
        best = (math.inf, None)
        for ring in range(reach + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(line - ring, line + ring + 1):
                    if max(abs(i - column), abs(j - line)) != ring:
                        continue
                    for px, py, name in self.cells.get((i, j), ()):
                        distance = math.hypot(px - x, py - y)
                        if distance < best[0]:
                            best = (distance, name)
            if best[0] <= ring * self.size:
                break
        return best


# INPUT TABLES
def read_table(path, columns):
    with open_input(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            raise CannotRun(f"{path}: header {reader.fieldnames}, expected {','.join(columns)}")
        rows = list(reader)
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return rows


def read_cluster(path):
    kinds = {}
    for number, row in enumerate(read_table(path, ["kind", "master", "count"]), 2):
        kind, master, count = row["kind"], row["master"], row["count"]
        if not re.match(r"^[a-z][a-z0-9_]*$", kind or "") or not master or not re.match(r"^[1-9]\d*$", count or ""):
            raise CannotRun(f"{path}:{number}: unparsed row {row}")
        if kind in kinds:
            raise CannotRun(f"{path}:{number}: kind {kind} given twice")
        kinds[kind] = (master, int(count))
    return kinds


def read_map(path, level):
    planned = {}
    for number, row in enumerate(read_table(path, ["cluster", "region", "x", "y"]), 2):
        cluster = re.match(r"^c?(\d+)$", row["cluster"] or "")
        try:
            x, y = float(row["x"]), float(row["y"])
        except (TypeError, ValueError):
            x = None
        if not cluster or x is None or not REGIONS[level].match(row["region"] or ""):
            raise CannotRun(f"{path}:{number}: unparsed row {row}")
        index = int(cluster.group(1))
        if index in planned:
            raise CannotRun(f"{path}:{number}: cluster {index} given twice")
        planned[index] = (row["region"], x, y)
    return planned


# SPARE NAMES
# Tie kinds carry no number, every other kind is numbered from 1.
def parse_spare(name, kinds):
    match = SPARE.match(name)
    if not match or f"{int(match.group(1)):02d}" != match.group(1):
        return None
    rest = match.group(2)
    if rest in kinds and rest.startswith("tie_"):
        return int(match.group(1)), rest, 1
    numbered = NUMBERED.match(rest)
    if numbered and numbered.group(1) in kinds and not numbered.group(1).startswith("tie_"):
        return int(match.group(1)), numbered.group(1), int(numbered.group(2))
    return None


def spare_name(cluster, kind, index):
    return f"spare_c{cluster:02d}_{kind}" + ("" if kind.startswith("tie_") else f"_{index}")


def report(failures, label, problems):
    for problem in problems[:SHOWN]:
        failures.append(f"{label}: {problem}")
    if len(problems) > SHOWN:
        failures.append(f"{label}: {len(problems) - SHOWN} more")


def check(args):
    masters, sites = read_lef(args.lef)
    kinds = read_cluster(args.cluster)
    planned = read_map(args.map, args.level)
    layout = read_def(args.def_file)
    scale = layout["scale"]
    failures = []

    unknown = sorted({master for master, _ in layout["components"].values() if master not in masters})
    if unknown:
        raise CannotRun(f"masters not in the LEFs: {' '.join(unknown[:10])}")

    # SPARES BY CLUSTER
    malformed = []
    clusters = defaultdict(dict)
    for name, (master, location) in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        parsed = parse_spare(name, kinds)
        if parsed is None:
            malformed.append(name)
            continue
        cluster, kind, index = parsed
        clusters[cluster][(kind, index)] = (name, master, location)
    if not clusters and not malformed:
        raise CannotRun(f"{args.def_file}: no spare cells")
    report(failures, "name not of the form spare_c<cc>_<kind>_<n>", sorted(malformed))

    short, surplus, wrong, unplaced = [], [], [], []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        for kind, (master, count) in kinds.items():
            missing = [spare_name(cluster, kind, index) for index in range(1, count + 1) if (kind, index) not in cells]
            if missing:
                short.append(f"cluster {cluster:02d} {kind} {count - len(missing)} of {count}, "
                             f"missing {' '.join(missing)}")
        for (kind, index), (name, master, location) in sorted(cells.items()):
            if index > kinds[kind][1]:
                surplus.append(name)
            if master != kinds[kind][0]:
                wrong.append(f"{name} is {master}, not {kinds[kind][0]}")
            if location is None:
                unplaced.append(name)
    report(failures, "cluster short", short)
    report(failures, "beyond the cluster's count", surplus)
    report(failures, "wrong master", wrong)
    report(failures, "not placed", unplaced)
    for label, extra in (("clusters not in the map", set(clusters) - set(planned)),
                         ("clusters of the map not in the layout", set(planned) - set(clusters))):
        if extra:
            failures.append(f"{label}: " + " ".join(f"{c:02d}" for c in sorted(extra)))

    # CLUSTER PLACES
    places = {}
    spread = (0.0, None)
    for cluster, cells in clusters.items():
        centres = []
        for name, master, location in cells.values():
            if location:
                x0, y0, x1, y1 = box_of(location, masters[master], scale)
                centres.append(((x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale))
        if centres:
            x = sum(centre[0] for centre in centres) / len(centres)
            y = sum(centre[1] for centre in centres) / len(centres)
            places[cluster] = (x, y)
            spread = max(spread, (max(math.hypot(cx - x, cy - y) for cx, cy in centres), cluster))
    if not places:
        raise CannotRun("no spare cell is placed")

    # STANDARD-CELL AREA
    rows, heights = core_rows(layout, sites)
    halo = round(HALO * scale)
    macros = []
    walkers = []
    for name, (master, location) in layout["components"].items():
        if location and masters[master]["class"].startswith("BLOCK"):
            x0, y0, x1, y1 = box_of(location, masters[master], scale)
            macros.append((name, x0 - halo, y0 - halo, x1 + halo, y1 + halo))
            if master == "walker":
                walkers.append((x0, y0, x1, y1))

    spine = None
    if args.level == "top":
        middle = (layout["die"][0] + layout["die"][2]) / 2
        west = [w for w in walkers if (w[0] + w[2]) / 2 < middle]
        east = [w for w in walkers if (w[0] + w[2]) / 2 >= middle]
        if not west or not east:
            raise CannotRun("the top needs walkers in a west and an east column")
        spine = (max(w[2] for w in west), min(w[0] for w in east))
        field = (min(w[0] for w in walkers), min(w[1] for w in walkers),
                 max(w[2] for w in walkers), max(w[3] for w in walkers))
        if spine[0] >= spine[1]:
            raise CannotRun("the walker columns leave no spine")

    outside, covered, channel = [], [], []
    for cluster in sorted(clusters):
        found = defaultdict(list)
        for name, master, location in sorted(clusters[cluster].values()):
            if not location:
                continue
            box = box_of(location, masters[master], scale)
            if not in_rows(box, rows, heights):
                found["rows"].append(name)
            for macro, x0, y0, x1, y1 in macros:
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    found["macros"].append(f"{name} on {macro}")
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if spine and field[0] < x < field[2] and field[1] < y < field[3] and not spine[0] < x < spine[1]:
                found["channel"].append(name)
        where = f"cluster {cluster:02d} at ({places[cluster][0]:.3f}, {places[cluster][1]:.3f})"
        size = len(clusters[cluster])
        for key, problems in (("rows", outside), ("macros", covered), ("channel", channel)):
            if found[key]:
                problems.append(f"{where}, {len(found[key])} of {size} cells, first {found[key][0]}")
    report(failures, "outside the core rows", outside)
    report(failures, f"within {HALO:g} um of a macro", covered)
    report(failures, "in a channel between walkers", channel)

    # REACH
    # Cells of class CORE are measured, flops and clock buffers included.
    # Fill, decap, well taps and tie cells are left out, because a metal-only
    # change never rewires them.
    buckets = Buckets(places, BUCKET)
    farthest = (-1.0, None, None, None)
    measured = 0
    for name, (master, location) in layout["components"].items():
        if masters[master]["class"] != "CORE" or name.startswith("spare_"):
            continue
        if not location:
            raise CannotRun(f"standard cell {name} is not placed")
        x0, y0, x1, y1 = box_of(location, masters[master], scale)
        x, y = (x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale
        distance, cluster = buckets.nearest(x, y)
        measured += 1
        if distance > farthest[0]:
            farthest = (distance, name, (x, y), cluster)
    if not measured:
        raise CannotRun(f"{args.def_file}: no standard cells")
    if args.max_distance is not None and farthest[0] > args.max_distance:
        failures.append(f"largest distance {farthest[0]:.2f} um over {args.max_distance:g} um, "
                        f"{farthest[1]} to cluster {farthest[3]:02d}")

    # USED SPARES
    # A metal-only change names the spares that it wired in. Each must stand
    # in the layout as a spare of the kind that the change asked for, and
    # no spare may serve twice.
    used = []
    if args.used:
        try:
            gates = json.loads(Path(args.used).read_text())["gates"]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"cannot read the used spares from {args.used}: {error}")
        names = {name: (cluster, kind) for cluster, cells in clusters.items()
                 for (kind, _), (name, _, _) in cells.items()}
        problems = []
        for gate in gates:
            if gate["spare"] not in names:
                problems.append(f"{gate['spare']} is not a spare of the layout")
            elif names[gate["spare"]][1] != gate["kind"]:
                problems.append(f"{gate['spare']} is no {gate['kind']}")
            used.append(gate["spare"])
        twice = sorted(name for name, count in Counter(used).items() if count > 1)
        problems += [f"{name} is used twice" for name in twice]
        if not used:
            raise CannotRun(f"{args.used} names no used spare")
        report(failures, "used spare", problems)

    # SUMMARY
    die = [value / scale for value in layout["die"]]
    spares = sum(len(cells) for cells in clusters.values())
    by_kind = Counter(kind for cells in clusters.values() for kind, _ in cells)
    by_region = Counter(planned[c][0] for c in clusters if c in planned)
    print(f"level {args.level}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{len(layout['components'])} components, {len(macros)} macros")
    print(f"spares: {len(clusters)} clusters, {spares} cells")
    print("cells by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in kinds))
    print("clusters by region: " + ", ".join(f"{region} {count}" for region, count in sorted(by_region.items())))
    if spine:
        print(f"spine: x {spine[0] / scale:.3f} to {spine[1] / scale:.3f} um")
    offsets = [(math.hypot(places[c][0] - planned[c][1], places[c][1] - planned[c][2]), c)
               for c in places if c in planned]
    if offsets:
        offset, cluster = max(offsets)
        print(f"largest offset from the planned place: {offset:.2f} um (cluster {cluster:02d})")
    print(f"largest spread of a cluster: {spread[0]:.2f} um (cluster {spread[1]:02d})")
    if used:
        by_used = Counter(parse_spare(name, kinds)[1] for name in used if parse_spare(name, kinds))
        print(f"used spares: {len(used)} of {spares} cells, in {len({name.split('_')[1] for name in used})} "
              f"clusters: " + ", ".join(f"{kind} {by_used[kind]}" for kind in kinds if by_used[kind]))
    x, y = farthest[2]
    bar = f", limit {args.max_distance:g} um" if args.max_distance is not None else ", no limit"
    print(f"largest distance to a cluster: {farthest[0]:.2f} um{bar}, {farthest[1]} at ({x:.3f}, {y:.3f}) "
          f"to cluster {farthest[3]:02d} at ({places[farthest[3]][0]:.3f}, {places[farthest[3]][1]:.3f}), "
          f"{measured} standard cells")
    for failure in failures:
        print(f"spare check: FAIL {failure}")
    if failures:
        return 1
    print("spare check: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("walker", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--max-distance", type=float)
    parser.add_argument("--used", help="the change's mapping, whose gates name the spares that it uses")
    args = parser.parse_args()
    try:
        return check(args)
    except CannotRun as problem:
        print(f"spare check: FAIL cannot run: {problem}")
        return 2
    except (OSError, ValueError, UnicodeDecodeError) as problem:
        print(f"spare check: FAIL cannot run: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
