#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

UTILISATION = 53.0
UTILISATION_TOLERANCE = 1.0
CHANNEL = 18.0
HALO = 2.0
WALKER_SIGNAL_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
PIN_ORDER = [
    "clk", "rst_n", "req_valid", "req_kind", "req_addr", "req_word", "req_epoch", "req_tag",
    "req_data", "resp_valid", "resp_data", "resp_init_done", "scan_en", "scan_in", "scan_out",
]
MACRO_ROWS = {"fakeram7_64x256": "north", "fakeram_256x64": "south"}
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
REPEATER = re.compile(r"^(BUF|INV|HB)")
WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW) (M\d+)")
PIN_REACH = 0.5
RAIL_VIA = re.compile(r"\( (-?\d+) (-?\d+) \) VIA45\w*")
STRAP_PITCH = 5.4

# TOP LEVEL
ASPECT = 0.8
ASPECT_TOLERANCE = 0.02
SPINE = 40.0
SPINE_TOLERANCE = 0.2
EDGE_CHANNEL = 12.0
SOUTH_ROW = {"u_walker0", "u_walker1"}
TOP_PINS = [
    ("scan_en", 0), ("scan_in", 12), ("rst_n", 0), ("rx_valid", 0), ("rx_data", 128), ("rx_ready", 0),
    ("clk", 0), ("tx_ready", 0), ("tx_valid", 0), ("tx_data", 64), ("scan_out", 12),
]
TOP_SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_LAYERS = ("M8", "M9")
UNSCANNED = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")


def read_make(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            text = match.group(2)
            text = re.sub(r"\$\(([A-Z_0-9]+)\)", lambda m: values.get(m.group(1), m.group(0)), text)
            values[match.group(1)] = text
    return values


def read_lef(paths):
    sizes = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
            elif name and words[0] == "CLASS":
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name]["width"] = float(words[1])
                sizes[name]["height"] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
                sizes[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "boxes": []}
            elif pin and words[0] in ("DIRECTION", "USE"):
                sizes[name]["pins"][pin][words[0].lower()] = words[1]
            elif pin and words[0] == "RECT":
                sizes[name]["pins"][pin]["boxes"].append([float(value) for value in words[-5:-1]])
            elif words == ["END", pin]:
                pin = None
            elif words == ["END", name]:
                name = None
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW (\S+) \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
            self.rows.append((match.group(1), x / self.scale, y / self.scale, (x + count * step) / self.scale))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, place.group(4)) if place else None
            self.components[unescape(words[1])] = (words[2], location)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = unescape(entry.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            shapes = []
            for port in entry.split("+ PORT")[1:]:
                origin = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
                if not origin:
                    continue
                for shape in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    x = (int(origin.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2) / self.scale
                    y = (int(origin.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2) / self.scale
                    shapes.append((shape.group(1), x, y))
            self.pins[name] = {
                "shapes": shapes,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
            }
        self.nets = {}
        self.signal_layers = set()
        for entry in self.section(text, "NETS"):
            name = unescape(entry.split()[1])
            # Connections come ahead of the first option; the points of routed wires follow it.
            connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
            self.signal_layers |= set(re.findall(WIRE, entry))
        self.special_layers = {}
        self.rail_vias = defaultdict(list)
        for entry in self.section(text, "SPECIALNETS"):
            use = re.search(r"\+ USE (\S+)", entry)
            self.special_layers[unescape(entry.split()[1])] = (use.group(1) if use else "SIGNAL", set(re.findall(WIRE, entry)))
            for x, y in re.findall(RAIL_VIA, entry):
                self.rail_vias[int(y) / self.scale].append(int(x) / self.scale)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Checks:
    def __init__(self):
        self.failed = []

    def verdict(self, name, problems, figure=""):
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {len(problems)} problem(s){figure}")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"check {name}: pass{figure}")


def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


def macros_of(layout, lef):
    found = []
    for name, (master, location) in layout.components.items():
        if lef.get(master, {}).get("class") == "BLOCK" and location:
            x, y, orientation = location
            found.append((name, master, x, y, x + lef[master]["width"], y + lef[master]["height"], orientation))
    return found


def check_utilisation(checks, floorplan, lef, core):
    area = 0.0
    for master, location in floorplan.components.values():
        if master in lef and not lef[master]["class"].startswith("CORE SPACER"):
            area += lef[master]["width"] * lef[master]["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = 100 * area / core_area
    problems = []
    if abs(value - UTILISATION) > UTILISATION_TOLERANCE:
        problems.append(f"{value:.1f}% of the core, target {UTILISATION}% within {UTILISATION_TOLERANCE}")
    checks.verdict("utilisation at placement start", problems, f" ({value:.1f}%)")


def check_macros(checks, layout, lef, core):
    macros = macros_of(layout, lef)
    problems = []
    # The rule array closes the north edge and the node band the south edge,
    # with the whole array above the band.
    north = [m for m in macros if MACRO_ROWS.get(m[1]) == "north"]
    south = [m for m in macros if MACRO_ROWS.get(m[1]) == "south"]
    if north and abs(max(m[5] for m in north) - core[3]) > 0.3:
        problems.append("the rule array does not reach the north edge")
    if south and abs(min(m[3] for m in south) - core[1]) > 0.3:
        problems.append("the node band does not reach the south edge")
    if north and south and min(m[3] for m in north) < max(m[5] for m in south):
        problems.append("the rule array reaches down into the node band")
    for name, master, x0, y0, x1, y1, orientation in macros:
        if orientation not in ("N", "FN"):
            problems.append(f"{name} is {orientation}, not R0 or MY")
        # Keep-out: a gap to the core edge holds tapped rows or is closed.
        for gap, edge in ((x0 - core[0], "west"), (core[2] - x1, "east"), (y0 - core[1], "south"), (core[3] - y1, "north")):
            if 0.3 < gap < 14.0 + HALO and edge in ("west", "east"):
                problems.append(f"{name} leaves {gap:.2f} um to the {edge} edge, too short for a tapped row")
    for first in macros:
        for second in macros:
            if first[0] >= second[0]:
                continue
            dx = max(first[2], second[2]) - min(first[4], second[4])
            dy = overlap(first[3], first[5], second[3], second[5])
            dy_gap = max(first[3], second[3]) - min(first[5], second[5])
            if dx < 0 and dy > 0:
                problems.append(f"{first[0]} overlaps {second[0]}")
            elif dy > 0 and 0.01 < dx < CHANNEL:
                problems.append(f"{first[0]} and {second[0]} are {dx:.2f} um apart, less than a {CHANNEL} um channel")
            # A gap within both halos holds no row, which the halo check
            # below makes sure of, so only a wider one needs tapped rows.
            elif overlap(first[2], first[4], second[2], second[4]) > 0 and 2 * HALO < dy_gap < 14.0 + 2 * HALO:
                problems.append(f"{first[0]} and {second[0]} leave {dy_gap:.2f} um between them")
    # Pins face a channel: a mirrored macro's east edge and an unmirrored one's
    # west edge look at the other column of their pair.
    for name, master, x0, y0, x1, y1, orientation in macros:
        facing = [m for m in macros if m[0] != name and m[1] == master and overlap(y0, y1, m[3], m[5]) > 0
                  and (orientation == "FN" and m[6] == "N" and abs(m[2] - x1 - CHANNEL) < CHANNEL * 0.2
                       or orientation == "N" and m[6] == "FN" and abs(x0 - m[4] - CHANNEL) < CHANNEL * 0.2)]
        if not facing:
            problems.append(f"{name} ({orientation}) has its pins towards no channel of its pair")
    # No row under a macro or inside its halo.
    for row, rx0, ry, rx1 in layout.rows:
        for name, master, x0, y0, x1, y1, orientation in macros:
            if overlap(rx0, rx1, x0 - HALO, x1 + HALO) > 0.001 and overlap(ry, ry + 0.27, y0 - HALO, y1 + HALO) > 0.001:
                problems.append(f"row {row} enters the halo of {name}")
                break
    checks.verdict("macro placement, keep-outs and channels", problems, f" ({len(macros)} macros)")


def check_pins(checks, layout):
    problems = []
    west = layout.die[0]
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    order = []
    for name, pin in signal.items():
        base = re.match(r"([^\[]+)(?:\[(\d+)\])?$", name)
        if base.group(1) not in PIN_ORDER:
            problems.append(f"{name} has no place in the pin order")
            continue
        if not pin["at"] or abs(pin["at"][0] - west) > 0.5:
            problems.append(f"{name} is not on the west edge")
            continue
        if pin["layer"] not in ("M4", "M6"):
            problems.append(f"{name} is on {pin['layer']}")
        order.append(((PIN_ORDER.index(base.group(1)), int(base.group(2) or 0)), pin["at"][1], name))
    expected = sorted(order)
    by_height = sorted(order, key=lambda entry: entry[1])
    for want, got in zip(expected, by_height):
        if want[2] != got[2]:
            problems.append(f"{got[2]} stands where {want[2]} belongs, south to north")
            break
    # The M6 straps are the supply pins. The grid tool also makes pins of the
    # rail ends on M1 and M2 at the west and east edges, and of the SRAM
    # straps' ends on M5 at the south and north edges.
    west, south, east, north = layout.die
    edge = 0.1
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if not any(layer == SUPPLY_PIN_LAYER for layer, _, _ in pin["shapes"]):
            problems.append(f"supply pin {name} has no shape on {SUPPLY_PIN_LAYER}")
        for layer, x, y in pin["shapes"]:
            rail_end = layer in ("M1", "M2") and min(abs(x - west), abs(x - east)) < edge
            strap_end = layer == "M5" and min(abs(y - south), abs(y - north)) < edge
            if layer != SUPPLY_PIN_LAYER and not rail_end and not strap_end:
                problems.append(f"supply pin {name} has a shape on {layer} at ({x:.3f}, {y:.3f})")
                break
    checks.verdict("pin sides and order", problems, f" ({len(order)} signal pins)")


def check_chains(checks, layout, chains):
    drivers = {}
    sinks = defaultdict(list)
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            if pin in ("QN", "Y") or inst == "PIN" and pin.startswith("scan_in"):
                drivers[net] = (inst, pin)
            sinks[net].append((inst, pin))
    net_of = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    # Sinks of a net, and of the repeaters that it feeds, such as hold buffers
    # that repair puts into a routed chain.
    def reached(net):
        found = []
        for inst, pin in sinks[net]:
            found.append((inst, pin))
            if inst != "PIN" and pin == "A" and REPEATER.match(layout.components[inst][0]) and (inst, "Y") in net_of:
                found += reached(net_of[(inst, "Y")])
        return found

    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    problems = []
    lengths = []
    seen = set()
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net:
            following = [inst for inst, pin in reached(net) if pin == "SI"]
            if len(following) > 1:
                problems.append(f"chain {chain} forks at net {net}")
                break
            if not following:
                if ("PIN", f"scan_out[{chain}]") in reached(net):
                    lengths.append(length)
                else:
                    problems.append(f"chain {chain} ends at net {net} without reaching scan_out[{chain}]")
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        else:
            problems.append(f"chain {chain} has no scan_in[{chain}] net")
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if len(lengths) == chains and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {lengths} differ by more than one")
    checks.verdict("scan chains and balance", problems, f" ({chains} chains of {lengths})")


def check_port_registers(checks, layout, band):
    net_of = {}
    pins_of = defaultdict(set)
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            pins_of[inst].add(pin)

    def master(inst):
        return layout.components[inst][0]

    def fed_by(net):
        found = []
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                continue
            if "CLK" in pins_of[inst] and pin == "D":
                found.append(inst)
            elif REPEATER.match(master(inst)) and pin == "A" and (inst, "Y") in net_of:
                found += fed_by(net_of[(inst, "Y")])
        return found

    def driving(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" or pin not in ("Q", "QN", "Y"):
                continue
            if "CLK" in pins_of[inst]:
                return [inst]
            if REPEATER.match(master(inst)) and (inst, "A") in net_of:
                return driving(net_of[(inst, "A")])
        return []

    # Every registered port has its register in the band along the west edge,
    # and no further from its pin in height than the band is wide.
    problems = []
    count = 0
    west = layout.die[0]
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or name.split("[")[0] in SCAN_PORTS or not pin["at"]:
            continue
        net = net_of.get(("PIN", name))
        if not net:
            continue
        registers = fed_by(net) if pin["direction"] == "INPUT" else driving(net)
        for register in registers:
            count += 1
            x, y, _ = layout.components[register][1]
            if x - west > band or abs(y - pin["at"][1]) > band:
                problems.append(f"{register} lies at ({x:.2f}, {y:.2f}), away from its pin {name} at height {pin['at'][1]:.2f}")
    if count == 0:
        problems.append("no port register found")
    checks.verdict("port registers at their pins", problems, f" ({count} registers within {band} um)")


def layer_settings(settings, highest):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != highest:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {highest}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    return problems


def check_layers(checks, settings):
    checks.verdict("routing layers", layer_settings(settings, WALKER_SIGNAL_LAYER))


def check_taps(checks, floorplan, lef):
    taps = defaultdict(list)
    for master, location in floorplan.components.values():
        if location and lef.get(master, {}).get("class") == "CORE WELLTAP":
            taps[round(location[1], 3)].append(location[0])
    problems = [] if floorplan.rows else ["the floorplan has no rows"]
    for row, x0, y, x1 in floorplan.rows:
        if not any(x0 - 0.001 <= x < x1 for x in taps.get(round(y, 3), [])):
            problems.append(f"row {row} ({x1 - x0:.2f} um at y {y:.2f}) has no tap")
    checks.verdict("a tap in every row segment", problems, f" ({len(floorplan.rows)} segments)")


# A rail is fed where a via stack from its M2 rail reaches an M5 strap. The
# straps stand 5.4 um apart for each net, so every cell must find such a
# stack on both of its rails within that distance. Near the die edge and the
# pins the straps can stop short of the outermost rail.
def check_rails(checks, layout, lef):
    if not layout.rail_vias:
        checks.verdict("rails fed by the straps", ["the layout has no via stack from a rail to an M5 strap"])
        return
    fed = {round(y, 3): sorted(xs) for y, xs in layout.rail_vias.items()}
    problems = []
    cells = 0
    for name, (master, location) in sorted(layout.components.items()):
        if not location or master not in lef or lef[master]["class"].startswith("BLOCK"):
            continue
        cells += 1
        x, y, orientation = location
        x1 = x + lef[master]["width"]
        for rail in (round(y, 3), round(y + lef[master]["height"], 3)):
            vias = fed.get(rail, [])
            index = bisect.bisect_left(vias, x)
            nearest = min([abs(vias[i] - x) for i in (index - 1,) if i >= 0] +
                          [max(vias[i] - x1, 0.0) for i in (index,) if i < len(vias)] + [float("inf")])
            if nearest > STRAP_PITCH:
                problems.append(f"{name} ({master}) at ({x:.2f}, {y:.2f}): the rail at y {rail:.3f} has no"
                                f" strap within {STRAP_PITCH} um")
                break
    checks.verdict("rails fed by the straps", problems, f" ({cells} cells)")


def check_walkers(checks, layout, lef, halo):
    walkers = macros_of(layout, lef)
    middle = (layout.die[0] + layout.die[2]) / 2
    west = sorted((walker for walker in walkers if walker[2] + walker[4] < 2 * middle), key=lambda walker: walker[3])
    east = sorted((walker for walker in walkers if walker[2] + walker[4] >= 2 * middle), key=lambda walker: walker[3])
    if len(west) != 3 or len(east) != 3:
        checks.verdict("walker placement, channels and spine", [f"{len(west)} walkers west and {len(east)} east of the middle"])
        return
    problems = []
    for column, orientation, label in ((west, "FN", "MY"), (east, "N", "R0")):
        for name, master, x0, y0, x1, y1, placed in column:
            if placed != orientation:
                problems.append(f"{name} is {placed}, not {label} ({orientation})")
        if max(walker[2] for walker in column) - min(walker[2] for walker in column) > 0.1:
            problems.append(f"{', '.join(walker[0] for walker in column)} do not stand in one column")
    for number, (left, right) in enumerate(zip(west, east)):
        if abs(left[3] - right[3]) > 0.1:
            problems.append(f"row {number + 1}: {left[0]} and {right[0]} are not level")
    if {west[0][0], east[0][0]} != SOUTH_ROW:
        problems.append(f"row 1 at the south holds {west[0][0]} and {east[0][0]}, not {' and '.join(sorted(SOUTH_ROW))}")

    # Channels and spine
    channels = [("west edge", min(walker[2] for walker in west) - layout.die[0]),
                ("east edge", layout.die[2] - max(walker[4] for walker in east))]
    for column in (west, east):
        channels.append((f"south edge to {column[0][0]}", column[0][3] - layout.die[1]))
        channels.append((f"{column[-1][0]} to north edge", layout.die[3] - column[-1][5]))
        for lower, upper in zip(column, column[1:]):
            channels.append((f"{lower[0]} to {upper[0]}", upper[3] - lower[5]))
    for label, width in channels:
        if not 0 < width <= EDGE_CHANNEL:
            problems.append(f"channel {label} is {width:.2f} um, limit {EDGE_CHANNEL} um")
    spine = min(walker[2] for walker in east) - max(walker[4] for walker in west)
    if abs(spine - SPINE) > SPINE_TOLERANCE:
        problems.append(f"the spine is {spine:.2f} um wide, not {SPINE} um")

    # Overlaps and halos
    for first in walkers:
        for second in walkers:
            if first[0] < second[0] and overlap(first[2], first[4], second[2], second[4]) > 0 \
                    and overlap(first[3], first[5], second[3], second[5]) > 0:
                problems.append(f"{first[0]} overlaps {second[0]}")
    for row, rx0, ry, rx1 in layout.rows:
        for name, master, x0, y0, x1, y1, orientation in walkers:
            if overlap(rx0, rx1, x0 - halo, x1 + halo) > 0.001 and overlap(ry, ry + 0.27, y0 - halo, y1 + halo) > 0.001:
                problems.append(f"row {row} enters the halo of {name}")
                break
    widths = [width for label, width in channels]
    checks.verdict("walker placement, channels and spine", problems,
                   f" (channels {min(widths):.2f} to {max(widths):.2f} um, spine {spine:.2f} um)")


def check_walker_pins(checks, layout, lef):
    middle = (layout.die[0] + layout.die[2]) / 2
    problems = []
    count = 0
    for name, master, x0, y0, x1, y1, orientation in macros_of(layout, lef):
        spine_side = x1 if x0 + x1 < 2 * middle else x0
        for pin, shape in lef[master]["pins"].items():
            if shape["use"] != "SIGNAL":
                continue
            count += 1
            for left, _, right, _ in shape["boxes"]:
                ends = (x0 + left, x0 + right) if orientation in ("N", "FS") else (x1 - right, x1 - left)
                if min(abs(end - spine_side) for end in ends) > PIN_REACH:
                    problems.append(f"{name}/{pin} lies at x {ends[0]:.2f}, away from its spine side at {spine_side:.2f}")
                    break
    if count == 0:
        problems.append("no walker signal pin found")
    checks.verdict("walker pins facing the spine", problems, f" ({count} pins)")


def check_top_pins(checks, layout):
    expected = []
    for base, width in TOP_PINS:
        expected += [f"{base}[{bit}]" for bit in range(width)] if width else [base]
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = [f"{name} is missing" for name in expected if name not in signal]
    problems += [f"{name} has no place in the pin order" for name in signal if name not in expected]
    south = []
    for name, pin in signal.items():
        if not pin["at"] or abs(pin["at"][1] - layout.die[1]) > PIN_REACH:
            problems.append(f"{name} is not on the south edge")
        else:
            south.append((pin["at"][0], name))
    if len({x for x, name in south}) < len(south):
        problems.append("two pins share a place")
    by_place = [name for x, name in sorted(south)]
    for want, got in zip([name for name in expected if name in by_place], by_place):
        if want != got:
            problems.append(f"{got} stands where {want} belongs, west to east")
            break
    checks.verdict("top pins on the south edge in order", problems, f" ({len(south)} signal pins)")


def check_top_layers(checks, settings, layout):
    problems = layer_settings(settings, TOP_SIGNAL_LAYERS[-1])
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in TOP_SIGNAL_LAYERS:
            problems.append(f"signal pin {name} is on {pin['layer']}")
    if layout.signal_layers - set(TOP_SIGNAL_LAYERS):
        problems.append(f"signal wires on {', '.join(sorted(layout.signal_layers - set(TOP_SIGNAL_LAYERS)))}")
    for layer in POWER_LAYERS:
        uses = {use for use, layers in layout.special_layers.values() if layer in layers}
        if uses != {"POWER", "GROUND"}:
            problems.append(f"{layer} carries {', '.join(sorted(uses)) or 'nothing'}, not just both supplies")
    checks.verdict("routing layers", problems, f" (signals {TOP_SIGNAL_LAYERS[0]} to {TOP_SIGNAL_LAYERS[-1]}, "
                   f"supply mesh {' and '.join(POWER_LAYERS)})")


def check_top_chains(checks, layout, lef, chains):
    net_of = {}
    driver = {}
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                output = layout.pins.get(pin, {}).get("direction") == "INPUT"
            else:
                kind = layout.components.get(inst, ("", None))[0]
                output = lef.get(kind, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT"
            if output:
                driver[net] = (inst, pin)

    def master(inst):
        return layout.components[inst][0]

    # Driver behind buffers and inverters
    def upstream(inst, pin):
        source = driver.get(net_of.get((inst, pin)))
        inversions = 0
        while source and source[0] != "PIN" and REPEATER.match(master(source[0])):
            inversions += master(source[0]).startswith("INV")
            source = driver.get(net_of.get((source[0], "A")))
        return source, inversions

    blocks = {name for name, (kind, _) in layout.components.items() if lef.get(kind, {}).get("class") == "BLOCK"}
    problems = []
    segments = []
    crossed = []
    on_chain = set()
    visited = set()
    for chain in range(chains):
        source, _ = upstream("PIN", f"scan_out[{chain}]")
        segment = []
        walkers = []
        while source and source[0] != "PIN":
            inst, pin = source
            if source in visited:
                problems.append(f"chain {chain} meets {inst}/{pin} a second time")
                break
            visited.add(source)
            if inst in blocks and pin.startswith("scan_out["):
                walkers.append((inst, pin))
                source, _ = upstream(inst, pin.replace("scan_out", "scan_in"))
            elif master(inst).startswith("SDF") and pin == "QN":
                if walkers:
                    problems.append(f"chain {chain}: {inst} lies ahead of the walker")
                on_chain.add(inst)
                segment.append(inst)
                source, _ = upstream(inst, "SI")
            else:
                problems.append(f"chain {chain} runs through {inst}/{pin} ({master(inst)})")
                break
        else:
            if source != ("PIN", f"scan_in[{chain}]"):
                problems.append(f"chain {chain} starts at {source or 'an undriven net'}, not at scan_in[{chain}]")
        if not segment:
            problems.append(f"chain {chain} reaches scan_out[{chain}] through none of the top's flops")
        if len(walkers) != 2 or walkers[0][0] != walkers[-1][0]:
            crossings = ", ".join(f"{inst}/{pin}" for inst, pin in walkers) or "no walker"
            problems.append(f"chain {chain} crosses {crossings}, not two chains of one walker")
        segments.append(len(segment))
        crossed += walkers

    # Every chain and flop covered
    walker_chains = {(inst, pin) for inst in blocks for pin in lef[master(inst)]["pins"] if pin.startswith("scan_out[")}
    if len(crossed) != len(set(crossed)) or set(crossed) != walker_chains:
        problems.append(f"{len(set(crossed))} of {len(walker_chains)} walker chains are crossed, {len(crossed)} times in all")
    flops = {name for name, (kind, _) in layout.components.items() if kind.startswith("SDF")}
    if flops - on_chain:
        problems.append(f"{len(flops - on_chain)} scan flop(s) on no chain, such as {sorted(flops - on_chain)[0]}")
    unscanned = sorted(name for name, (kind, _) in layout.components.items() if UNSCANNED.match(kind))
    if unscanned:
        problems.append(f"{len(unscanned)} flop(s) without a scan input, such as {unscanned[0]}")
    if max(segments) - min(segments) > 1:
        problems.append(f"segment lengths {segments} differ by more than one")

    # Scan enable tree
    enables = [(flop, "SE") for flop in sorted(flops)] + [(walker, "scan_en") for walker in sorted(blocks)]
    wrong = []
    for inst, pin in enables:
        source, inversions = upstream(inst, pin)
        if source != ("PIN", "scan_en") or inversions % 2:
            wrong.append(f"{inst}/{pin}")
    if wrong:
        problems.append(f"{len(wrong)} scan enable pin(s) not driven from scan_en, such as {wrong[0]}")
    checks.verdict("scan chains", problems, f" ({chains} chains, top segments of {min(segments)} to {max(segments)} flops)")


def check_walker(checks, settings, lef, floorplan, placed, rails):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    check_utilisation(checks, floorplan, lef, core)
    check_macros(checks, placed, lef, core)
    check_pins(checks, placed)
    check_chains(checks, placed, int(settings["SCAN_CHAINS"]))
    check_port_registers(checks, placed, float(settings["PORT_REGISTER_BAND"]))
    check_layers(checks, settings)
    check_taps(checks, floorplan, lef)
    if rails:
        check_rails(checks, placed, lef)


def check_top(checks, settings, lef, floorplan, placed):
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    ratio = width / height
    checks.verdict("outline aspect", [f"W:H is {ratio:.3f}, not {ASPECT} within {ASPECT_TOLERANCE:.0%}"]
                   if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE else [], f" ({width:.2f} x {height:.2f} um, W:H {ratio:.3f})")
    check_walkers(checks, placed, lef, float(settings["MACRO_PLACE_HALO"].split()[0]))
    check_walker_pins(checks, placed, lef)
    check_top_pins(checks, placed)
    check_top_layers(checks, settings, placed)
    check_top_chains(checks, placed, lef, int(settings["SCAN_CHAINS"]))
    check_taps(checks, floorplan, lef)
    check_rails(checks, placed, lef)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("walker", "top"), default="walker")
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    # Before legalization cells stand off their rows, so rails can't be judged.
    parser.add_argument("--skip-rails", action="store_true")
    args = parser.parse_args()
    for path in args.config + [args.floorplan, args.placed] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan.py: no file {path}")

    settings = {}
    for path in args.config:
        settings.update(read_make(path))
    lef = read_lef(args.lef)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    checks = Checks()

    die = [float(v) for v in settings["DIE_AREA"].split()]
    checks.verdict("outline", [] if all(abs(a - b) < 0.001 for a, b in zip(die, placed.die)) else
                   [f"the die is {placed.die}, the settings give {die}"])
    if args.level == "top":
        check_top(checks, settings, lef, floorplan, placed)
    else:
        check_walker(checks, settings, lef, floorplan, placed, not args.skip_rails)

    if checks.failed:
        print(f"check_floorplan.py: {len(checks.failed)} check(s) failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
