#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from gds_compare import compare_structure, difference_text, fail, layer_differences, layer_keys, load, shapes_by_layer

SHOWN = 40
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


# LAYER NAMES
# The technology's stream map names the layers that the flow writes, and the
# layer properties name the rest, so the technology file wins where both
# name a layer (7/0 is GATE there and Gate drawing in the properties).
def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")


def layer_names(technology):
    names = {}
    root = read_xml(technology)
    mapping = root.findtext("reader-options/lefdef/layer-map")
    if not mapping:
        fail(f"{technology} has no stream layer map")
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"cannot read the stream layer map of {technology}")

    properties = root.findtext("layer-properties_file")
    if properties:
        for entry in read_xml(Path(technology).parent / properties).iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            if not source or not text:
                continue
            purpose = PURPOSES.get(text[-1].lower())
            name = text[0] + purpose if purpose is not None and len(text) == 2 else " ".join(text)
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def allowed_layers(text, names):
    lookup = {name.upper(): layer for layer, name in names.items()}
    allowed = set()
    for word in filter(None, (part.strip() for part in text.split(","))):
        number = re.fullmatch(r"(\d+)/(\d+)", word)
        if number:
            allowed.add((int(number.group(1)), int(number.group(2))))
        elif word.upper() in lookup:
            allowed.add(lookup[word.upper()])
        else:
            fail(f"--allow names {word}, which the layer map does not have")
    return allowed


# CELLS
def check_cell(first, second, name, title, distinct=False):
    lines, summary = compare_structure(first, second, name, distinct)
    print(f"cell {name}, {title}: {summary}, {len(lines)} differences")
    for line in lines[:SHOWN]:
        print(line)
    if len(lines) > SHOWN:
        print(f"  {len(lines) - SHOWN} more lines")
    return lines


def repeated_cells(layout, name):
    names = {layout.cell(index).name for index in layout.cell(name).called_cells()} | {name}
    count = 0
    for cell in names:
        shapes = shapes_by_layer(layout, layout.cell(cell))
        count += any(number > 1 for texts in shapes.values() for number in texts.values())
    return count


# LAYERS
# The XOR runs on one core whatever the shape store's thread count, so the
# layers are shared out among forked processes, which read the layouts
# loaded before the fork. Each process keeps one store for all its layers,
# because building the store's hierarchy costs as much as a layer's XOR.
LAYOUTS = ()


def xor_layers(layers):
    first, second = LAYOUTS
    return layer_differences(first, second, 1, layers)[0]


def mask_differences(first, second, threads):
    global LAYOUTS
    LAYOUTS = (first, second)
    layers = sorted(layer_keys(first).keys() | layer_keys(second).keys())
    groups = [layers[start::threads] for start in range(threads)]
    with ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as pool:
        results = list(pool.map(xor_layers, groups))
    return sorted(item for result in results for item in result), len(layers)


def main():
    default_technology = None
    if os.environ.get("FLOW_HOME"):
        default_technology = f"{os.environ['FLOW_HOME']}/platforms/asap7/KLayout/asap7.lyt"
    parser = argparse.ArgumentParser(description="List the mask layers that differ between two GDS files "
                                                 "and fail on a change outside the allowed layers.")
    parser.add_argument("first", help="the GDS of the release the change starts from")
    parser.add_argument("second", help="the changed GDS")
    parser.add_argument("--allow", default="", help="layers that may change, by name or number, comma separated")
    parser.add_argument("--same-cell", action="append", default=[], metavar="CELL",
                        help="a cell whose subtree must be equal in both files")
    parser.add_argument("--cell-source", action="append", default=[], metavar="CELL=GDS",
                        help="a cell of the second file whose subtree must equal that of its own GDS")
    parser.add_argument("--technology", default=default_technology, help="the KLayout technology file")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    started = time.monotonic()

    if arguments.threads < 1:
        fail("--threads takes a count of one or more")
    if not arguments.technology:
        fail("FLOW_HOME is not set and no --technology is given")
    names = layer_names(arguments.technology)
    allowed = allowed_layers(arguments.allow, names)
    sources = []
    for text in arguments.cell_source:
        cell, _, path = text.partition("=")
        if not cell or not path:
            fail(f"--cell-source takes CELL=GDS, not {text}")
        sources.append((cell, path))

    first = load(arguments.first)
    second = load(arguments.second)
    for name in arguments.same_cell:
        for layout, path in ((first, arguments.first), (second, arguments.second)):
            if layout.cell(name) is None:
                fail(f"{path} has no cell {name}")
    problems = []

    for name in arguments.same_cell:
        if check_cell(first, second, name, "first against second"):
            problems.append(f"cell {name} differs between the two files")

    # The top's merge adds the walker's copy of every standard cell to the
    # library's own, so the top's standard cells hold their shapes twice over.
    # A repeated shape is compared once here, and the cells that repeat
    # shapes are counted.
    for name, path in sources:
        source = load(path)
        for layout, where in ((second, arguments.second), (source, path)):
            if layout.cell(name) is None:
                fail(f"{where} has no cell {name}")
        if check_cell(second, source, name, f"second against {path}, repeated shapes counted once", True):
            problems.append(f"cell {name} of the second differs from {path}")
        print(f"  cells of {name} with repeated shapes: {repeated_cells(second, name)} in the second, "
              f"{repeated_cells(source, name)} in {path}")

    differences, count = mask_differences(first, second, arguments.threads)
    print(f"geometry: {count} layers XORed, {len(differences)} differ")
    changed = []
    outside = []
    for layer, *summary in differences:
        number = f"{layer[0]}/{layer[1]}"
        name = names.get(layer)
        label = name or f"{number} (unknown)"
        print(f"  {name or 'unknown layer'} ({number}): {difference_text(*summary)}")
        changed.append(label)
        if name is None or layer not in allowed:
            outside.append(label)
    print(f"compared in {time.monotonic() - started:.1f} s with {arguments.threads} threads")

    plural = "" if len(changed) == 1 else "s"
    print(f"MASKS CHANGED: {', '.join(changed) or 'none'} ({len(changed)} layer{plural})")
    if outside:
        problems.append(f"{', '.join(outside)} changed outside the allowed layers")
    if problems:
        print("MASK CHANGES NOT ALLOWED: " + "; ".join(problems))
        sys.exit(1)
    print("MASK CHANGES WITHIN ALLOWED LAYERS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"comparison stopped: {type(error).__name__}: {error}")
