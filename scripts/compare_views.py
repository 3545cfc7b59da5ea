#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

WORST = 5
CHECKS = (
    ("input", "max", "input setup"),
    ("input", "min", "input hold"),
    ("output", "max", "output setup"),
    ("output", "min", "output hold"),
)
FLOW_CORNERS = {"SS": "slow", "FF": "fast"}
DELAY = re.compile(r"^set_(input|output)_delay (\S+) (.*?)-reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports \{[^}]+\}\])$")


def fail(text):
    sys.exit(f"compare_views.py: {text}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text} is not a number")


# LIBERTY MODEL
def liberty_cell(text, path):
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    return cells[0]


def liberty_pins(text, path):
    pins = re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M)
    if not pins:
        fail(f"{path} has no pins")
    return pins


def group(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[start:at + 1]
    fail("unbalanced braces in the model")


def table_values(block, kind):
    match = re.search(kind + r'\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', block)
    if not match:
        return None
    return match.group(1), [float(value) for value in match.group(2).split(",")]


# Clock tree delay of the model's clock pin at a slew, for the rising edge
# that every register takes, in the model's time unit
def clock_tree(text, path, clock, slew):
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)' % re.escape(clock), text)
    if not start:
        fail(f"{path} has no pin {clock}")
    block = group(text, start.start())
    found = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        at = block.find("timing_type : " + kind)
        if at < 0:
            fail(f"{path}: pin {clock} has no {kind}")
        template, table = table_values(block[block.rfind("timing()", 0, at):], "cell_rise") or \
            fail(f"{path}: {kind} has no cell_rise table")
        index = re.search(r"lu_table_template\(%s\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)" % template, text)
        if not index:
            fail(f"{path}: no template {template}")
        found.append(interpolate([float(value) for value in index.group(1).split(",")], table, slew))
    return found


def interpolate(axis, table, at):
    if len(axis) != len(table):
        fail("a clock tree table does not match its template")
    for low in range(len(axis) - 1):
        if at <= axis[low + 1] or low == len(axis) - 2:
            share = (at - axis[low]) / (axis[low + 1] - axis[low])
            return table[low] + share * (table[low + 1] - table[low])


def time_unit(text, path):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        fail(f"{path} gives no time unit")
    return 1e-3 if match.group(1) == "ps" else 1.0


# SIGN-OFF CONSTRAINTS
# Statements of the written SDC, with continued lines joined.
def statements(text):
    joined = []
    for line in text.replace("\\\n", " ").splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if line and not line.startswith("#"):
            joined.append(line)
    return joined


def references(path):
    found = {}
    for line in read(path).splitlines():
        words = line.split("\t")
        if len(words) != 4 or words[0] != "reference":
            fail(f"{path}: unparsed line: {line}")
        found[words[1]] = (number(words[2], path), number(words[3], path))
    if not found:
        fail(f"{path} names no reference register")
    return found


# Sign-off's timer takes the reference register's late arrival on setup paths
# and its early one on hold paths, at inputs and outputs alike. The port
# delays become delays from the clock's source, which a session without that
# register can time.
def port_constraints(sdc_path, reference_path):
    arrivals = references(reference_path)
    kept = ["set_cmd_units -time ns -capacitance fF"]
    dropped = 0
    for line in statements(read(sdc_path)):
        delay = DELAY.match(line)
        if delay:
            direction, value, options, pin, ports = delay.groups()
            if pin not in arrivals:
                fail(f"{sdc_path}: no arrival for {pin}")
            late, early = arrivals[pin]
            shift = late if "-max" in options.split() else early
            value = number(value, sdc_path) + (shift if direction == "input" else -shift)
            kept.append(f"set_{direction}_delay {value:.6f} {options}{ports}")
        elif "-reference_pin" in line:
            fail(f"{sdc_path}: unparsed line: {line}")
        elif "get_pins" in line or "get_lib_cells" in line or line.startswith("current_design"):
            dropped += 1
        elif re.match(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|"
                      r"set_timing_derate|set_driving_cell|set_load|set_input_transition|"
                      r"set_max_transition|set_max_capacitance|set_max_fanout)\b", line):
            kept.append(line)
        else:
            fail(f"{sdc_path}: unparsed line: {line}")
    return kept, dropped


def prepare(args):
    text = read(args.liberty)
    cell = liberty_cell(text, args.liberty)
    buses = {}
    for name, direction in liberty_pins(text, args.liberty):
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        base = bit.group(1) if bit else name
        entry = buses.setdefault(base, [direction, -1])
        if bit:
            entry[1] = max(entry[1], int(bit.group(2)))
    declarations = [f"  {direction} {f'[{high}:0] ' if high >= 0 else ''}{name};"
                    for name, (direction, high) in buses.items()]
    connections = ",\n    ".join(f".{name}({name})" for name in buses)
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "wrapper.v").write_text(
        f"module {cell}_model ({', '.join(buses)});\n" + "\n".join(declarations) +
        f"\n  {cell} u_model (\n    {connections});\nendmodule\n")
    kept, dropped = port_constraints(args.sdc, args.references)
    (folder / "ports.sdc").write_text("\n".join(kept) + "\n")
    print(f"compare_views.py: {cell}_model with {len(buses)} ports, {len(kept) - 1} constraints "
          f"({dropped} on inner pins or cells left out)")


# SLACKS
def signoff_slacks(path):
    slacks = {}
    sinks = {}
    text = read(path)
    for line in text.splitlines():
        words = line.split("\t")
        if words[0] == "slack":
            if len(words) != 7:
                fail(f"{path}: unparsed line: {line}")
            side, role, at_port, value, end, start = words[1:]
            if at_port == "1":
                key = (end, side)
                register = start.rsplit("/", 1)[0]
            elif "/" not in start:
                key = (start, side)
                register = end.rsplit("/", 1)[0]
            else:
                continue
            if key not in slacks or number(value, path) < slacks[key][0]:
                slacks[key] = (number(value, path), register)
        elif words[0] == "sink":
            sinks[words[2].rsplit("/", 1)[0]] = number(words[3], path)
    if not slacks or not sinks:
        fail(f"{path} has no port slacks or no clock sinks")
    if not text.rstrip().endswith("end"):
        fail(f"{path} is cut short")
    return slacks, sinks


def session_slacks(path):
    found = {"slacks": {}, "directions": {}, "arrivals": {}, "clock": None}
    for line in read(path).splitlines():
        words = line.split("\t")
        if words[0] == "port" and len(words) == 5:
            found["directions"][words[1]] = words[2]
            for side, value in (("max", words[3]), ("min", words[4])):
                try:
                    found["slacks"][(words[1], side)] = float(value)
                except ValueError:
                    pass
        elif words[0] == "clock_arrival" and len(words) == 3:
            found["arrivals"][words[1].rsplit("/", 1)[0]] = number(words[2], path)
        elif words[0] == "clock_pin" and len(words) == 3:
            found["clock"] = (number(words[1], path), number(words[2], path))
        else:
            fail(f"{path}: unparsed line: {line}")
    if not found["directions"]:
        fail(f"{path} has no ports")
    return found


def ps(value, width=9):
    return f"{1000 * value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def spread(values):
    return f"{ps(statistics.mean(values))} ({len(values)} registers, {ps(min(values)).strip()} to {ps(max(values)).strip()})"


def table(args):
    folder = Path(args.signoff)
    report = json.loads(read(folder / "report.json"))
    tsv = folder / "timing" / args.mode / args.corner / "sta.tsv"
    signoff, sinks = signoff_slacks(tsv)
    same = session_slacks(args.signoff_wires)
    own = session_slacks(args.own_wires)
    model_session = session_slacks(args.model)
    same_wires, own_wires, model = same["slacks"], own["slacks"], model_session["slacks"]
    directions, clock = model_session["directions"], model_session["clock"]
    if clock is None:
        fail(f"{args.model} has no clock pin line")
    lines = [
        f"{args.level}, {args.corner}, mode {args.mode}: Liberty model against sign-off",
        f"sign-off run {folder} ({report.get('verdict', 'no verdict')}), model {args.liberty}",
        "",
        "Slack in ps of the ports with the least sign-off slack. The layout, on sign-off's wires and on",
        "the extraction that the model was written from, and the model are timed in a session each,",
        "under sign-off's port constraints. Difference: model minus sign-off, positive where the",
        "model is optimistic.",
        "",
        f"{'check':<14}{'port':<18}{'sign-off':>9}{'same wires':>11}{'own wires':>10}{'model':>9}{'difference':>11}",
    ]
    summary = []
    registers = set()
    for direction, side, label in CHECKS:
        rows = []
        for (port, key_side), (value, register) in signoff.items():
            if key_side != side or directions.get(port) != direction:
                continue
            registers.add(register)
            if (port, side) in model:
                rows.append((value, port))
        if not rows:
            fail(f"no {label} paths in both {tsv} and {args.model}")
        rows.sort()
        for value, port in rows[:WORST]:
            key = (port, side)
            lines.append(f"{label:<14}{port:<18}{ps(value)}{ps(same_wires.get(key), 11)}{ps(own_wires.get(key), 10)}"
                         f"{ps(model[key])}{ps(model[key] - value, 11)}")
        to_signoff = [model[(port, side)] - value for value, port in rows]
        to_own = [model[(port, side)] - own_wires[(port, side)] for _, port in rows if (port, side) in own_wires]
        summary.append(f"{label:<14}{len(rows):>6}{ps(min(to_signoff))}{ps(statistics.mean(to_signoff))}"
                       f"{ps(max(to_signoff))}{ps(min(to_own), 11)}{ps(statistics.mean(to_own))}{ps(max(to_own))}")
    lines += [
        "",
        f"{'':<20}{'model minus sign-off':>27}{'model minus own wires':>29}",
        f"{'all ports':<14}{'ports':>6}{'min':>9}{'mean':>9}{'max':>9}{'min':>11}{'mean':>9}{'max':>9}",
    ] + summary

    text = read(args.liberty)
    unit = time_unit(text, args.liberty)
    arrival, slew = clock
    early, late = clock_tree(text, args.liberty, "clk", slew / unit)
    lines += ["", "Clock arrival in ps at the rising edge, from the clock port with its driver"]
    for label, arrivals in (("sign-off", sinks), ("same wires", same["arrivals"]), ("own wires", own["arrivals"])):
        at_ports = [arrivals[name] for name in registers if name in arrivals]
        if len(at_ports) != len(registers):
            fail(f"{label}: {len(registers) - len(at_ports)} port registers have no clock arrival")
        lines.append(f"{label + ', port registers':<40}{spread(at_ports)}")
    lines += [
        f"{'sign-off, every register':<40}{spread(list(sinks.values()))}",
        f"{'model, min and max clock tree path':<40}{ps(arrival + early * unit)} and {ps(arrival + late * unit).strip()}",
    ]
    if args.insertion:
        flow = json.loads(read(args.insertion))
        corner = FLOW_CORNERS.get(args.corner)
        value = f"{flow[corner]:9.1f}" if corner in flow else f"{'-':>9} (not measured at this corner)"
        lines.append(f"{'layout flow, port registers':<40}{value}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="a netlist and port constraints for timing the model alone")
    first.add_argument("--liberty", required=True)
    first.add_argument("--sdc", required=True, help="the constraints that sign-off wrote for the mode and corner")
    first.add_argument("--references", required=True, help="arrivals at the reference registers")
    first.add_argument("--folder", required=True)
    second = commands.add_parser("table", help="the model's port slacks against sign-off's")
    second.add_argument("--level", required=True)
    second.add_argument("--corner", required=True)
    second.add_argument("--mode", default="func")
    second.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    second.add_argument("--liberty", required=True)
    second.add_argument("--signoff-wires", required=True, help="port slacks of the layout on sign-off's wires")
    second.add_argument("--own-wires", required=True, help="port slacks of the layout on the model's wires")
    second.add_argument("--model", required=True, help="port slacks of the model")
    second.add_argument("--insertion", help="the layout flow's clock insertion at the port registers")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else table(args)


if __name__ == "__main__":
    main()
