#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

SHOWN = 10


def fail(text):
    print(f"{Path(sys.argv[0]).name}: {text}", file=sys.stderr)
    sys.exit(2)


try:
    import klayout.db as kdb
except ImportError:
    fail("the klayout Python module is missing (run it with the Python that has it)")


def load(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_name(info):
    return f"{info.layer}/{info.datatype}"


# STRUCTURE
# Shapes and instances are compared as multisets of their text in database
# units, so the order in which the writer emitted them does not count. A
# shape's text already holds its properties.
def shapes_by_layer(layout, cell):
    result = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        result[layer_name(layout.get_info(index))] = Counter(
            shape.to_s() for shape in shapes.each())
    return result


def instance_text(instance):
    text = f"{instance.cell.name} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} x{instance.na} {instance.b} x{instance.nb}"
    values = instance.properties()
    if values:
        text += f" props {sorted(values.items(), key=str)}"
    return text


def instances(cell):
    return Counter(instance_text(instance) for instance in cell.each_inst())


def listing(kind, where, first, second):
    lines = []
    for text, count in (first - second).most_common():
        lines.append(f"  {where}: {kind} only in the first ({count}x): {text}")
    for text, count in (second - first).most_common():
        lines.append(f"  {where}: {kind} only in the second ({count}x): {text}")
    if len(lines) > SHOWN:
        lines = lines[:SHOWN] + [f"  {where}: {len(lines) - SHOWN} more {kind} differences"]
    return lines


def subtree(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    return {layout.cell(index).name for index in cell.called_cells()} | {name}


# With a root, only that cell and the cells below it are compared, in each
# layout under its own top. With distinct, a shape or instance that stands
# twice in one place counts once, as it does on the mask.
def compare_structure(first, second, root=None, distinct=False):
    lines = []
    if first.dbu != second.dbu:
        lines.append(f"  database unit {first.dbu} against {second.dbu}")
    first_cells = {cell.name: cell for cell in first.each_cell()}
    second_cells = {cell.name: cell for cell in second.each_cell()}
    if root is None:
        first_top = first.top_cells()[0].name
        second_top = second.top_cells()[0].name
        if first_top != second_top:
            lines.append(f"  top cell {first_top} against {second_top}")
    else:
        first_names = subtree(first, root)
        second_names = subtree(second, root)
        for names, which in ((first_names, "first"), (second_names, "second")):
            if names is None:
                lines.append(f"  cell {root} is missing in the {which}")
        first_cells = {name: first_cells[name] for name in first_names or ()}
        second_cells = {name: second_cells[name] for name in second_names or ()}
    for name in sorted(first_cells.keys() - second_cells.keys()):
        lines.append(f"  cell {name} only in the first")
    for name in sorted(second_cells.keys() - first_cells.keys()):
        lines.append(f"  cell {name} only in the second")

    shape_count = 0
    instance_count = 0
    for name in sorted(first_cells.keys() & second_cells.keys()):
        first_shapes = shapes_by_layer(first, first_cells[name])
        second_shapes = shapes_by_layer(second, second_cells[name])
        if distinct:
            first_shapes = {layer: Counter(set(texts)) for layer, texts in first_shapes.items()}
            second_shapes = {layer: Counter(set(texts)) for layer, texts in second_shapes.items()}
        for layer in sorted(first_shapes.keys() | second_shapes.keys()):
            first_layer = first_shapes.get(layer, Counter())
            second_layer = second_shapes.get(layer, Counter())
            shape_count += first_layer.total()
            if first_layer != second_layer:
                lines += listing("shape", f"{name} {layer}", first_layer, second_layer)
        first_instances = instances(first_cells[name])
        second_instances = instances(second_cells[name])
        if distinct:
            first_instances = Counter(set(first_instances))
            second_instances = Counter(set(second_instances))
        instance_count += first_instances.total()
        if first_instances != second_instances:
            lines += listing("instance", name, first_instances, second_instances)
    summary = f"{len(first_cells)} cells, {shape_count} shapes, {instance_count} instances"
    return lines, summary


# GEOMETRY
# Every layer is merged over the whole hierarchy under the top cell and the
# two are XORed, hierarchically, so that a change inside a child cell shows
# wherever it is placed.
def layer_key(info):
    return (info.layer, info.datatype)


def layer_keys(layout):
    return {layer_key(layout.get_info(index)): index for index in layout.layer_indexes()}


def layer_differences(first, second, threads, layers=None):
    store = kdb.DeepShapeStore()
    store.threads = threads
    first_top = first.top_cells()[0]
    second_top = second.top_cells()[0]
    first_layers = layer_keys(first)
    second_layers = layer_keys(second)
    empty = kdb.Region()

    differences = []
    for layer in sorted(layers if layers is not None else first_layers.keys() | second_layers.keys()):
        first_region = kdb.Region(first_top.begin_shapes_rec(first_layers[layer]), store) if layer in first_layers else empty
        second_region = kdb.Region(second_top.begin_shapes_rec(second_layers[layer]), store) if layer in second_layers else empty
        difference = first_region ^ second_region
        if not difference.is_empty():
            flat = difference.flatten()
            box = flat.bbox()
            dbu = first.dbu
            differences.append((layer, flat.count(), flat.area() * dbu ** 2,
                                (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)))
    return differences, len(first_layers.keys() | second_layers.keys())


def difference_text(count, area, box):
    return (f"XOR leaves {count} polygons, {area:.6f} um2, "
            f"within ({box[0]:.4f}, {box[1]:.4f}; {box[2]:.4f}, {box[3]:.4f})")


def compare_geometry(first, second, threads):
    differences, layers = layer_differences(first, second, threads)
    lines = [f"  layer {layer[0]}/{layer[1]}: {difference_text(*summary)}" for layer, *summary in differences]
    return lines, layers


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files by structure and by a per-layer XOR, "
                                                 "leaving out the time stamps.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    first = load(arguments.first)
    second = load(arguments.second)

    structure, summary = compare_structure(first, second)
    print(f"structure: {summary} in the first, {len(structure)} differences")
    for line in structure:
        print(line)

    geometry, layers = compare_geometry(first, second, arguments.threads)
    print(f"geometry: {layers} layers XORed, {len(geometry)} differ")
    for line in geometry:
        print(line)

    if structure or geometry:
        print("GDS DIFFERENT")
        sys.exit(1)
    print("GDS EQUAL")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, MemoryError) as error:
        fail(f"comparison stopped: {error}")
