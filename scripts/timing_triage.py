#!/usr/bin/env python3
import argparse
import json
import math
import re
import signal
import sys
from collections import defaultdict
from dataclasses import dataclass
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
PLAUSIBLE_PERIOD_NS = (0.02, 200.0)
SCALE_TO_PS = {"ps": 1.0, "ns": 1000.0}
SIDES = {"max": "setup", "min": "hold"}
CORNER_ORDER = {"SS": 0, "TT": 1, "FF": 2}
FIGURE_TOLERANCE_NS = 1e-6


def fail(text):
    sys.exit(f"timing_triage.py: {text}")


# PATH CLASSES
@dataclass
class TimingPath:
    slack_ps: float
    start: tuple         # point and its group
    start_is_port: bool
    end: tuple
    end_is_port: bool


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


# A point is a port, a macro of its unit or walker copy, or a register of its
# unit. Flat netlists separate the walker copy by a slash, and synthesis joins
# the unit to the cell name with a dot.
def group(instance, is_port, masters, level):
    if is_port:
        return f"port {bus(instance)}"
    parts = instance.split("/")
    leaf = parts[-1]
    master = masters.get(instance)
    if master and not STANDARD_CELL.search(master):
        return f"{master} {'/'.join(parts[:-1] + [leaf.split('.')[0]])}"
    if "." in leaf:
        return f"reg {'/'.join(parts[:-1] + [leaf.split('.')[0]])}"
    return f"reg {'/'.join(parts[:-1]) or level}"


# SIGN-OFF RUN FOLDERS
def read_facts(path):
    slacks = []
    worst = {}
    ports = set()
    macros = set()
    masters = {}
    complete = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "slack":
                side, role, is_port, value, end, start = fields[1:]
                if side not in SIDES or is_port not in ("0", "1"):
                    raise ValueError
                if not math.isfinite(float(value)):
                    raise ValueError
                slacks.append((side, role, is_port == "1", float(value) * 1000.0, end, start))
            elif kind == "worst":
                side, value = fields[1:]
                worst[side] = float(value) * 1000.0
            elif kind == "port":
                ports.add(fields[1])
            elif kind == "macro_pin":
                macros.add(fields[1].rsplit("/", 1)[0])
            elif kind == "cell":
                for instance in fields[3:]:
                    masters[instance] = fields[1]
            elif kind == "end":
                complete = True
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed {kind} line: {line}")
    if not complete:
        fail(f"{path} has no end line, so the timing run did not finish")
    for side in SIDES:
        if side not in worst:
            fail(f"{path} has no worst {side} slack")
        if not any(slack[0] == side for slack in slacks):
            fail(f"{path} has no {side} slack lines")
    for instance in macros:
        if instance not in masters:
            fail(f"{path}: macro {instance} has no cell line")
    return slacks, worst, ports, masters


def instance_of(pin, ports):
    return pin if pin in ports else pin.rsplit("/", 1)[0]


def read_signoff(folder, modes, corners):
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder / 'report.json'}: {error}")
    level = report.get("top") or fail(f"{folder / 'report.json'} names no top")
    figures = report.get("figures", {})
    facts = sorted((folder / "timing").glob("*/*/sta.tsv"),
                   key=lambda path: (path.parent.parent.name, CORNER_ORDER.get(path.parent.name, 9), path.parent.name))
    if not facts:
        fail(f"{folder / 'timing'} holds no sta.tsv of any mode and corner")
    tables = []
    for path in facts:
        mode, corner = path.parent.parent.name, path.parent.name
        if (modes and mode not in modes) or (corners and corner not in corners):
            continue
        slacks, worst, ports, masters = read_facts(path)
        for side, check in SIDES.items():
            paths = []
            for slack_side, role, end_is_port, slack_ps, end, start in slacks:
                if slack_side != side:
                    continue
                start_is_port = start in ports
                paths.append(TimingPath(slack_ps,
                                        (start, group(instance_of(start, ports), start_is_port, masters, level)),
                                        start_is_port,
                                        (end, group(instance_of(end, ports), end_is_port, masters, level)),
                                        end_is_port))
            lowest = min(entry.slack_ps for entry in paths)
            if abs(lowest - worst[side]) > FIGURE_TOLERANCE_NS * 1000.0:
                fail(f"{path}: the worst {side} slack line gives {worst[side]:.3f} ps, the endpoints {lowest:.3f} ps")
            name = f"{check}_slack_{mode}_{corner}_ns"
            if not isinstance(figures.get(name), (int, float)):
                fail(f"{folder / 'report.json'} has no figure {name}")
            if abs(figures[name] * 1000.0 - lowest) > FIGURE_TOLERANCE_NS * 1000.0:
                fail(f"{path}: worst {check} slack {lowest:.3f} ps, the report's {name} {figures[name] * 1000.0:.3f} ps")
            title = f"{level} ({folder}, {report.get('verdict', 'no verdict')}) {mode} {corner} {check}"
            tables.append((title, paths))
    if not tables:
        fail(f"{folder / 'timing'} has no timing of the modes and corners asked for")
    return tables


# PATH REPORTS OF THE FLOW
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
CONTINUED = re.compile(r"^\s+\((.*)\)$")
PATH_GROUP = re.compile(r"^Path Group: \S+$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)$")
COLUMNS = re.compile(r"^(?:(?:Fanout|Cap|Slew)\s+)*Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)$")
ROW = re.compile(r"^\s*(?:-?\d+(?:\.\d+)?\s+)+(?:[v^]\s+)?(.*)$")
CLOCK_EDGE = re.compile(r"^\s*(?:-?\d+(?:\.\d+)?\s+)*(-?\d+(?:\.\d+)?)\s+clock \S+ \((?:rise|fall) edge\)$")
PIN_MASTER = re.compile(r"^(\S+) \((\S+)\)$")


def read_report(path, unit):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    blocks = []
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            blocks.append([])
        if not blocks:
            if line.strip() == "No paths found.":
                fail(f"{path} holds no path")
            if line.strip():
                fail(f"{path}:{number}: unparsed line ahead of the first path: {line}")
            continue
        blocks[-1].append((number, line))
    if not blocks:
        fail(f"{path} holds no path")

    paths = []
    scale = SCALE_TO_PS[unit]
    for block in blocks:
        found = {"edges": [], "masters": {}}
        awaiting = None
        for number, line in block:
            header = HEADER.match(line)
            if header:
                awaiting = header.group(1)
                found[awaiting] = header.group(2)
                if header.group(3) is not None:
                    found[awaiting + " kind"] = header.group(3)
                    awaiting = None
                continue
            continued = CONTINUED.match(line)
            if continued and awaiting:
                found[awaiting + " kind"] = continued.group(1)
                awaiting = None
                continue
            awaiting = None
            side = PATH_TYPE.match(line)
            slack = SLACK.match(line)
            edge = CLOCK_EDGE.match(line)
            row = ROW.match(line)
            if side:
                found["side"] = side.group(1)
            elif slack:
                found["slack"] = float(slack.group(1)) * scale
            elif edge:
                found["edges"].append(float(edge.group(1)) * scale)
            elif row:
                pin = PIN_MASTER.match(row.group(1))
                if pin and pin.group(2) not in ("in", "out"):
                    found["masters"][pin.group(1).rsplit("/", 1)[0]] = pin.group(2)
            elif not (not line.strip() or PATH_GROUP.match(line) or COLUMNS.match(line) or RULE.match(line)):
                fail(f"{path}:{number}: unparsed line: {line}")
        first = block[0][0]
        for key in ("Startpoint", "Startpoint kind", "Endpoint", "Endpoint kind", "side", "slack"):
            if key not in found:
                fail(f"{path}:{first}: the path has no {key.lower()}")
        # A wrong unit shows as a clock period far outside any real one.
        if found["side"] == "max":
            if len(found["edges"]) != 2:
                fail(f"{path}:{first}: the path has no launch and capture clock edge")
            period_ns = found["edges"][1] / 1000.0
            if not PLAUSIBLE_PERIOD_NS[0] <= period_ns <= PLAUSIBLE_PERIOD_NS[1]:
                fail(f"{path}:{first}: capture edge at {period_ns:g} ns, so the report is not in {unit} (--unit)")
        start_is_port = "port" in found["Startpoint kind"]
        end_is_port = "port" in found["Endpoint kind"]
        paths.append((found, start_is_port, end_is_port))
    return paths


def report_tables(path, unit, modes, corners):
    names = path.name[:-len(".rpt")].split(".")
    if len(names) == 1:
        mode, corner = path.parent.parent.name, path.parent.name
    elif len(names) == 2:
        mode, corner = names[0], "-"
    else:
        mode, corner = names[0], ".".join(names[1:-1])
    if (modes and mode not in modes) or (corners and corner not in corners):
        return []
    sides = defaultdict(list)
    for found, start_is_port, end_is_port in read_report(path, unit):
        start, end = found["Startpoint"], found["Endpoint"]
        masters = found["masters"]
        sides[found["side"]].append(TimingPath(found["slack"],
                                               (start, group(start, start_is_port, masters, "(top level)")),
                                               start_is_port,
                                               (end, group(end, end_is_port, masters, "(top level)")),
                                               end_is_port))
    return [(f"{path} {mode} {corner} {SIDES[side]}", sides[side]) for side in sorted(sides)]


def path_reports(folder):
    found = sorted(report for report in folder.glob("*.rpt") if re.search(r"(setup|hold)\.rpt$", report.name))
    if not found:
        fail(f"{folder} holds no setup or hold report")
    return found


# TABLES
def kind_of(entry):
    return "port" if entry.start_is_port or entry.end_is_port else "internal"


def print_table(title, paths, worst_paths, most_classes, kinds):
    paths = sorted((entry for entry in paths if kind_of(entry) in kinds), key=lambda entry: entry.slack_ps)
    if not paths:
        print(f"{title}: no {' or '.join(kinds)} path\n")
        return
    taken = paths[:worst_paths]
    classes = defaultdict(list)
    for entry in taken:
        classes[(entry.start[1], entry.end[1], kind_of(entry))].append(entry)
    rows = sorted(classes.items(), key=lambda item: item[1][0].slack_ps)
    print(f"{title}: {len(paths)} paths, worst {len(taken)} classed, worst slack {paths[0].slack_ps:+.1f} ps")
    header = ("start", "end", "kind", "paths", "worst ps", "worst path")
    lines = [(start, end, kind, str(len(members)), f"{members[0].slack_ps:+.1f}",
              f"{members[0].start[0]} -> {members[0].end[0]}")
             for (start, end, kind), members in rows[:most_classes]]
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(5)]
    for row in [header] + lines:
        print("  " + "  ".join(row[i].ljust(widths[i]) if i < 3 else row[i].rjust(widths[i]) for i in range(5))
              + "  " + row[5])
    if len(rows) > most_classes:
        print(f"  {len(rows) - most_classes} more classes, the best at "
              f"{rows[-1][1][0].slack_ps:+.1f} ps (--classes)")
    print()


def main():
    # Reports are often cut short with head, which is no error.
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description="Worst timing paths of a level, grouped by where they start and end.")
    parser.add_argument("inputs", nargs="+", type=Path,
                        help="sign-off run folders, folders of path reports, or path reports")
    parser.add_argument("--paths", type=int, default=200, help="worst paths classed in each table")
    parser.add_argument("--classes", type=int, default=10, help="classes printed in each table")
    parser.add_argument("--mode", action="append", default=[], help="only this mode, may be repeated")
    parser.add_argument("--corner", action="append", default=[], help="only this corner, may be repeated")
    parser.add_argument("--kind", choices=("port", "internal"), action="append", default=[],
                        help="only paths from or to a port, or only internal paths")
    parser.add_argument("--unit", choices=sorted(SCALE_TO_PS), default="ps", help="time unit of path reports")
    args = parser.parse_args()
    if args.paths < 1 or args.classes < 1:
        fail("--paths and --classes must be at least 1")

    tables = []
    for item in args.inputs:
        if (item / "report.json").exists() or (item / "timing").is_dir():
            tables += read_signoff(item, args.mode, args.corner)
        elif item.is_dir():
            for report in path_reports(item):
                tables += report_tables(report, args.unit, args.mode, args.corner)
        elif item.is_file():
            tables += report_tables(item, args.unit, args.mode, args.corner)
        else:
            fail(f"no file or folder {item}")
    if not tables:
        fail("no table left after the --mode and --corner filters")
    for title, paths in tables:
        if not paths:
            fail(f"{title}: no path")
        print_table(title, paths, args.paths, args.classes, args.kind or ["port", "internal"])


if __name__ == "__main__":
    main()
