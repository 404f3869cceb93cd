#!/usr/bin/env python3
"""Lists the GDS layers on which two layouts of the same block differ.

Cells are compared by content, and the top cell's own shapes and placed cells by layer. The
check fails where a cell's content differs, and where the layers that differ are not exactly
the expected ones.
"""
import argparse
import collections
import hashlib
import sys

import klayout.db as db

LAYER_NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1",
    (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4",
    (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2",
    (14, 0): "pSD", (31, 0): "NWell", (8, 2): "Metal1.pin", (8, 25): "Metal1.text", (189, 4): "prBoundary",
}


def layer_name(info):
    key = (info.layer, info.datatype)
    return LAYER_NAMES.get(key, f"{info.layer}/{info.datatype}")


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape.polygon) for shape in cell.shapes(index).each() if shape.polygon)
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())
        if shapes or texts:
            digest.update(f"{info.layer}/{info.datatype}:{shapes}{texts}".encode())
    for instance in cell.each_inst():
        digest.update(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}".encode())
    return digest.hexdigest()


def shape_counts(layout, top):
    """Per layer, the top cell's own polygons and those of the cells it places."""
    counts = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        for shape in top.shapes(index).each():
            if shape.polygon:
                counts[name][("shape", str(shape.polygon))] += 1
            elif shape.is_text():
                counts[name][("text", str(shape.text))] += 1
    placed = collections.Counter(
        (layout.cell(instance.cell_index).name, str(instance.cplx_trans)) for instance in top.each_inst())
    return counts, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", help="comma-separated layers that must differ, and no others")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    top_before = before.cell(arguments.top)
    top_after = after.cell(arguments.top)
    if top_before is None or top_after is None:
        sys.exit(f"mask diff: no cell {arguments.top} in both layouts")

    failed = False
    names_before = {cell.name for cell in before.each_cell()}
    names_after = {cell.name for cell in after.each_cell()}
    for name in sorted(names_before ^ names_after):
        print(f"cell {name} is in one layout only")
    for name in sorted(names_before & names_after):
        if name == arguments.top:
            continue
        if cell_digest(before, before.cell(name)) != cell_digest(after, after.cell(name)):
            print(f"cell {name} differs")
            failed = True

    counts_before, placed_before = shape_counts(before, top_before)
    counts_after, placed_after = shape_counts(after, top_after)

    # placed cells count on each layer they hold, as their shapes do
    changes = collections.defaultdict(lambda: [0, 0])
    for sign, placed in ((0, placed_before - placed_after), (1, placed_after - placed_before)):
        for (name, _), number in placed.items():
            layout = before if sign == 0 else after
            cell = layout.cell(name)
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    changes[layer_name(layout.get_info(index))][sign] += number
    cells_moved = sum((placed_before - placed_after).values()) + sum((placed_after - placed_before).values())

    for name in set(counts_before) | set(counts_after):
        removed = counts_before[name] - counts_after[name]
        added = counts_after[name] - counts_before[name]
        changes[name][0] += sum(removed.values())
        changes[name][1] += sum(added.values())

    print(f"{'layer':12} {'removed':>8} {'added':>8}")
    differing = []
    for name in sorted(changes, key=lambda layer: list(LAYER_NAMES.values()).index(layer)
                       if layer in LAYER_NAMES.values() else 99):
        removed, added = changes[name]
        if removed or added:
            differing.append(name)
            print(f"{name:12} {removed:8} {added:8}")
    print(f"placed cells or vias in the top cell: {cells_moved} differ")
    print("layers that differ: " + (", ".join(differing) if differing else "none"))

    if arguments.expect is not None:
        expected = [layer for layer in arguments.expect.split(",") if layer]
        if sorted(expected) != sorted(differing):
            print(f"FAILED: expected the layers {', '.join(expected) or 'none'}")
            failed = True
    if failed:
        sys.exit(1)
    print("PASSED")


if __name__ == "__main__":
    main()
