"""Assembled GDS for the hand-off, from the top's signed-off GDS.

    klayout -zz -r scripts/handoff_gds.py -rd in_gds=TOP.gds -rd design=vcor_top -rd block=vcor_part
        -rd out_gds=FILE -rd allow_empty=REGEX

The top's final GDS already holds the partition as a cell. Its stream read the kit's cells and then the partition's
GDS, which carries the same kit cells and DEF vias under the same names, so each of those cells came out with every
shape twice. The copy written here keeps one of each. The geometry of every cell is compared before and after, so
the file is the signed-off layout with the repeated shapes alone left out.
"""

import re
import sys

import pya


def shape_key(shape):
    return shape.to_s()


def assemble(in_gds, design, block, out_gds, allow_empty):
    layout = pya.Layout()
    layout.read(in_gds)
    errors = 0

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        print(f"[ERROR] top cells {tops}, expected {design} alone")
        errors += 1
    top = layout.cell(design)
    part = layout.cell(block)
    if top is None or part is None:
        print(f"[ERROR] {in_gds} has no cell {design if top is None else block}")
        return 1
    copies = sum(1 for inst in top.each_inst() if inst.cell_index == part.cell_index())
    if part.is_empty() or copies == 0:
        print(f"[ERROR] {block} is empty or not placed in {design} ({copies} copies)")
        errors += 1

    # One of each shape in every cell below the top
    pattern = re.compile(allow_empty) if allow_empty else None
    removed = 0
    touched = 0
    for cell in layout.each_cell():
        if cell.cell_index() in (top.cell_index(), part.cell_index()):
            continue
        if cell.is_empty():
            if pattern is None or not pattern.fullmatch(cell.name):
                print(f"[ERROR] {cell.name} has no layout")
                errors += 1
            continue
        cell_removed = 0
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            before = pya.Region(shapes)
            seen = set()
            repeated = []
            for shape in shapes.each():
                key = shape_key(shape)
                if key in seen:
                    repeated.append(shape)
                else:
                    seen.add(key)
            for shape in repeated:
                shapes.erase(shape)
            if repeated and not (before ^ pya.Region(shapes)).is_empty():
                print(f"[ERROR] {cell.name} layer {layout.get_info(layer)}: geometry changed")
                errors += 1
            cell_removed += len(repeated)
        if cell_removed:
            touched += 1
            removed += cell_removed

    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out_gds, options)
    print(f"[INFO] {block}: {copies} copies in {design}")
    print(f"[INFO] removed {removed} repeated shapes from {touched} cells")
    print(f"[INFO] wrote {out_gds}: {layout.cells()} cells")
    return errors


sys.exit(1 if assemble(in_gds, design, block, out_gds, allow_empty) else 0)  # noqa: F821 (set by -rd)
