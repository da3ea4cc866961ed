#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import klayout.db as db


class MergeError(Exception):
    pass


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def property_text(layout, prop_id):
    return repr(layout.properties(prop_id)) if prop_id else ""


# CELL CONTENTS
# Shapes by layer and datatype, instances by the name of their cell, so that cells of two layouts
# compare. Repeats count, since the kit's own cells hold some shapes twice.
def contents(layout, cell):
    objects = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            text = shape.to_s()
            if shape.is_text():
                text += f" size={shape.text.size} font={shape.text.font} {shape.text.halign} {shape.text.valign}"
            objects[(info.layer, info.datatype, text, property_text(layout, shape.prop_id))] += 1
    for instance in cell.each_inst():
        array = f"{instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
        objects[("instance", layout.cell(instance.cell_index).name, f"{instance.cplx_trans} {array}",
                 property_text(layout, instance.prop_id))] += 1
    return objects


def is_empty(cell):
    return cell.is_empty() and cell.child_instances() == 0


# COPY
def copy_cell(source_layout, source, target_layout, target, cell_map):
    for index in source_layout.layer_indexes():
        target_shapes = target.shapes(target_layout.layer(source_layout.get_info(index)))
        for shape in source.shapes(index).each():
            copied = target_shapes.insert(shape)
            if shape.prop_id:
                copied.prop_id = target_layout.properties_id(source_layout.properties(shape.prop_id))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_map[instance.cell_index]
        if instance.prop_id:
            target.insert(array, target_layout.properties_id(source_layout.properties(instance.prop_id)))
        else:
            target.insert(array)


# MERGE
# Each partition's top cell fills the empty cell of its name that the router left in the top.
# A cell below it that the top already holds must be the same object for object, and is then
# taken once; one that differs stops the merge.
def merge(top, path, report):
    part = read(path)
    if part.dbu != top.dbu:
        raise MergeError(f"{path} has a database unit of {part.dbu}, the top {top.dbu}")
    roots = list(part.each_top_cell())
    if len(roots) != 1:
        raise MergeError(f"{path} has {len(roots)} top cells")
    root = part.cell(roots[0])
    stub = top.cell(root.name)
    if stub is None:
        raise MergeError(f"the top has no cell {root.name} to take {path}")
    if not is_empty(stub):
        raise MergeError(f"the top's cell {root.name} is not empty")

    tree = set(root.called_cells()) | {root.cell_index()}
    cell_map, shared, added = {}, 0, 0
    for index in part.each_cell_bottom_up():
        if index not in tree:
            continue
        cell = part.cell(index)
        if index == root.cell_index():
            target = stub
        elif top.has_cell(cell.name):
            target = top.cell(cell.name)
            mine, theirs = contents(top, target), contents(part, cell)
            if mine != theirs:
                raise MergeError(f"cell {cell.name} of {path} differs from the top's "
                                 f"({sum((theirs - mine).values())} objects only in {path}, "
                                 f"{sum((mine - theirs).values())} only in the top)")
            cell_map[index] = target.cell_index()
            shared += 1
            continue
        else:
            target = top.create_cell(cell.name)
            added += 1
        copy_cell(part, cell, top, target, cell_map)
        cell_map[index] = target.cell_index()
    report.append(f"{root.name}: {len(tree)} cells from {path}, {shared} already in the top, {added} added")


def main():
    parser = argparse.ArgumentParser(description="Merges partition GDS files into the top's GDS, each cell once.")
    parser.add_argument("top", help="the top's GDS, with an empty cell for each partition")
    parser.add_argument("partitions", nargs="+", help="a partition's GDS, whose top cell names its cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = []
    try:
        top = read(args.top)
        names = Counter(cell.name for cell in top.each_cell())
        twice = [name for name, number in names.items() if number > 1]
        if twice:
            raise MergeError(f"{args.top} holds cells named {', '.join(twice)} more than once")
        for path in args.partitions:
            merge(top, path, report)
        if len(list(top.each_top_cell())) != 1:
            raise MergeError("the merged layout has more than one top cell")

        # The router's own GDS carries no date, and neither does this one, so that a rerun
        # writes the same bytes
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        libname = top.meta_info_value("libname")
        if libname:
            options.gds2_libname = libname
        top.write(args.out, options)
    except (OSError, RuntimeError, MergeError) as error:
        print(f"GDS MERGE FAIL {error}")
        return 1

    for line in report:
        print(line)
    print(f"GDS MERGE PASS: {top.cells()} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
