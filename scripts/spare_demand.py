#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import math
import os
import re
import sys
from collections import Counter

MARGIN = 1.5
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FAMILY = re.compile(r"^([A-Z][A-Z0-9]*?)(x\d+(p\d+)?|xp\d+)f?_ASAP7_75t_(L|SL|R)$")

# Spare flop pins that keep their functional-mode value in every recipe
HELD = {"SE": 0, "SI": 0}

# RECIPES
# One list of alternatives for each master family, written in the cluster's
# kinds on the master's own pin names. A not() is realized by an inverter or
# by a NAND2 or NOR2 with its inputs joined, whichever keeps the cluster
# count lowest.
RECIPES = {
    "INV": [["Y = inv(A)"]],
    "BUF": [["Y = buf(A)"]],
    "NAND2": [["Y = nand2(A, B)"]],
    "NOR2": [["Y = nor2(A, B)"]],
    "AND2": [["Y = and2(A, B)"]],
    "OR2": [["Y = or2(A, B)"]],
    "XOR2": [["Y = xor2(A, B)"]],
    "AOI21": [["Y = aoi21(A1, A2, B)"]],
    "OAI21": [["Y = oai21(A1, A2, B)"]],
    "AOI22": [["Y = aoi22(A1, A2, B1, B2)"]],
    "OAI22": [["Y = oai22(A1, A2, B1, B2)"]],
    "DFFHQN": [["QN = flop(D)"]],
    "SDFH": [["QN = flop(D, SE, SI)"]],
    "DFFHQ": [["n1 = flop(D)", "Q = not(n1)"]],
    "XNOR2": [["n1 = xor2(A, B)", "Y = not(n1)"]],
    "NAND3": [
        ["n1 = nand2(A, B)", "n2 = not(n1)", "Y = nand2(n2, C)"],
        ["n1 = and2(A, B)", "Y = nand2(n1, C)"],
    ],
    "NOR3": [
        ["n1 = nor2(A, B)", "n2 = not(n1)", "Y = nor2(n2, C)"],
        ["n1 = or2(A, B)", "Y = nor2(n1, C)"],
    ],
    "AND3": [
        ["n1 = nand2(A, B)", "n2 = not(C)", "Y = nor2(n1, n2)"],
        ["n1 = and2(A, B)", "Y = and2(n1, C)"],
        ["n1 = and2(A, B)", "n2 = nand2(n1, C)", "Y = not(n2)"],
    ],
    "AND4": [
        ["n1 = nand2(A, B)", "n2 = nand2(C, D)", "Y = nor2(n1, n2)"],
        ["n1 = and2(A, B)", "n2 = and2(C, D)", "Y = and2(n1, n2)"],
    ],
    "OR3": [
        ["n1 = nor2(A, B)", "n2 = not(C)", "Y = nand2(n1, n2)"],
        ["n1 = or2(A, B)", "Y = or2(n1, C)"],
        ["n1 = or2(A, B)", "n2 = nor2(n1, C)", "Y = not(n2)"],
        ["n1 = nor2(A, B)", "n2 = not(C)", "Y = oai21(n2, n2, n1)"],
    ],
    "OR4": [
        ["n1 = nor2(A, B)", "n2 = nor2(C, D)", "Y = nand2(n1, n2)"],
        ["n1 = or2(A, B)", "n2 = or2(C, D)", "Y = or2(n1, n2)"],
    ],
    "AO21": [
        ["n1 = aoi21(A1, A2, B)", "Y = not(n1)"],
        ["n1 = and2(A1, A2)", "Y = or2(n1, B)"],
        ["n1 = nand2(A1, A2)", "n2 = not(B)", "Y = nand2(n1, n2)"],
        ["n1 = aoi22(A1, A2, B, B)", "Y = not(n1)"],
        ["n1 = nand2(A1, A2)", "n2 = not(B)", "Y = oai21(n2, n2, n1)"],
    ],
    "OA21": [
        ["n1 = oai21(A1, A2, B)", "Y = not(n1)"],
        ["n1 = or2(A1, A2)", "Y = and2(n1, B)"],
        ["n1 = nor2(A1, A2)", "n2 = not(B)", "Y = nor2(n1, n2)"],
        ["n1 = oai22(A1, A2, B, B)", "Y = not(n1)"],
        ["n1 = nor2(A1, A2)", "n2 = not(B)", "Y = aoi21(n2, n2, n1)"],
    ],
    "OA211": [
        ["n1 = nor2(A1, A2)", "n2 = nand2(B, C)", "Y = nor2(n1, n2)"],
        ["n1 = oai21(A1, A2, B)", "n2 = not(C)", "Y = nor2(n1, n2)"],
        ["n1 = and2(B, C)", "n2 = oai21(A1, A2, n1)", "Y = not(n2)"],
    ],
    "AO22": [
        ["n1 = aoi22(A1, A2, B1, B2)", "Y = not(n1)"],
        ["n1 = nand2(A1, A2)", "n2 = nand2(B1, B2)", "Y = nand2(n1, n2)"],
        ["n1 = and2(A1, A2)", "n2 = aoi21(B1, B2, n1)", "Y = not(n2)"],
    ],
    "OA22": [
        ["n1 = oai22(A1, A2, B1, B2)", "Y = not(n1)"],
        ["n1 = nor2(A1, A2)", "n2 = nor2(B1, B2)", "Y = nor2(n1, n2)"],
        ["n1 = or2(A1, A2)", "n2 = or2(B1, B2)", "Y = and2(n1, n2)"],
        ["n1 = or2(A1, A2)", "n2 = oai21(B1, B2, n1)", "Y = not(n2)"],
    ],
    "AO32": [
        ["n1 = and2(A1, A2)", "n2 = aoi22(n1, A3, B1, B2)", "Y = not(n2)"],
        ["n1 = nand2(A1, A2)", "n2 = not(A3)", "n3 = nand2(B1, B2)", "Y = oai21(n1, n2, n3)"],
        ["n1 = nand2(A1, A2)", "n2 = not(A3)", "n3 = nand2(B1, B2)", "Y = oai22(n1, n2, n3, n3)"],
        ["n1 = nand2(A1, A2)", "n2 = not(n1)", "n3 = nand2(n2, A3)", "n4 = nand2(B1, B2)",
         "Y = nand2(n3, n4)"],
        ["n1 = and2(A1, A2)", "n2 = nand2(n1, A3)", "n3 = nand2(B1, B2)", "Y = nand2(n2, n3)"],
        ["n1 = nand2(A1, A2)", "n2 = not(n1)", "n3 = aoi22(n2, A3, B1, B2)", "Y = not(n3)"],
        ["n1 = and2(A1, A2)", "n2 = and2(B1, B2)", "n3 = aoi21(n1, A3, n2)", "Y = not(n3)"],
    ],
    "AO221": [
        ["n1 = aoi21(A1, A2, C)", "n2 = nand2(B1, B2)", "Y = nand2(n1, n2)"],
        ["n1 = aoi22(A1, A2, B1, B2)", "n2 = not(C)", "Y = nand2(n1, n2)"],
        ["n1 = aoi22(A1, A2, B1, B2)", "n2 = not(n1)", "Y = or2(n2, C)"],
        ["n1 = nand2(A1, A2)", "n2 = nand2(B1, B2)", "n3 = nand2(n1, n2)", "n4 = nor2(n3, C)",
         "Y = not(n4)"],
        ["n1 = nand2(A1, A2)", "n2 = nand2(B1, B2)", "n3 = and2(n1, n2)", "n4 = not(C)",
         "Y = nand2(n3, n4)"],
    ],
    "AO33": [
        ["n1 = and2(A1, A2)", "n2 = and2(B1, B2)", "n3 = aoi22(n1, A3, n2, B3)", "Y = not(n3)"],
        ["n1 = nand2(A1, A2)", "n2 = not(A3)", "n3 = nand2(B1, B2)", "n4 = not(B3)",
         "Y = oai22(n1, n2, n3, n4)"],
        ["n1 = nand2(A1, A2)", "n2 = not(A3)", "n3 = and2(B1, B2)", "n4 = nand2(n3, B3)",
         "Y = oai21(n1, n2, n4)"],
        ["n1 = nand2(A1, A2)", "n2 = not(A3)", "n3 = nand2(B1, B2)", "n4 = not(n3)",
         "n5 = nand2(n4, B3)", "Y = oai21(n1, n2, n5)"],
        ["n1 = and2(A1, A2)", "n2 = nand2(n1, A3)", "n3 = and2(B1, B2)", "n4 = nand2(n3, B3)",
         "Y = nand2(n2, n4)"],
        ["n1 = nand2(A1, A2)", "n2 = not(n1)", "n3 = nand2(n2, A3)", "n4 = nand2(B1, B2)",
         "n5 = not(n4)", "n6 = nand2(n5, B3)", "Y = nand2(n3, n6)"],
    ],
    "AO331": [
        ["n1 = and2(A1, A2)", "n2 = and2(B1, B2)", "n3 = aoi22(n1, A3, n2, B3)", "n4 = not(C)",
         "Y = nand2(n3, n4)"],
        ["n1 = and2(B1, B2)", "n2 = aoi21(n1, B3, C)", "n3 = nand2(A1, A2)", "n4 = not(A3)",
         "Y = oai21(n3, n4, n2)"],
        ["n1 = nand2(B1, B2)", "n2 = not(n1)", "n3 = aoi21(n2, B3, C)", "n4 = nand2(A1, A2)",
         "n5 = not(A3)", "Y = oai21(n4, n5, n3)"],
        ["n1 = and2(A1, A2)", "n2 = aoi21(n1, A3, C)", "n3 = and2(B1, B2)", "n4 = nand2(n3, B3)",
         "Y = nand2(n2, n4)"],
        ["n1 = nand2(A1, A2)", "n2 = not(n1)", "n3 = aoi21(n2, A3, C)", "n4 = nand2(B1, B2)",
         "n5 = not(n4)", "n6 = nand2(n5, B3)", "Y = nand2(n3, n6)"],
        ["n1 = nand2(B1, B2)", "n2 = not(B3)", "n3 = nor2(n1, n2)", "n4 = nor2(n3, C)",
         "n5 = nand2(A1, A2)", "n6 = not(A3)", "Y = oai21(n5, n6, n4)"],
        ["n1 = nand2(A1, A2)", "n2 = not(n1)", "n3 = nand2(n2, A3)", "n4 = nand2(B1, B2)",
         "n5 = not(n4)", "n6 = nand2(n5, B3)", "n7 = nand2(n3, n6)", "n8 = nor2(n7, C)",
         "Y = not(n8)"],
    ],
    "AO332": [
        ["n1 = and2(A1, A2)", "n2 = and2(B1, B2)", "n3 = aoi22(n1, A3, n2, B3)",
         "n4 = nand2(C1, C2)", "Y = nand2(n3, n4)"],
        ["n1 = and2(B1, B2)", "n2 = aoi22(n1, B3, C1, C2)", "n3 = nand2(A1, A2)", "n4 = not(A3)",
         "Y = oai21(n3, n4, n2)"],
        ["n1 = nand2(B1, B2)", "n2 = not(n1)", "n3 = aoi22(n2, B3, C1, C2)", "n4 = nand2(A1, A2)",
         "n5 = not(A3)", "Y = oai21(n4, n5, n3)"],
        ["n1 = and2(A1, A2)", "n2 = aoi22(n1, A3, C1, C2)", "n3 = nand2(B1, B2)", "n4 = not(n3)",
         "n5 = nand2(n4, B3)", "Y = nand2(n2, n5)"],
        ["n1 = nand2(A1, A2)", "n2 = not(n1)", "n3 = aoi22(n2, A3, C1, C2)", "n4 = nand2(B1, B2)",
         "n5 = not(n4)", "n6 = nand2(n5, B3)", "Y = nand2(n3, n6)"],
        ["n1 = nand2(A1, A2)", "n2 = not(A3)", "n3 = nand2(B1, B2)", "n4 = not(B3)",
         "n5 = oai22(n1, n2, n3, n4)", "n6 = not(n5)", "n7 = nand2(C1, C2)", "Y = nand2(n6, n7)"],
        ["n1 = nand2(A1, A2)", "n2 = not(n1)", "n3 = nand2(n2, A3)", "n4 = nand2(B1, B2)",
         "n5 = not(n4)", "n6 = nand2(n5, B3)", "n7 = nand2(n3, n6)", "n8 = not(n7)",
         "n9 = nand2(C1, C2)", "Y = nand2(n8, n9)"],
    ],
    "OA332": [
        ["n1 = or2(A1, A2)", "n2 = or2(B1, B2)", "n3 = oai22(n1, A3, n2, B3)",
         "n4 = nor2(C1, C2)", "Y = nor2(n3, n4)"],
        ["n1 = or2(B1, B2)", "n2 = oai22(n1, B3, C1, C2)", "n3 = nor2(A1, A2)", "n4 = not(A3)",
         "Y = aoi21(n3, n4, n2)"],
        ["n1 = nor2(B1, B2)", "n2 = not(n1)", "n3 = oai22(n2, B3, C1, C2)", "n4 = nor2(A1, A2)",
         "n5 = not(A3)", "Y = aoi21(n4, n5, n3)"],
        ["n1 = nor2(A1, A2)", "n2 = not(A3)", "n3 = nor2(B1, B2)", "n4 = not(B3)",
         "n5 = aoi22(n1, n2, n3, n4)", "n6 = not(n5)", "n7 = nor2(C1, C2)", "Y = nor2(n6, n7)"],
        ["n1 = nor2(A1, A2)", "n2 = not(n1)", "n3 = nor2(n2, A3)", "n4 = nor2(B1, B2)",
         "n5 = not(n4)", "n6 = nor2(n5, B3)", "n7 = nor2(n3, n6)", "n8 = not(n7)",
         "n9 = nor2(C1, C2)", "Y = nor2(n8, n9)"],
    ],
}
NOT_FORMS = (("inv", "{0} = inv({1})"), ("nand2", "{0} = nand2({1}, {1})"), ("nor2", "{0} = nor2({1}, {1})"))
GATE = re.compile(r"^(\w+) = (\w+)\(([\w, ]*)\)$")


class DemandError(Exception):
    pass


# LIBERTY
def expression(text):
    tokens = re.findall(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise DemandError(f"cannot read the Liberty function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise DemandError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise DemandError(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = unary()
        while peek() is not None and (peek() in "*&" or peek() in "(!" or re.match(r"[A-Za-z_01]", peek())):
            if peek() in "*&":
                take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() is not None and peek() in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise DemandError(f"cannot read the Liberty function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in values:
            raise DemandError(f"Liberty function uses '{tree[1]}', which has no value")
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DemandError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = group = None
        with opener(path, "rt") as handle:
            for line in handle:
                header = re.match(r"\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", line)
                if header and depth == 1:
                    cell = group = None
                    if header.group(1) == "cell" and header.group(2) not in cells:
                        cell = {"inputs": [], "outputs": {}, "ff": None, "other": []}
                        cells[header.group(2)] = cell
                elif header and depth == 2 and cell is not None:
                    group = header.groups()
                    if group[0] == "ff":
                        cell["ff"] = {"state": [name.strip() for name in group[1].split(",")]}
                    elif group[0] in ("latch", "statetable", "bus", "bundle"):
                        cell["other"].append(group[0])
                elif depth == 3 and cell is not None and group is not None:
                    attribute = re.match(r"\s*(direction|function|clocked_on|next_state|clear|preset)"
                                         r"\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if attribute and group[0] == "pin":
                        name, value = attribute.groups()
                        if name == "direction" and value == "input":
                            cell["inputs"].append(group[1])
                        elif name == "function":
                            cell["outputs"][group[1]] = value
                    elif attribute and group[0] == "ff":
                        cell["ff"][attribute.group(1)] = attribute.group(2)
                depth += line.count("{") - line.count("}")
                if depth < 0:
                    raise DemandError(f"unbalanced braces in {path}")
        if depth != 0:
            raise DemandError(f"unbalanced braces in {path}")
    return cells


def behaviour(name, cells):
    # Output functions of a cell, a flop's taken after one rising edge, with
    # the clock pin left out of the logic inputs.
    if name not in cells:
        raise DemandError(f"master {name} is in no Liberty file given")
    cell = cells[name]
    if cell["other"]:
        raise DemandError(f"{name} has a {cell['other'][0]} group, which no spare can stand for")
    if not cell["outputs"]:
        raise DemandError(f"{name} has no output function in the Liberty")
    trees = {pin: expression(text) for pin, text in cell["outputs"].items()}
    inputs = list(cell["inputs"])
    ff = cell["ff"]
    if ff is not None:
        if ff.get("clear") or ff.get("preset"):
            raise DemandError(f"{name} has an asynchronous set or reset, which the spare flop lacks")
        if ff.get("clocked_on") != "CLK" or "next_state" not in ff:
            raise DemandError(f"{name} is not a rising-edge flop on CLK, as the spare flop is")
        inputs.remove("CLK")
        if len(ff["state"]) != 2:
            raise DemandError(f"cannot read the ff group of {name}")
        state = expression(ff["next_state"])
        trees = {pin: substitute(tree, {ff["state"][0]: state, ff["state"][1]: ("not", state)})
                 for pin, tree in trees.items()}
    return inputs, trees


def substitute(tree, replacement):
    if tree[0] == "pin" and tree[1] in replacement:
        return replacement[tree[1]]
    if tree[0] in ("pin", "const"):
        return tree
    return (tree[0],) + tuple(substitute(branch, replacement) for branch in tree[1:])


# RECIPE CHECK
def truth_table(inputs):
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    values = {}
    for index, pin in enumerate(inputs):
        values[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    return values, mask


def realize(gates, values, mask, kinds):
    nets = dict(values)
    for gate in gates:
        output, kind, arguments = parse_gate(gate)
        if output in nets:
            raise DemandError(f"recipe gate '{gate}' drives '{output}' a second time")
        if kind not in kinds:
            raise DemandError(f"recipe gate '{gate}' names no kind of the cluster")
        inputs, trees = kinds[kind]
        if len(arguments) > len(inputs):
            raise DemandError(f"recipe gate '{gate}' has more inputs than {kind}")
        bound = {}
        for index, pin in enumerate(inputs):
            if index < len(arguments):
                if arguments[index] not in nets:
                    raise DemandError(f"recipe gate '{gate}' reads '{arguments[index]}' before it is driven")
                bound[pin] = nets[arguments[index]]
            elif pin in HELD:
                bound[pin] = mask if HELD[pin] else 0
            else:
                raise DemandError(f"recipe gate '{gate}' leaves input {pin} of {kind} open")
        if len(trees) != 1:
            raise DemandError(f"kind {kind} has more than one output")
        nets[output] = evaluate(next(iter(trees.values())), bound, mask)
    return nets


def parse_gate(gate):
    match = GATE.match(gate)
    if not match:
        raise DemandError(f"cannot read the recipe gate '{gate}'")
    arguments = [name.strip() for name in match.group(3).split(",") if name.strip()]
    return match.group(1), match.group(2), arguments


def check_recipe(master, gates, cells, kinds):
    inputs, trees = behaviour(master, cells)
    values, mask = truth_table(inputs)
    nets = realize(gates, values, mask, kinds)
    for pin, tree in trees.items():
        if pin not in nets:
            raise DemandError(f"recipe for {master} does not drive output {pin}")
        if nets[pin] != evaluate(tree, values, mask):
            raise DemandError(f"recipe for {master} does not give the function of {pin}: {'; '.join(gates)}")


def variants(recipe):
    # Every not() of a recipe takes the same form, so that one master has one
    # recipe.
    if not any(" = not(" in gate for gate in recipe):
        return [recipe]
    found = []
    for _, form in NOT_FORMS:
        expanded = []
        for gate in recipe:
            match = re.match(r"^(\w+) = not\((\w+)\)$", gate)
            expanded.append(form.format(match.group(1), match.group(2)) if match else gate)
        found.append(expanded)
    return found


def usage(gates):
    return Counter(parse_gate(gate)[1] for gate in gates)


# NETLIST DIFFERENCE
def components(path):
    if not os.path.isfile(path):
        raise DemandError(f"no DEF {path}")
    found = {}
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                header = re.match(r"^COMPONENTS (\d+) ;", line)
                if header:
                    declared = int(header.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            start = re.match(r"^\s*- (\S+) (\S+)", line)
            if start:
                found[start.group(1).replace("\\", "")] = start.group(2)
            elif line.strip() and not line.strip().startswith("+"):
                raise DemandError(f"cannot read the component line '{line.strip()[:60]}' in {path}")
    if declared is None:
        raise DemandError(f"no COMPONENTS section in {path}")
    if len(found) != declared:
        raise DemandError(f"{path} declares {declared} components, {len(found)} read")
    return found


def added_cells(patch_path, changed_def, base_def, expected_repair):
    if not os.path.isfile(patch_path):
        raise DemandError(f"no patch {patch_path}")
    patch = json.load(open(patch_path))
    for key in ("new_cells", "cells_added", "new_registers"):
        if key not in patch:
            raise DemandError(f"{patch_path} has no '{key}'")
    netlist = {cell["name"]: cell["master"] for cell in patch["new_cells"]}
    if len(netlist) != patch["cells_added"]:
        raise DemandError(f"{patch_path} lists {len(netlist)} new cells against cells_added {patch['cells_added']}")
    registers = [cell["name"] for cell in patch["new_cells"] if cell["role"] == "register"]
    if sorted(registers) != sorted(cell["name"] for cell in patch["new_registers"]):
        raise DemandError(f"{patch_path}: registers among new_cells differ from new_registers")

    changed = components(changed_def)
    base = components(base_def)
    missing = [name for name in netlist if name not in changed]
    if missing:
        raise DemandError(f"{len(missing)} new cells are not in {changed_def}, first {missing[0]}")
    relaid = Counter((netlist[name], changed[name]) for name in netlist if changed[name] != netlist[name])
    repair = {name: master for name, master in changed.items()
              if name not in base and name not in netlist and not PHYSICAL.match(master)}
    if expected_repair is not None and len(repair) != expected_repair:
        raise DemandError(f"{len(repair)} repair cells found, {expected_repair} expected")
    return netlist, registers, repair, relaid


# CLUSTER COUNT
def clusters_for(need, per_cluster):
    return max(math.ceil(MARGIN * need[kind] / per_cluster[kind]) if need[kind] else 0
               for kind in per_cluster)


def choose(choices, fixed, per_cluster):
    # Exhaustive search over one recipe a family for the lowest cluster
    # count. Recipes with fewer cells are tried first, so among equal counts
    # the first found is also lean.
    order = sorted(choices, key=lambda family: (-choices[family][0], family))
    counts = [choices[family][0] for family in order]
    options = [sorted(choices[family][1], key=lambda option: sum(option[1].values())) for family in order]
    kinds = list(per_cluster)
    clusters = clusters_for(fixed, per_cluster)
    while True:
        capacity = [math.floor(clusters * per_cluster[kind] / MARGIN) - fixed[kind] for kind in kinds]
        if min(capacity) >= 0:
            found = feasible(counts, options, kinds, per_cluster, capacity)
            if found is not None:
                return clusters, {family: options[depth][index][0] for depth, (family, index)
                                  in enumerate(zip(order, found))}
        clusters += 1


def feasible(counts, options, kinds, per_cluster, capacity):
    # Each bound sums the per-cluster shares of a group of kinds, which no
    # choice of the remaining families can bring below its least value.
    groups = [[k] for k in range(len(kinds))] + [list(range(len(kinds)))]
    groups.append([k for k, kind in enumerate(kinds) if kind in dict(NOT_FORMS)])
    vectors = [[[count * option[1].get(kind, 0) for kind in kinds] for option in family]
               for count, family in zip(counts, options)]
    weight = [1.0 / per_cluster[kind] for kind in kinds]
    least = []
    for group in groups:
        suffix = [0.0] * (len(counts) + 1)
        for depth in range(len(counts) - 1, -1, -1):
            suffix[depth] = suffix[depth + 1] + min(sum(vector[k] * weight[k] for k in group)
                                                    for vector in vectors[depth])
        least.append(suffix)
    failed = set()

    def step(depth, left):
        if depth == len(counts):
            return []
        for group, suffix in zip(groups, least):
            if suffix[depth] > sum(left[k] * weight[k] for k in group) + 1e-9:
                return None
        state = (depth, tuple(left))
        if state in failed:
            return None
        for index, vector in enumerate(vectors[depth]):
            after = [room - used for room, used in zip(left, vector)]
            if min(after) < 0:
                continue
            rest = step(depth + 1, after)
            if rest is not None:
                return [index] + rest
        failed.add(state)
        return None

    return step(0, list(capacity))


def summary(gates):
    # A gate with all its inputs joined is named as the inverter it stands for
    used = Counter()
    for gate in gates:
        _, kind, arguments = parse_gate(gate)
        joined = len(arguments) > 1 and len(set(arguments)) == 1
        used[f"{kind} as inv" if joined else kind] += 1
    return " + ".join(f"{used[kind]} {kind}" if used[kind] > 1 else kind for kind in used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json of the functional ECO")
    parser.add_argument("--changed-def", required=True, help="final DEF after the ECO")
    parser.add_argument("--base-def", required=True, help="final DEF before the ECO")
    parser.add_argument("--cluster", required=True, help="spare cluster table (kind,master,count)")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every master")
    parser.add_argument("--expect-repair", type=int, help="number of repair cells the ECO added")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.cluster):
            raise DemandError(f"no cluster table {args.cluster}")
        rows = list(csv.DictReader(open(args.cluster)))
        if not rows or set(rows[0]) != {"kind", "master", "count"}:
            raise DemandError(f"{args.cluster} must have the columns kind,master,count")
        per_cluster = {row["kind"]: int(row["count"]) for row in rows}
        cluster_master = {row["kind"]: row["master"] for row in rows}

        cells = read_liberty(args.liberty)
        kinds = {kind: behaviour(master, cells) for kind, master in cluster_master.items()
                 if not kind.startswith("tie_")}
        netlist, registers, repair, relaid = added_cells(args.patch, args.changed_def, args.base_def,
                                                         args.expect_repair)

        # RECIPE CHECK ON EVERY MASTER OF A FAMILY
        checked = 0
        for master in sorted(cells):
            match = FAMILY.match(master)
            if match and match.group(1) in RECIPES:
                for recipe in RECIPES[match.group(1)]:
                    for gates in variants(recipe):
                        check_recipe(master, gates, cells, kinds)
                        checked += 1

        # RECIPES BY MASTER
        repair_count = Counter(repair.values())
        demand = Counter(netlist.values()) + repair_count
        families = {}
        for master in sorted(demand):
            match = FAMILY.match(master)
            family = match.group(1) if match else None
            if family not in RECIPES:
                raise DemandError(f"no recipe for master {master}")
            families.setdefault(family, []).append(master)

        choices = {}
        fixed = Counter({kind: 0 for kind in per_cluster})
        for family, masters in families.items():
            options = []
            for recipe in RECIPES[family]:
                for gates in variants(recipe):
                    used = usage(gates)
                    if all(used != other for _, other in options):
                        options.append((gates, used))
            options = [option for option in options if not any(
                other[1] != option[1] and all(other[1][kind] <= option[1][kind] for kind in other[1])
                for other in options)]
            count = sum(demand[master] for master in masters)
            if len(options) == 1:
                for kind, number in options[0][1].items():
                    fixed[kind] += count * number
            choices[family] = (count, options)

        searched = {family: choice for family, choice in choices.items() if len(choice[1]) > 1}
        south_clusters, picked = choose(searched, fixed, per_cluster)
        recipe_of = {family: picked.get(family, choice[1][0][0]) for family, choice in choices.items()}
    except DemandError as error:
        sys.exit(f"spare_demand.py: {error}")

    # NEED AND PROVISION
    need = Counter({kind: 0 for kind in per_cluster})
    table = []
    for family, masters in sorted(families.items()):
        gates = recipe_of[family]
        for master in masters:
            count = demand[master]
            for kind, number in usage(gates).items():
                need[kind] += count * number
            table.append({"master": master, "count": count, "repair": repair_count[master],
                          "recipe": summary(gates), "gates": gates})
    table.sort(key=lambda row: (-row["count"], row["master"]))
    provided = {kind: south_clusters * per_cluster[kind] for kind in per_cluster}
    if clusters_for(need, per_cluster) != south_clusters:
        sys.exit("spare_demand.py: recipe choice and cluster count disagree")

    print(f"recipes checked against the Liberty: {checked}")
    print(f"added cells: {len(netlist)} from the netlist ({len(registers)} registers), {len(repair)} repair "
          f"({', '.join(f'{master} x{count}' for master, count in sorted(repair_count.items()))})")
    for (before, after), count in sorted(relaid.items()):
        print(f"  note: {count} x {before} lies as {after} in the ECO layout")
    print()
    print(f"{'master':<24} {'count':>5} {'repair':>6}  recipe")
    for row in table:
        print(f"{row['master']:<24} {row['count']:>5} {row['repair'] or '':>6}  {row['recipe']}")
    print()
    print(f"{'kind':<8} {'per cluster':>11} {'need':>5} {'clusters at ' + str(MARGIN) + 'x':>16} "
          f"{'provided':>8} {'unused':>6}")
    for kind in per_cluster:
        clusters = math.ceil(MARGIN * need[kind] / per_cluster[kind])
        print(f"{kind:<8} {per_cluster[kind]:>11} {need[kind]:>5} {clusters:>16} {provided[kind]:>8} "
              f"{provided[kind] - need[kind]:>6}")
    print(f"\nsouth_clusters {south_clusters} (largest of the kinds above)")

    result = {
        "generated": f"generated by scripts/spare_demand.py from {args.patch}, {args.changed_def}, "
                     f"{args.base_def}, {args.cluster} and the Liberty of every master",
        "added_cells": {"netlist": len(netlist), "registers": len(registers), "repair": len(repair)},
        "repair_masters": dict(sorted(repair_count.items())),
        "margin": MARGIN,
        "choice": "one recipe a master family, chosen by exhaustive search for the lowest cluster count, "
                  "recipes with fewer cells tried first",
        "masters": table,
        "need": dict(need),
        "clusters_by_kind": {kind: math.ceil(MARGIN * need[kind] / per_cluster[kind]) for kind in per_cluster},
        "per_cluster": per_cluster,
        "provided": provided,
        "south_clusters": south_clusters,
    }
    with open(args.output, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
