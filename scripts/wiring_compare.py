#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

SHOWN = 10
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"COVER", "FIXED", "ROUTED", "NOSHIELD", "SHIELD"}
NET_ATTRIBUTES = {"SHIELDNET", "VPIN", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
                  "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED", "MASKSHIFT", "HALO",
                     "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "STYLES", "PROPERTYDEFINITIONS"}
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class DefError(Exception):
    pass


def fail(text):
    print(f"wiring_compare.py: {text}", file=sys.stderr)
    sys.exit(2)


# STATEMENTS
# DEF ends most statements with a semicolon, but END lines and the
# PROPERTYDEFINITIONS header have none, so both are cut off on their own.
def statements(path):
    tokens = []
    start = 0
    waiting_end = False
    try:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                words = QUOTED.findall(line) if '"' in line else line.split()
                for word in words:
                    if word.startswith("#"):
                        break
                    if word.startswith('"') and (len(word) < 2 or not word.endswith('"')):
                        raise DefError(f"{path}:{number}: quoted string runs past the end of the line")
                    if waiting_end:
                        yield start, ["END", word]
                        waiting_end = False
                        continue
                    if not tokens:
                        start = number
                        if word == "END":
                            waiting_end = True
                            continue
                        if word == "PROPERTYDEFINITIONS":
                            yield start, [word]
                            continue
                        if word == "BEGINEXT":
                            raise DefError(f"{path}:{number}: BEGINEXT blocks are not read")
                    if word == ";":
                        if tokens:
                            yield start, tokens
                        tokens = []
                    else:
                        tokens.append(word)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError as error:
        raise DefError(f"cannot read {path}: not a text file ({error.reason})")
    if tokens or waiting_end:
        raise DefError(f"{path}: the file ends inside the statement that starts on line {start}")


# ROUTING
# Every path is cut into its single segments, vias and rectangles, each one a
# text in absolute coordinates, so that a writer may order and join them as
# it likes. After a via the path goes on in the via's other layer, which the
# text keeps as the via name behind the layer.
class Statement:
    def __init__(self, words, path, line):
        self.words = words
        self.index = 0
        self.where = f"{path}:{line}"

    def peek(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def take(self):
        word = self.peek()
        if word is None:
            self.error("statement ends early")
        self.index += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.error(f"expected {word}")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.error(f"expected a number, found {word}")

    def error(self, text):
        near = " ".join(self.words[max(0, self.index - 4):self.index + 4])
        name = self.words[1] if len(self.words) > 1 else ""
        raise DefError(f"{self.where}: {name}: {text} near '{near}'")

    def point(self, previous):
        self.expect("(")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3):
            self.error("a point has two or three values")
        resolved = []
        for axis, value in enumerate(values):
            if value == "*" and axis < 2:
                if previous is None:
                    self.error("'*' without a previous point")
                resolved.append(previous[axis])
            else:
                try:
                    resolved.append(int(value))
                except ValueError:
                    self.error(f"bad coordinate {value}")
        return tuple(resolved)

    def box(self):
        self.expect("(")
        values = [self.number() for _ in range(4)]
        self.expect(")")
        return values


def point_text(point):
    return " ".join(map(str, point))


def box_text(left, bottom, right, top):
    return f"{min(left, right)} {min(bottom, top)} {max(left, right)} {max(bottom, top)}"


def read_wiring(statement, special, elements):
    status = statement.take()
    if status == "SHIELD":
        status += " " + statement.take()
    while True:
        header = [status, statement.take()]
        if special:
            header.append(str(statement.number()))
        while True:
            word = statement.peek()
            if word == "TAPER":
                header.append(statement.take())
            elif word in ("TAPERRULE", "STYLE"):
                header += [statement.take(), statement.take()]
            elif word == "+" and statement.peek(1) in ("SHAPE", "STYLE"):
                statement.take()
                header += [statement.take(), statement.take()]
            else:
                break
        context = " ".join(header)

        point = None
        mask = "-"
        drawn = 0
        while True:
            word = statement.peek()
            if word is None or word == "+" or word == "NEW":
                break
            if word == "(":
                following = statement.point(point)
                if point is not None:
                    first, second = sorted((point, following))
                    elements.append(f"{context} WIRE {point_text(first)} TO {point_text(second)} MASK {mask}")
                    drawn += 1
                point = following
                mask = "-"
            elif point is None:
                statement.error("routing starts without a point")
            elif word == "MASK":
                statement.take()
                mask = statement.take()
            elif word == "VIRTUAL":
                statement.take()
                point = statement.point(point)
            elif word == "RECT":
                statement.take()
                left, bottom, right, top = statement.box()
                elements.append(f"{context} RECT {box_text(point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)}"
                                f" MASK {mask}")
                mask = "-"
                drawn += 1
            else:
                via = statement.take()
                text = f"{context} VIA {via} AT {point_text(point[:2])}"
                if statement.peek() in ORIENTATIONS:
                    text += " " + statement.take()
                if special and statement.peek() == "DO":
                    statement.take()
                    columns = statement.number()
                    statement.expect("BY")
                    rows = statement.number()
                    statement.expect("STEP")
                    text += f" DO {columns} BY {rows} STEP {statement.number()} {statement.number()}"
                elements.append(f"{text} MASK {mask}")
                mask = "-"
                drawn += 1
                context += f" > {via}"
        if point is None:
            statement.error("routing without a point")
        if not drawn:
            elements.append(f"{context} POINT {point_text(point)}")
        if statement.peek() != "NEW":
            return
        statement.take()


def read_special_shape(statement, kind, pending, elements):
    layer = statement.take()
    extra = list(pending)
    pending.clear()
    while statement.peek() == "+" and statement.peek(1) in ("MASK", "SHAPE"):
        statement.take()
        extra += [statement.take(), statement.take()]
    if kind == "VIA":
        if statement.peek() in ORIENTATIONS:
            extra.append(statement.take())
        while statement.peek() == "+" and statement.peek(1) == "MASK":
            statement.take()
            extra += [statement.take(), statement.take()]
    points = []
    while statement.peek() == "(":
        points.append(statement.point(points[-1] if points else None))
    suffix = " ".join(extra)
    if kind == "RECT":
        if len(points) != 2:
            statement.error("a RECT has two points")
        elements.append(f"RECT {layer} {suffix} {box_text(*points[0][:2], *points[1][:2])}")
    elif kind == "POLYGON":
        if len(points) < 3:
            statement.error("a POLYGON has three points or more")
        elements.append(f"POLYGON {layer} {suffix} " + " ".join(point_text(point) for point in points))
    else:
        if not points:
            statement.error("a VIA without a point")
        for point in points:
            elements.append(f"VIA {layer} {suffix} AT {point_text(point)}")


class Net:
    __slots__ = ("wiring", "connections", "attributes", "count", "elements", "pins")


def digest(texts):
    return hashlib.blake2b("\n".join(sorted(texts)).encode(), digest_size=16).digest()


def read_net(statement, special, keep):
    if statement.take() != "-":
        statement.error("a net starts with '-'")
    name = statement.take()
    pins = []
    while statement.peek() == "(":
        statement.take()
        pin = []
        while statement.peek() != ")":
            pin.append(statement.take())
        statement.take()
        pins.append(" ".join(pin))
    if name == "MUSTJOIN":
        name += " " + (pins[0] if pins else "")

    elements = []
    attributes = []
    pending = []
    while statement.peek() is not None:
        statement.expect("+")
        key = statement.peek()
        if key in WIRING:
            read_wiring(statement, special, elements)
        elif special and key in ("RECT", "POLYGON", "VIA"):
            statement.take()
            read_special_shape(statement, key, pending, elements)
        elif special and key in ("SHAPE", "MASK"):
            pending += [statement.take(), statement.take()]
        elif key in NET_ATTRIBUTES:
            words = []
            while statement.peek() not in (None, "+"):
                words.append(statement.take())
            attributes.append(" ".join(words))
        else:
            statement.error(f"net option + {key} is not read")
    if pending:
        statement.error("+ SHAPE or + MASK without a shape")

    net = Net()
    net.wiring = digest(elements)
    net.connections = digest(pins)
    net.attributes = tuple(sorted(attributes))
    net.count = len(elements)
    net.elements = Counter(elements) if name in keep else None
    net.pins = Counter(pins) if name in keep else None
    return name, net


def read_component(statement):
    if statement.take() != "-":
        statement.error("a component starts with '-'")
    name = statement.take()
    master = statement.take()
    options = []
    placement = "UNPLACED"
    while statement.peek() is not None:
        statement.expect("+")
        key = statement.take()
        if key not in COMPONENT_OPTIONS:
            statement.error(f"component option + {key} is not read")
        if key in ("FIXED", "COVER", "PLACED"):
            location = statement.point(None)
            orientation = statement.take()
            if orientation not in ORIENTATIONS:
                statement.error(f"bad orientation {orientation}")
            placement = f"{key} {point_text(location)} {orientation}"
            continue
        words = [key]
        while statement.peek() not in (None, "+"):
            words.append(statement.take())
        options.append(" ".join(words))
    return name, " ".join([master, placement] + sorted(options))


# DESIGN
class Design:
    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.other = Counter()
        self.declared = {}


def read_def(path, keep=frozenset()):
    if not Path(path).is_file():
        raise DefError(f"cannot read {path}: no such file")
    design = Design(path)
    section = None
    counted = 0
    ended = False
    for line, words in statements(path):
        if ended:
            raise DefError(f"{path}:{line}: statement after END DESIGN")
        if words[0] == "END":
            if words[1] == "DESIGN" and section is None:
                ended = True
                continue
            if words[1] != section:
                raise DefError(f"{path}:{line}: END {words[1]} inside {section or 'no section'}")
            declared = design.declared.get(section)
            if declared is not None and declared != counted:
                raise DefError(f"{path}: {section} declares {declared} entries and holds {counted}")
            section = None
            continue

        if section is None:
            if words[0] in SECTIONS:
                section = words[0]
                counted = 0
                if len(words) > 1:
                    try:
                        design.declared[section] = int(words[1])
                    except ValueError:
                        raise DefError(f"{path}:{line}: bad count in {' '.join(words)}")
            else:
                design.other[" ".join(words)] += 1
            continue

        counted += 1
        statement = Statement(words, path, line)
        if section in ("NETS", "SPECIALNETS"):
            name, net = read_net(statement, section == "SPECIALNETS", keep)
            if (section, name) in design.nets:
                raise DefError(f"{path}:{line}: net {name} twice in {section}")
            design.nets[(section, name)] = net
        elif section == "COMPONENTS":
            name, record = read_component(statement)
            if name in design.components:
                raise DefError(f"{path}:{line}: component {name} twice")
            design.components[name] = record
        elif section in ("PINS", "VIAS"):
            if words[0] != "-" or len(words) < 2:
                statement.error("an entry starts with '- name'")
            table = design.pins if section == "PINS" else design.vias
            table[words[1]] = " ".join(words[2:])
        else:
            if section != "PROPERTYDEFINITIONS" and words[0] != "-":
                statement.error("an entry starts with '-'")
            design.other[f"{section} {' '.join(words)}"] += 1
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in design.declared:
            raise DefError(f"{path}: no {needed} section")
    return design


# COMPARISON
def net_label(key):
    section, name = key
    return name if section == "NETS" else f"{name} (special)"


def listing(kind, where, first, second):
    lines = []
    for text, count in (first - second).most_common():
        lines.append(f"    {where}: {kind} only in the first ({count}x): {text}")
    for text, count in (second - first).most_common():
        lines.append(f"    {where}: {kind} only in the second ({count}x): {text}")
    if len(lines) > SHOWN:
        lines = lines[:SHOWN] + [f"    {where}: {len(lines) - SHOWN} more {kind} differences"]
    return lines


def compare_table(kind, first, second, differences):
    for name in sorted(first.keys() - second.keys()):
        differences.append(f"{kind} {name} only in the first")
    for name in sorted(second.keys() - first.keys()):
        differences.append(f"{kind} {name} only in the second")
    for name in sorted(first.keys() & second.keys()):
        if first[name] != second[name]:
            differences.append(f"{kind} {name}: '{first[name]}' against '{second[name]}'")


def compare(first, second, listed):
    differences = []
    notes = []
    changed_nets = []

    compared = 0
    found = set()
    for key in sorted(first.nets.keys() | second.nets.keys()):
        name = key[1]
        label = net_label(key)
        before = first.nets.get(key)
        after = second.nets.get(key)
        if name in listed:
            found.add(name)
            if before is None:
                notes.append(f"listed net {label} is new, {after.count} shapes")
            elif after is None:
                notes.append(f"listed net {label} is removed")
            else:
                wiring = "wiring differs" if before.wiring != after.wiring else "wiring unchanged"
                pins = "pins differ" if before.connections != after.connections else "pins unchanged"
                notes.append(f"listed net {label}: {wiring} ({before.count} to {after.count} shapes), {pins}")
            continue
        if before is None:
            differences.append(f"net {label} only in the second and not listed")
            continue
        if after is None:
            differences.append(f"net {label} only in the first and not listed")
            continue
        compared += 1
        faults = []
        if before.wiring != after.wiring:
            faults.append(f"wiring ({before.count} against {after.count} shapes)")
        if before.connections != after.connections:
            faults.append("pins")
        if before.attributes != after.attributes:
            faults.append(f"options '{' '.join(before.attributes)}' against '{' '.join(after.attributes)}'")
        if faults:
            differences.append(f"net {label} differs: {', '.join(faults)}")
            changed_nets.append(key)

    for name in sorted(listed - found):
        notes.append(f"listed net {name} is in neither DEF")

    compare_table("component", first.components, second.components, differences)
    compare_table("pin", first.pins, second.pins, differences)
    for text in sorted((first.other - second.other).keys()):
        differences.append(f"statement only in the first: {text}")
    for text in sorted((second.other - first.other).keys()):
        differences.append(f"statement only in the second: {text}")

    for name in sorted(first.vias.keys() & second.vias.keys()):
        if first.vias[name] != second.vias[name]:
            differences.append(f"via {name} is defined differently: '{first.vias[name]}' against '{second.vias[name]}'")
    for name in sorted(second.vias.keys() - first.vias.keys()):
        notes.append(f"via {name} is defined only in the second")
    for name in sorted(first.vias.keys() - second.vias.keys()):
        notes.append(f"via {name} is defined only in the first")
    return differences, notes, changed_nets, compared, len(found)


# Both files are read side by side, in two processes.
def read_both(first_path, second_path, keep=frozenset()):
    with ProcessPoolExecutor(max_workers=2) as pool:
        first = pool.submit(read_def, first_path, keep)
        second = pool.submit(read_def, second_path, keep)
        return first.result(), second.result()


def details(first_path, second_path, keys):
    first, second = read_both(first_path, second_path, frozenset(name for _, name in keys))
    lines = []
    for key in keys:
        label = net_label(key)
        lines += listing("shape", label, first.nets[key].elements, second.nets[key].elements)
        lines += listing("pin", label, first.nets[key].pins, second.nets[key].pins)
    return lines


def read_list(path):
    if not Path(path).is_file():
        raise DefError(f"cannot read the net list {path}: no such file")
    names = set()
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if len(text.split()) != 1:
                raise DefError(f"{path}: one net name a line, found '{text}'")
            names.add(text)
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring, pins and placement of two DEFs, "
                                                 "leaving out the listed nets.")
    parser.add_argument("first", help="the DEF of the release the change starts from")
    parser.add_argument("second", help="the changed DEF")
    parser.add_argument("--nets", help="file of the nets that the change may rewire, one a line")
    arguments = parser.parse_args()
    started = time.monotonic()

    listed = read_list(arguments.nets) if arguments.nets else set()
    first, second = read_both(arguments.first, arguments.second)
    print(f"read {arguments.first}: {len(first.nets)} nets, {len(first.components)} components, {len(first.pins)} pins")
    print(f"read {arguments.second}: {len(second.nets)} nets, {len(second.components)} components, {len(second.pins)} pins")

    differences, notes, changed_nets, compared, excluded = compare(first, second, listed)
    for note in notes:
        print(f"  note: {note}")
    shown = differences[:5 * SHOWN]
    for line in shown:
        print(f"  {line}")
    if len(differences) > len(shown):
        print(f"  {len(differences) - len(shown)} more differences")
    if changed_nets:
        for line in details(arguments.first, arguments.second, changed_nets[:SHOWN]):
            print(line)
    print(f"compared {compared} nets, {len(first.components)} components and {len(first.pins)} pins "
          f"in {time.monotonic() - started:.1f} s")

    if differences:
        kinds = Counter(text.split()[0] for text in differences)
        counts = ", ".join(f"{count} {kind}{'s' if count > 1 else ''}" for kind, count in kinds.items())
        print(f"WIRING DIFFERS: {counts} in {compared} nets compared, {excluded} listed nets excluded, "
              f"first: " + " | ".join(differences[:3]))
        sys.exit(1)
    print(f"WIRING UNCHANGED: {compared} nets compared, {excluded} listed nets excluded")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        fail(str(error))
    except Exception as error:
        fail(f"comparison stopped: {type(error).__name__}: {error}")
