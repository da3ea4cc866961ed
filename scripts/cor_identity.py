#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db


class CheckError(Exception):
    pass


# MERGE INPUTS
# The final stage's stamp holds the sum of every partition GDS that the top's GDS takes in
def stamped_sum(stamp, entry):
    sums = []
    with open(stamp) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{stamp}: cannot read '{line.strip()}'")
            if words[1] == entry:
                sums.append(words[0])
    if len(sums) != 1:
        raise CheckError(f"{stamp} names {entry} {len(sums)} times")
    return sums[0]


def file_sum(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CELL TREE
# The merged top holds each cell once, with the objects of one copy, so every cell under COR must
# match the COR GDS object for object, repeats counted. The kit's own layouts hold a few shapes
# twice, and those repeats are the same in both.
def tree_objects(path, cell_name):
    """Per cell of the tree: how often each object occurs, keyed by layer (or 'instances') and a
    digest of its text with properties."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell_name)
    if top is None:
        raise CheckError(f"{path} has no cell {cell_name}")
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}

    cells = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        if cell.name in cells:
            raise CheckError(f"{path} holds two cells named {cell.name}")
        objects = {}
        for instance in cell.each_inst():
            array = f"{instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
            properties = layout.properties(instance.prop_id) if instance.prop_id else ""
            count(objects, "instances", f"{instance.cell.name} {instance.cplx_trans} {array} {properties}")
        for layer_index, layer in layers.items():
            for shape in cell.shapes(layer_index).each():
                text = shape.to_s()
                if shape.is_text():
                    text += f" size={shape.text.size} font={shape.text.font} {shape.text.halign} {shape.text.valign}"
                count(objects, layer, text)
        cells[cell.name] = objects
    return {"dbu": layout.dbu, "cells": cells}


def count(objects, key, text):
    digest = (key, hashlib.blake2b(text.encode(), digest_size=16).digest())
    objects[digest] = objects.get(digest, 0) + 1


def differences(reference, other):
    """Per layer (and 'instances', 'cells', 'dbu'): the cells that differ"""
    found = {}
    for name in sorted(set(reference["cells"]) | set(other["cells"])):
        if name not in reference["cells"] or name not in other["cells"]:
            found.setdefault("cells", []).append(name)
            continue
        mine, theirs = reference["cells"][name], other["cells"][name]
        if mine == theirs:
            continue
        for key in {key for key, _ in mine} | {key for key, _ in theirs}:
            if {item: number for item, number in mine.items() if item[0] == key} != \
                    {item: number for item, number in theirs.items() if item[0] == key}:
                found.setdefault(key, []).append(name)
    if reference["dbu"] != other["dbu"]:
        found["dbu"] = [f"{reference['dbu']} against {other['dbu']}"]
    return found


def totals(tree):
    counts = {}
    for objects in tree["cells"].values():
        for (key, _), number in objects.items():
            counts[key] = counts.get(key, 0) + number
    return counts


def main():
    parser = argparse.ArgumentParser(description="Holds the COR cell of two merged tops to one COR GDS.")
    parser.add_argument("--cor", required=True, help="the COR GDS that the tops take in")
    parser.add_argument("--cell", default="cor")
    parser.add_argument("--entry", default="cor/final.gds", help="the COR GDS as the stamps name it")
    parser.add_argument("--top", action="append", required=True, metavar="NAME=GDS:STAMP",
                        help="a merged top GDS and its final stage's stamp")
    args = parser.parse_args()

    failures = []
    try:
        tops = []
        for top in args.top:
            name, paths = top.split("=", 1)
            gds, stamp = paths.split(":", 1)
            tops.append((name, gds, stamp))
        if len(tops) < 2:
            raise CheckError("two tops are needed")

        # SUMS
        cor_sum = file_sum(args.cor)
        print(f"{'merge input':<28} {'sha1':<40} {'verdict'}")
        print(f"{args.cor:<28} {cor_sum:<40} reference")
        for name, gds, stamp in tops:
            stamped = stamped_sum(stamp, args.entry)
            verdict = "same" if stamped == cor_sum else "DIFFERENT"
            if stamped != cor_sum:
                failures.append(f"{name} merged {args.entry} with sum {stamped}, not {cor_sum}")
            print(f"{name + ' ' + args.entry:<28} {stamped:<40} {verdict}")

        # SHAPES
        reference = tree_objects(args.cor, args.cell)
        merged = [(name, tree_objects(gds, args.cell)) for name, gds, _ in tops]
    except (OSError, ValueError, RuntimeError, CheckError) as error:
        print(f"FAIL {error}")
        print("COR IDENTITY FAIL")
        return 1

    # COMPARISONS
    # Each top against the COR GDS, and every further top against the first
    comparisons = [(f"{name} : COR", reference, tree) for name, tree in merged]
    comparisons += [(f"{name} : {merged[0][0]}", merged[0][1], tree) for name, tree in merged[1:]]
    results = [(label, differences(left, right)) for label, left, right in comparisons]
    counts = totals(reference)
    width = max(14, max(len(label) for label, _ in results))

    def verdict(key, found):
        return f"DIFF {len(found[key])}" if key in found else "same"

    print()
    print(f"{'layer':<9} {'shapes':>8}  " + "  ".join(f"{label:>{width}}" for label, _ in results))
    keys = set(counts) | {key for _, found in results for key in found}
    keys.discard("instances")
    for layer in sorted(key for key in keys if isinstance(key, tuple)):
        print(f"{layer[0]:>4}/{layer[1]:<4} {counts.get(layer, 0):>8}  "
              + "  ".join(f"{verdict(layer, found):>{width}}" for _, found in results))
    for key, figure in (("instances", counts.get("instances", 0)), ("cells", len(reference["cells"])),
                        ("dbu", reference["dbu"])):
        print(f"{key:<9} {figure:>8}  "
              + "  ".join(f"{verdict(key, found):>{width}}" for _, found in results))

    for label, found in results:
        for key, cells in sorted(found.items(), key=str):
            name = f"layer {key[0]}/{key[1]}" if isinstance(key, tuple) else key
            failures.append(f"{label}: {name} differs in {', '.join(cells[:5])}"
                            + (f" and {len(cells) - 5} more" if len(cells) > 5 else ""))
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"COR IDENTITY {'FAIL' if failures else 'PASS'}: cell {args.cell}, {len(reference['cells'])} cells, "
          f"{sum(counts.values()) - counts.get('instances', 0)} shapes, in {' and '.join(name for name, _ in merged)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
