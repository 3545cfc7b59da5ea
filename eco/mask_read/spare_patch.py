#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import netlist_patch as base  # noqa: E402

DECODER = "u_config_decoder."
QUEUE = DECODER + "u_response_queue."
TX = "u_result_merge.u_tx_buffer."
ENTRIES = 4
DERATE = 1.05
WIRE_FF_PER_UM = 0.2
INPUT_SLEW_PS = 30.0


class SpareError(Exception):
    pass


def fail(text):
    raise SpareError(text)


# NETLIST QUERIES
class View:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers, self.loads = base.connectivity(netlist, cells)

    def instance(self, name):
        if name not in self.netlist.instances:
            fail(f"the base netlist has no instance {name}")
        return self.netlist.instances[name]

    def pin(self, name, pin):
        net = self.instance(name).pins.get(pin)
        if net is None:
            fail(f"{name}/{pin} is unconnected")
        return net

    def driver(self, net):
        source = self.drivers.get(net)
        if source is None or source[0] == "port":
            fail(f"net {net} has no cell driving it")
        return self.netlist.instances[source[0]]

    def family(self, instance):
        match = re.match(r"^([A-Z0-9]+?)x", instance.master)
        return match.group(1) if match else instance.master

    def value(self, instance, pins):
        cell = self.cells[instance.master]
        inputs = [pins[pin] for pin in cell.inputs]
        output = cell.outputs[0]
        return base.evaluator(cell, output, 1)(inputs)


# HEAD CONFIGURATION TAG
# The tag compare has no name in the netlist, so its net is found by
# simulation: the sixteen tag bits of the head run through every value in
# one half of the patterns and are all ones in the other, while every other
# state is random.
class TagStimulus(base.Stimulus):
    def __init__(self, seed, registers):
        self.half = 1 << 16
        super().__init__(seed, 2 * self.half, {"scan_en": 0})
        self.registers = {f"state:{name}": bit for bit, name in enumerate(registers)}

    def value(self, name):
        if name not in self.registers:
            return super().value(name)
        bit = self.registers[name]
        block = ((1 << (1 << bit)) - 1) << (1 << bit)
        word = 0
        for start in range(0, self.half, 2 << bit):
            word |= block << start
        return word | (((1 << self.half) - 1) << self.half)


def find_tag(view, seed):
    registers = [f"{DECODER}u_rx_buffer.out_data[{bit}]$_DFFE_PP_" for bit in range(112, 128)]
    for name in registers:
        view.instance(name)
    stimulus = TagStimulus(seed, registers)
    values = base.simulate(view.netlist, view.cells, stimulus)
    target = (((1 << stimulus.half) - 1) << stimulus.half) | (1 << (stimulus.half - 1))
    inverse = stimulus.mask ^ target
    found = []
    for net, value in values.items():
        if net in view.drivers and view.drivers[net][0] != "port" and value in (target, inverse):
            source = view.netlist.instances[view.drivers[net][0]]
            if view.cells[source.master].combinational and not source.name.startswith("spare_"):
                found.append((net, value == target))
    if not found:
        fail("no net of the base netlist computes the head's configuration tag")
    return sorted(found, key=lambda item: (not item[1], len(view.loads[item[0]]) * -1, item[0]))[0]


# INSERTION POINTS
def locate(view, seed):
    points = {}
    points["opcode_n"] = [view.pin(f"{DECODER}u_rx_buffer.out_data[{108 + bit}]$_DFFE_PP_", "QN")
                          for bit in range(4)]
    points["mask_n"] = [view.pin(f"{DECODER}walker_mask[{bit}]$_SDFFE_PP1P_", "QN") for bit in range(6)]
    points["tag"], points["tag_positive"] = find_tag(view, seed)

    # Each entry's write enable, both polarities, from the hold gate of the
    # never-written status bits.
    write, write_n = [], []
    for entry in range(ENTRIES):
        for bit in (6, 7):
            flop = f"{QUEUE}storage[{entry}][{bit}]$_DFFE_PP_"
            gate = view.driver(view.pin(flop, "D"))
            if view.family(gate) != "NOR2":
                fail(f"{flop}/D is driven by {gate.master}, not by a NOR2 holding the bit")
            nets = set(gate.pins.values()) - {view.pin(flop, "QN"), view.pin(flop, "D")}
            if len(nets) != 1:
                fail(f"{gate.name} does not take {flop}/QN and one enable")
            enable = nets.pop()
            inverter = view.driver(enable)
            if view.family(inverter) != "INV":
                fail(f"the write enable {enable} of entry {entry} is not an inverter's output")
            if bit == 6:
                write.append(enable)
                write_n.append(inverter.pins["A"])
            elif enable != write[entry]:
                fail(f"entry {entry} holds bits 6 and 7 with different enables")
            points[f"hold_{entry}_{bit}"] = gate.name
    points["write"], points["write_n"] = write, write_n

    # Push data of the status and opcode bits that the queue stores: the one
    # net that all four entries' load gates share, and its polarity.
    push = {}
    for bit in (0, 1, 2, 4, 5):
        gates = []
        for entry in range(ENTRIES):
            flop = f"{QUEUE}storage[{entry}][{bit}]$_DFFE_PP_"
            gates.append((entry, view.driver(view.pin(flop, "D"))))
        shared = set.intersection(*(set(gate.pins.values()) for _, gate in gates))
        shared -= set(write) | set(write_n)
        if len(shared) != 1:
            fail(f"the load gates of status/opcode bit {bit} share {len(shared)} nets, not one push net")
        net = shared.pop()
        entry, gate = gates[0]
        polarity = set()
        other = [pin for pin in view.cells[gate.master].inputs
                 if gate.pins[pin] not in (net, write[entry], write_n[entry])]
        for data in (0, 1):
            for free in range(1 << len(other)):
                pins = {}
                for pin in view.cells[gate.master].inputs:
                    if gate.pins[pin] == net:
                        pins[pin] = data
                    elif gate.pins[pin] == write[entry]:
                        pins[pin] = 1
                    elif gate.pins[pin] == write_n[entry]:
                        pins[pin] = 0
                    else:
                        pins[pin] = free >> other.index(pin) & 1
                polarity.add(view.value(gate, pins) == data)
        if len(polarity) != 1:
            fail(f"the load gate {gate.name} of bit {bit} does not pass the push net {net} when written")
        push[bit] = (net, polarity.pop(), {gate.name for _, gate in gates})
    points["push"] = push

    # The merge's data nets into the tx skid register, which also feed the
    # output register, and the response terms that the skid select leaves.
    data = {}
    for bit in list(range(32, 40)) + list(range(6)):
        flop = f"{TX}skid_data[{bit}]$_DFFE_PP_"
        data[bit] = view.pin(flop, "D")
    points["data"] = data
    terms = {}
    for bit in (36, 37, 38, 39):
        gate = view.driver(data[bit])
        if view.family(gate) != "OAI21":
            fail(f"tx bit {bit} is chosen by {gate.master}, not by an OAI21")
        terms[bit] = gate.pins["B"]
    points["marker_n"] = terms[39]
    points["field_n"] = {3: terms[36], 4: terms[37], 5: terms[38]}
    low = {}
    for bit in (0, 1, 2):
        gate = view.driver(data[32 + bit])
        if view.family(gate) != "OAI22":
            fail(f"tx bit {32 + bit} is chosen by {gate.master}, not by an OAI22")
        mux = view.driver(gate.pins["A1"])
        if view.family(mux) != "OA211":
            fail(f"tx bit {32 + bit} reads the queue through {mux.master}, not an OA211")
        storage = view.pin(f"{QUEUE}storage[2][{bit}]$_DFFE_PP_", "QN")
        if mux.pins["A2"] != storage:
            fail(f"{mux.name}/A2 is not entry 2's bit {bit}")
        queue = [pin for pin in ("B", "C") if any(
            net and net.startswith("_") and view.drivers.get(net, ("", ""))[0].startswith(QUEUE + "storage")
            for net in view.driver(mux.pins[pin]).pins.values())]
        if len(queue) != 1:
            fail(f"{mux.name} has no single input that reads the other entries of bit {bit}")
        low[bit] = (mux.pins["A1"], storage, mux.pins[queue[0]])
    points["low"] = low
    return points


# CHANGE AS SPARE GATES
class Change:
    def __init__(self):
        self.gates = []
        self.cuts = []
        self.count = 0

    def net(self, label):
        self.count += 1
        return f"mask_read_{label}"

    def gate(self, kind, inputs, label, drives=None):
        output = self.net(label)
        self.gates.append({"kind": kind, "inputs": inputs, "output": output, "drives": drives})
        return output


def build(view, points):
    change = Change()
    opcode_n = points["opcode_n"]
    mask_n = points["mask_n"]

    # OPCODE 6 AT THE HEAD
    low_bits = change.gate("and2", [opcode_n[3], opcode_n[0]], "op30_zero")
    high_bits = change.gate("nor2", [opcode_n[2], opcode_n[1]], "op21_set")
    if points["tag_positive"]:
        tagged = change.gate("and2", [points["tag"], low_bits], "tag_op30")
    else:
        low_n = change.gate("nand2", [opcode_n[3], opcode_n[0]], "op30_zero_n")
        tagged = change.gate("nor2", [points["tag"], low_n], "tag_op30")
    read_n = change.gate("nand2", [tagged, high_bits], "op6_n")
    read = change.gate("inv", [read_n], "op6")

    # PUSH DATA
    # The entry carries a one, mask bits 5:3, a zero and mask bits 2:0 in its
    # status and opcode fields. A bad opcode's entry already holds status 1
    # and opcode 6 there, so each bit only changes where those differ.
    base_value = {0: 0, 1: 1, 2: 1, 4: 1, 5: 0}
    mask_bit = {0: 0, 1: 1, 2: 2, 4: 3, 5: 4}
    for bit, (net, positive, gates) in points["push"].items():
        loads = [load for load in view.loads[net] if load[0] in gates]
        if len({load[0] for load in loads}) != ENTRIES:
            fail(f"push net {net} of bit {bit} reaches {len(loads)} entries")
        m_n = mask_n[mask_bit[bit]]
        if base_value[bit] == 0 and positive:
            term = change.gate("nor2", [read_n, m_n], f"push{bit}_set")
            change.gate("or2", [net, term], f"push{bit}", drives=(net, loads))
        elif base_value[bit] == 1 and positive:
            term = change.gate("nand2", [read, m_n], f"push{bit}_keep")
            change.gate("and2", [net, term], f"push{bit}", drives=(net, loads))
        elif base_value[bit] == 1:
            term = change.gate("and2", [read, m_n], f"push{bit}_clear")
            change.gate("or2", [net, term], f"push{bit}_n", drives=(net, loads))
        else:
            term = change.gate("or2", [read_n, m_n], f"push{bit}_clear_n")
            change.gate("and2", [net, term], f"push{bit}_n", drives=(net, loads))

    # MARKER AND MASK BIT 5
    # Neither bit has push data in the base, so each entry's hold gate gives
    # way to a mux of its own, built on the enable in both polarities.
    marker_n = read_n
    bit6_n = change.gate("or2", [read_n, mask_n[5]], "push6_n")
    for entry in range(ENTRIES):
        for bit, value_n in ((7, marker_n), (6, bit6_n)):
            flop = f"{QUEUE}storage[{entry}][{bit}]$_DFFE_PP_"
            kind = "aoi22" if (entry + bit) % 2 else "oai22"
            if kind == "aoi22":
                inputs = [points["write"][entry], value_n, points["write_n"][entry], view.pin(flop, "QN")]
            else:
                inputs = [points["write_n"][entry], value_n, points["write"][entry], view.pin(flop, "QN")]
            old = view.pin(flop, "D")
            change.gate(kind, inputs, f"entry{entry}_bit{bit}", drives=(old, [(flop, "D")]))

    # MERGE
    # With the skid register empty and a marked entry at the queue's head,
    # the tx word takes status 0, opcode 6 and the mask on data bits 5:0.
    marker_n = points["marker_n"]
    marker = change.gate("inv", [marker_n], "marker")
    data = points["data"]

    def tx_loads(bit):
        loads = list(view.loads[data[bit]])
        if not any(load == (f"{TX}skid_data[{bit}]$_DFFE_PP_", "D") for load in loads):
            fail(f"tx data net {data[bit]} does not reach skid_data[{bit}]/D")
        return loads

    for bit in (39, 38, 37, 36, 35, 32):
        change.gate("and2", [data[bit], marker_n], f"tx{bit}", drives=(data[bit], tx_loads(bit)))
    for bit in (34, 33):
        change.gate("or2", [data[bit], marker], f"tx{bit}", drives=(data[bit], tx_loads(bit)))
    for bit in (3, 4, 5):
        term = change.gate("nor2", [marker_n, points["field_n"][bit]], f"tx{bit}_mask")
        change.gate("or2", [data[bit], term], f"tx{bit}", drives=(data[bit], tx_loads(bit)))
    for bit in (0, 1, 2):
        select_n, storage, others = points["low"][bit]
        entry = change.gate("oai21", [select_n, storage, others], f"tx{bit}_entry")
        term = change.gate("and2", [entry, marker], f"tx{bit}_mask")
        change.gate("or2", [data[bit], term], f"tx{bit}", drives=(data[bit], tx_loads(bit)))
    return change


# LOCATIONS
def read_components(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
                    places[name] = (int(match.group(4)), int(match.group(5)))
    if not places:
        fail(f"{path} has no placed components")
    return places


def read_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    fail(f"{path} gives no distance units")


# SPARE CHOICE
def read_kinds(path):
    kinds = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            kinds[row["kind"]] = row["master"]
    return kinds


PIN_ORDER = {
    "inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"], "or2": ["A", "B"],
    "oai21": ["A1", "A2", "B"], "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"],
}


def choose_spares(view, change, places, kinds, units):
    free = {}
    pattern = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
    for name, instance in view.netlist.instances.items():
        match = pattern.match(name)
        if not match or match.group(2) not in PIN_ORDER:
            continue
        if instance.master != kinds[match.group(2)]:
            fail(f"{name} is a {instance.master}, not its kind's {kinds[match.group(2)]}")
        output = view.cells[instance.master].outputs[0]
        if instance.pins.get(output) is not None:
            continue
        free.setdefault(match.group(2), []).append(name)

    chosen = {}

    def location(net_or_pin):
        instance = net_or_pin
        return places.get(instance)

    for gate in change.gates:
        anchors = []
        for net in gate["inputs"]:
            if net in chosen:
                anchors.append(places[chosen[net]])
            else:
                anchors.append(places[view.driver(net).name])
        if gate["drives"]:
            for instance, _ in gate["drives"][1]:
                anchors.append(places[instance])
        candidates = free.get(gate["kind"], [])
        if not candidates:
            fail(f"no free {gate['kind']} spare is left")

        def cost(name):
            x, y = places[name]
            return sum(abs(x - ax) + abs(y - ay) for ax, ay in anchors)

        best = min(candidates, key=lambda name: (cost(name), name))
        candidates.remove(best)
        gate["spare"] = best
        gate["master"] = view.netlist.instances[best].master
        x, y = places[best]
        gate["place_um"] = [round(x / units, 3), round(y / units, 3)]
        gate["distance_um"] = round(max(abs(x - ax) + abs(y - ay) for ax, ay in anchors) / units, 3)
        gate["wire_um"] = round(cost(best) / units, 3)
        chosen[gate["output"]] = best


# EDITS
def edits(view, change):
    netlist = view.netlist
    lines = []
    for gate in change.gates:
        lines.append(f"make_net {base.tcl_name(gate['output'], False)}")
    for gate in change.gates:
        spare = netlist.instances[gate["spare"]]
        for pin, net in zip(PIN_ORDER[gate["kind"]], gate["inputs"]):
            tie = spare.pins.get(pin)
            if tie is None or not tie.startswith("spare_c"):
                fail(f"{spare.name}/{pin} is not on its cluster's tie net")
            lines.append(f"disconnect_pin {base.tcl_net(netlist, tie)} {base.tcl_pin(spare.name, pin, False)}")
            lines.append(f"connect_pin {base.tcl_net(netlist, net) if net in netlist.nets else base.tcl_name(net, False)} "
                         f"{base.tcl_pin(spare.name, pin, False)}")
        output = view.cells[spare.master].outputs[0]
        lines.append(f"connect_pin {base.tcl_name(gate['output'], False)} {base.tcl_pin(spare.name, output, False)}")
        if gate["drives"]:
            old, loads = gate["drives"]
            for instance, pin in loads:
                escaped = netlist.instances[instance].escaped
                lines.append(f"disconnect_pin {base.tcl_net(netlist, old)} {base.tcl_pin(instance, pin, escaped)}")
                lines.append(f"connect_pin {base.tcl_name(gate['output'], False)} {base.tcl_pin(instance, pin, escaped)}")
    return lines


def changed_nets(view, change):
    nets = set()
    for gate in change.gates:
        spare = view.netlist.instances[gate["spare"]]
        nets.add(gate["output"])
        nets.update(gate["inputs"])
        nets.update(spare.pins[pin] for pin in PIN_ORDER[gate["kind"]])
        if gate["drives"]:
            nets.add(gate["drives"][0])
    return sorted(nets)


# BUDGET
# Each spare gate's delay at its load comes from the slow Liberty table at a
# fixed input slew, with the wire's capacitance from its length and the 5%
# derate. The gate that a cut puts in series is set against release 1.3's
# sign-off slack at the register pins that the cut net drives, which every
# path through the net reaches. Where the net feeds a register only through
# a base gate, the worst slack of that register stands in, which may belong
# to a path that does not pass the net. The side chains that build each
# new input start at registers and are listed with their delay.
def read_table(text, name):
    match = re.search(name + r"\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*"
                      r"index_2\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\(([^;]+)\)\s*;", text)
    if not match:
        return None
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    t = (load - loads[j]) / (loads[j + 1] - loads[j])
    top = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * t
    bottom = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * t
    return top + (bottom - top) * s


def cell_text(paths, master):
    for path in paths:
        opener = base.gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({master})")
        if start >= 0:
            end = text.find("\n  cell (", start + 1)
            return text[start:end if end > 0 else len(text)]
    fail(f"no Liberty file holds {master}")


def input_capacitance(paths, master, pin, cache):
    key = (master, pin)
    if key not in cache:
        text = cell_text(paths, master)
        match = re.search(r"pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([\d.eE+-]+)", text)
        cache[key] = float(match.group(1)) if match else None
        if cache[key] is None:
            fail(f"no capacitance for {master}/{pin}")
    return cache[key]


def read_endpoint_slacks(path, kind):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}:{number}: cannot read the slack line")
            if fields[2] != kind:
                continue
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path} holds no {kind} slack")
    return slacks


def budget(view, change, liberty, setup_path, hold_path, places, units):
    setup = read_endpoint_slacks(setup_path, "setup")
    hold = read_endpoint_slacks(hold_path, "hold")
    capacitance = {}
    by_output = {gate["output"]: gate for gate in change.gates}
    rows = []
    for gate in change.gates:
        loads = []
        if gate["drives"]:
            loads = gate["drives"][1]
        else:
            for other in change.gates:
                for pin, net in zip(PIN_ORDER[other["kind"]], other["inputs"]):
                    if net == gate["output"]:
                        loads.append((other["spare"], pin))
        load = sum(input_capacitance(liberty, view.netlist.instances[name].master, pin, capacitance)
                   for name, pin in loads) + WIRE_FF_PER_UM * gate["wire_um"]
        text = cell_text(liberty, gate["master"])
        delays = [interpolate(table, INPUT_SLEW_PS, load)
                  for table in (read_table(text, "cell_rise"), read_table(text, "cell_fall")) if table]
        if not delays:
            fail(f"no delay table for {gate['master']}")
        gate["delay_ps"] = round(max(delays) * DERATE, 1)
        gate["load_ff"] = round(load, 2)

    # Endpoints behind each gate, through the change.
    def endpoints_of(gate, seen):
        if gate["drives"]:
            return [f"{name}/{pin}" for name, pin in gate["drives"][1]]
        result = []
        for other in change.gates:
            if gate["output"] in other["inputs"] and other["output"] not in seen:
                result += endpoints_of(other, seen | {other["output"]})
        return result

    def chain_delay(gate):
        upstream = [chain_delay(by_output[net]) for net in gate["inputs"] if net in by_output]
        return gate["delay_ps"] + (max(upstream) if upstream else 0.0)

    for gate in change.gates:
        if not gate["drives"]:
            continue
        direct, behind = [], []
        for name, pin in gate["drives"][1]:
            instance = view.netlist.instances[name]
            cell = view.cells[instance.master]
            if cell.combinational:
                output = instance.pins[cell.outputs[0]]
                behind += [f"{load}/{load_pin}" for load, load_pin in view.loads[output]]
            else:
                direct.append(f"{name}/{pin}")
        points = [point for point in (direct or behind) if point in setup]
        if not points:
            fail(f"no sign-off setup slack for the endpoints of {gate['drives'][0]}")
        slack = min(setup[point] for point in points) * 1000.0
        side = [chain_delay(by_output[net]) for net in gate["inputs"] if net in by_output]
        hold_slack = min((hold[point] for point in points if point in hold), default=None)
        rows.append({"point": gate["drives"][0], "new_net": gate["output"], "spare": gate["spare"],
                     "endpoints": points, "through_point": bool(direct),
                     "setup_slack_ps": round(slack, 1), "added_delay_ps": gate["delay_ps"],
                     "setup_left_ps": round(slack - gate["delay_ps"], 1),
                     "side_chain_ps": round(max(side), 1) if side else 0.0,
                     "hold_slack_ps": None if hold_slack is None else round(hold_slack * 1000.0, 1)})
    return rows


# CHECK
def normalised_reference(reference, old):
    bases = {}
    for name in old.instances:
        bases.setdefault(re.sub(r"\$.*$", "", name), []).append(name)
    renamed = 0
    for name in list(reference.instances):
        if name in old.instances or "$" not in name:
            continue
        matches = bases.get(re.sub(r"\$.*$", "", name), [])
        if len(matches) == 1 and matches[0] not in reference.instances:
            instance = reference.instances.pop(name)
            instance.name = matches[0]
            reference.instances[matches[0]] = instance
            renamed += 1
    return renamed


def check(old, cells, reference, lines, change, seed, patterns, assignments, points):
    edited = base.apply_edits(old, cells, lines)
    held = {"scan_en": 0}
    cut = {points[f"hold_{entry}_{bit}"] for entry in range(ENTRIES) for bit in (6, 7)}
    for offset in (1, 2):
        stimulus = base.Stimulus(seed + offset, patterns, held, assignments=assignments)
        problems, _ = check_once(old, edited, reference, cells, stimulus)
        problems = [problem for problem in problems
                    if not any(problem == f"cell {name} reaches no endpoint" for name in cut)]
        if problems:
            return problems
    return []


def check_once(old, edited, reference, cells, stimulus):
    problems = []
    edited_values = base.simulate(edited, cells, stimulus)
    reference_values = base.simulate(reference, cells, stimulus)
    edited_points = base.endpoints(edited, cells)
    for key, reference_net in sorted(base.endpoints(reference, cells).items()):
        if key not in edited_points:
            problems.append(f"endpoint {key[0]}/{key[1]} is missing")
            continue
        edited_net = edited_points[key]
        if (reference_net is None) != (edited_net is None):
            problems.append(f"endpoint {key[0]}/{key[1]} is connected in one netlist only")
        elif reference_net is not None and reference_values[reference_net] != edited_values[edited_net]:
            problems.append(f"endpoint {key[0]}/{key[1]} differs")
    dead_before = set(old.instances) - base.live_instances(old, cells)
    for name in sorted(set(edited.instances) - base.live_instances(edited, cells) - dead_before):
        problems.append(f"cell {name} reaches no endpoint")
    return problems, []


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Map the key mask read onto the spare cells of release 1.3's top.")
    parser.add_argument("--old", required=True, help="release 1.3's final netlist")
    parser.add_argument("--reference", required=True, help="the change's synthesised netlist")
    parser.add_argument("--def", dest="layout", required=True, help="release 1.3's final DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--setup-timing", required=True, help="sign-off timing table at SS")
    parser.add_argument("--hold-timing", required=True, help="sign-off timing table at FF")
    parser.add_argument("--assignments", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=65536)
    args = parser.parse_args()

    try:
        cells = base.read_liberty(args.liberty)
        old = base.read_verilog(args.old, cells)
        reference = base.read_verilog(args.reference, cells)
        renamed = normalised_reference(reference, old)
        view = View(old, cells)
        points = locate(view, args.seed)
        change = build(view, points)
        places = read_components(args.layout)
        units = read_units(args.layout)
        choose_spares(view, change, places, read_kinds(args.cluster), units)
        lines = edits(view, change)
        with open(args.assignments) as handle:
            assignments = json.load(handle)
        # NETLIST DIFFERENCE
        # The endpoints at which the base and the reference differ, before
        # any edit, are the change's own.
        stimulus = base.Stimulus(args.seed, args.patterns, {"scan_en": 0}, assignments=assignments)
        difference, _ = check_once(old, old, reference, cells, stimulus)
        difference = sorted(problem.split(" ")[1] for problem in difference if problem.endswith(" differs"))
        if not difference:
            fail("the base already equals the reference at every endpoint")
        problems = check(old, cells, reference, lines, change, args.seed, args.patterns, assignments, points)
        if problems:
            for problem in problems[:20]:
                print(f"spare_patch.py: {problem}", file=sys.stderr)
            fail(f"the edited netlist differs from the reference: {len(problems)} problems")
        budgets = budget(view, change, args.liberty, args.setup_timing, args.hold_timing, places, units)
    except (SpareError, base.PatchError, OSError) as error:
        print(f"spare_patch.py: {error}", file=sys.stderr)
        sys.exit(2)

    nets = changed_nets(view, change)
    Path(args.edits).write_text("\n".join(lines) + "\n")
    Path(args.nets).write_text("\n".join(nets) + "\n")
    kinds = {}
    for gate in change.gates:
        kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
    report = {
        "gates": [{key: value for key, value in gate.items() if key != "drives"} |
                  {"cut": gate["drives"][0] if gate["drives"] else None} for gate in change.gates],
        "kinds": kinds, "nets": nets, "budgets": budgets,
        "tag_net": points["tag"], "tag_positive": points["tag_positive"],
        "hold_gates_left": sorted(points[f"hold_{entry}_{bit}"] for entry in range(ENTRIES) for bit in (6, 7)),
        "difference": difference, "reference_registers_renamed": renamed,
        "patterns": args.patterns, "seed": args.seed,
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    groups = {}
    for endpoint in difference:
        group = re.sub(r"\[\d+\]\$.*$", "", endpoint)
        groups[group] = groups.get(group, 0) + 1
    print(f"spare_patch.py: the reference differs from the base at {len(difference)} endpoints: "
          + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    worst = min(row["setup_left_ps"] for row in budgets)
    print(f"spare_patch.py: {len(change.gates)} spare gates ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), "
          f"{len(nets)} nets change, farthest spare {max(gate['distance_um'] for gate in change.gates):.1f} um")
    print(f"spare_patch.py: budget at SS with the 5% derate, worst setup left {worst:.1f} ps")
    print(f"spare_patch.py: the edited netlist equals the reference at every endpoint "
          f"(seeds {args.seed + 1} and {args.seed + 2}, {args.patterns} patterns and {len(assignments)} assignments each)")
    if worst < 0:
        print("spare_patch.py: an insertion point's budget is negative", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
