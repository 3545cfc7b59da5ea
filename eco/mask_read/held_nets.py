#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class DefError(Exception):
    pass


# DEF SECTIONS
def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise DefError(f"no {name} section")
    return start, end


def entries(body):
    result = []
    for chunk in re.split(r"(?m)^\s*-\s+", body)[1:]:
        chunk = chunk.rstrip()
        if not chunk.endswith(";"):
            raise DefError(f"an entry does not end with ';': {chunk[:80]}")
        name = chunk.split(None, 1)[0]
        result.append((name, chunk))
    return result


def read_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise DefError(f"{path} names no net")
    return names


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


# WIDTHS
def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    if not widths:
        raise DefError("the LEF files give no routing layer width")
    return widths


def rule_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for rule in re.split(r"(?m)^\s*-\s+", match.group(1))[1:]:
            name = rule.split(None, 1)[0]
            rules[name] = {layer: int(width) for layer, width in
                           re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule)}
    return rules


# REGULAR WIRING AS SPECIAL WIRING
# A regular segment ends half its width past each point, and a special one
# at the point, so every point gets that extension written out.
def special_entry(name, chunk, widths, rules, units):
    tokens = re.findall(r"\(|\)|[^\s()]+", chunk[len(name):].rstrip(";"))
    header, wiring = [], []
    position = 0
    rule = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            header.append(" ".join(tokens[position:close + 1]))
            position = close + 1
        elif token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER"):
            wiring = tokens[position + 2:]
            break
        elif token == "+" and tokens[position + 1] == "NONDEFAULTRULE":
            rule = tokens[position + 2]
            position += 3
        elif token == "+" and tokens[position + 1] in ("USE", "SOURCE", "WEIGHT"):
            header.append(" ".join(tokens[position:position + 3]))
            position += 3
        else:
            raise DefError(f"net {name}: cannot read '{token}' in its header")
    if rule is not None and rule not in rules:
        raise DefError(f"net {name}: no rule {rule}")

    elements = []
    current = []
    for token in wiring:
        if token == "NEW":
            elements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        elements.append(current)

    paths, rects = [], []
    for element in elements:
        if not element:
            continue
        layer = element[0]
        if rule is not None and layer in rules[rule]:
            width = rules[rule][layer]
        elif layer in widths:
            width = round(widths[layer] * units)
        else:
            raise DefError(f"net {name}: no width for layer {layer}")
        points, via, rect = [], None, None
        last = None
        position = 1
        if len(element) > 1 and element[1] == "TAPER":
            width = round(widths[layer] * units)
            position = 2
        while position < len(element):
            token = element[position]
            if token == "(":
                close = element.index(")", position)
                values = element[position + 1:close]
                if len(values) not in (2, 3):
                    raise DefError(f"net {name}: cannot read point {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else width // 2
                last = (x, y)
                points.append((x, y, extension))
                position = close + 1
            elif token == "RECT":
                if element[position + 1] != "(" or element[position + 6] != ")":
                    raise DefError(f"net {name}: cannot read a RECT")
                rect = [int(value) for value in element[position + 2:position + 6]]
                position += 7
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
                raise DefError(f"net {name}: {token} in its wiring is not handled")
            else:
                if via is not None:
                    raise DefError(f"net {name}: two vias in one element")
                via = token
                position += 1
        if rect is not None:
            if len(points) != 1 or via is not None:
                raise DefError(f"net {name}: a RECT must follow a single point")
            x, y, _ = points[0]
            rects.append(f"+ RECT {layer} ( {x + rect[0]} {y + rect[1]} ) ( {x + rect[2]} {y + rect[3]} )")
            continue
        if not points:
            raise DefError(f"net {name}: an element without a point")
        if len(points) == 1:
            text = f"{layer} 0 ( {points[0][0]} {points[0][1]} )"
            if via is None:
                raise DefError(f"net {name}: a single point without a via")
        else:
            text = f"{layer} {width} " + " ".join(f"( {x} {y} {extension} )" for x, y, extension in points)
        if via is not None:
            text += f" {via}"
        paths.append(text)

    lines = [f"    - {name} " + " ".join(header)]
    if paths:
        lines.append("      + ROUTED " + paths[0])
        lines += [f"      NEW {path}" for path in paths[1:]]
    lines += [f"      {rect}" for rect in rects]
    lines[-1] += " ;"
    return "\n".join(lines)


def hold(arguments):
    text = Path(arguments.def_file).read_text()
    changed = {def_name(name) for name in read_list(arguments.nets)}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(arguments.lef)
    rules = rule_widths(text)

    start, end = sections(text, "NETS")
    kept, held = [], []
    for name, chunk in entries(text[start.end():end.start()]):
        if name in changed:
            kept.append(f"    - {chunk}")
        else:
            held.append(special_entry(name, chunk, widths, rules, units))
    missing = changed - {name for name, _ in entries(text[start.end():end.start()])}
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in the DEF, for example {sorted(missing)[0]}")
    text = text[:start.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[end.start():]

    start, end = sections(text, "SPECIALNETS")
    count = int(start.group(1))
    body = text[start.end():end.start()].rstrip("\n")
    text = text[:start.start()] + f"SPECIALNETS {count + len(held)} ;" + body + "\n" + \
        "\n".join(held) + "\n" + text[end.start():]
    Path(arguments.out).write_text(text)
    print(f"held_nets.py: {len(held)} nets held as special wiring, {len(kept)} left to route")


# SPLICE
def splice(arguments):
    edited = Path(arguments.def_file).read_text()
    routed = Path(arguments.routed).read_text()
    changed = {def_name(name) for name in read_list(arguments.nets)}

    start, end = sections(routed, "NETS")
    wiring = {name: chunk for name, chunk in entries(routed[start.end():end.start()])}
    missing = changed - wiring.keys()
    if missing:
        raise DefError(f"the routed DEF lacks {len(missing)} listed nets, for example {sorted(missing)[0]}")
    unrouted = [name for name in changed if "+ ROUTED" not in wiring[name]
                and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", wiring[name].split("+", 1)[0])) > 1]
    if unrouted:
        raise DefError(f"{len(unrouted)} listed nets have no wiring, for example {sorted(unrouted)[0]}")

    start, end = sections(edited, "NETS")
    lines, replaced = [], 0
    for name, chunk in entries(edited[start.end():end.start()]):
        if name in changed:
            chunk = wiring[name]
            replaced += 1
        lines.append(f"    - {chunk}")
    if replaced != len(changed):
        raise DefError(f"{len(changed) - replaced} listed nets are not in the edited DEF")
    text = edited[:start.start()] + f"NETS {len(lines)} ;\n" + "\n".join(lines) + "\n" + edited[end.start():]

    # The router may define vias of its own.
    old_vias = sections(text, "VIAS")
    new_vias = sections(routed, "VIAS")
    old_body = text[old_vias[0].end():old_vias[1].start()]
    new_body = routed[new_vias[0].end():new_vias[1].start()]
    old_names = {name for name, _ in entries(old_body)}
    added = [(name, chunk) for name, chunk in entries(new_body) if name not in old_names]
    if added:
        body = old_body.rstrip("\n") + "\n" + "\n".join(f"    - {chunk}" for _, chunk in added) + "\n"
        text = text[:old_vias[0].start()] + f"VIAS {len(old_names) + len(added)} ;" + body + text[old_vias[1].start():]
    Path(arguments.out).write_text(text)
    print(f"held_nets.py: wiring of {replaced} nets spliced in, {len(added)} vias added")


def main():
    parser = argparse.ArgumentParser(description="Hold every net but the listed ones as special wiring, "
                                                 "or splice the listed nets' routing back.")
    commands = parser.add_subparsers(dest="command", required=True)
    holder = commands.add_parser("hold")
    holder.add_argument("def_file")
    holder.add_argument("--nets", required=True)
    holder.add_argument("--lef", nargs="+", required=True)
    holder.add_argument("--out", required=True)
    holder.set_defaults(run=hold)
    splicer = commands.add_parser("splice")
    splicer.add_argument("def_file")
    splicer.add_argument("--routed", required=True)
    splicer.add_argument("--nets", required=True)
    splicer.add_argument("--out", required=True)
    splicer.set_defaults(run=splice)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"held_nets.py: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
