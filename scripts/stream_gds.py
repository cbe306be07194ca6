"""Stream a level's final DEF to GDS with the platform's layer map, keeping the cells as instances.

    klayout -zz -r scripts/stream_gds.py -rd design=NAME -rd in_def=FILE -rd out_gds=FILE
        -rd tech=PLATFORM.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds BLOCK.gds ..."
        -rd allow_empty=REGEX

The DEF reader draws the wires, vias and pins and makes an empty cell for each master. Every master cell is then
cleared and filled from the GDS files: the kit's cells and the hardened blocks. Masters that match allow_empty (the
platform ships no layout for its memories) stay empty, and any other empty one is an error.
"""

import re
import sys

import pya


def stream(design, in_def, out_gds, tech_file, lefs, gds_files, allow_empty):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # Absolute LEF paths: a relative one is read from the DEF's folder
    options.lefdef_config.lef_files = lefs
    # The DEF's folder may hold the level's own abstract, which names the design's cell
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(in_def, options)
    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"[ERROR] the DEF has no cell {design}")

    # Masters are drawn from the GDS files; the DEF's own via cells stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A cell that an earlier file has filled is skipped in a later one: a block's
    # GDS holds its own copy of each kit cell that it uses, and the default
    # (add to the existing cell) drew each of those shapes twice
    read_options = pya.LoadLayoutOptions()
    read_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in gds_files:
        print(f"[INFO] reading {path}")
        layout.read(path, read_options)

    # The design's tree alone, without the other cells of the GDS files
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(layout.cell(design))

    errors = 0
    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if pattern is not None and pattern.fullmatch(cell.name):
                print(f"[WARNING] {cell.name} has no layout in the platform and stays empty")
            else:
                print(f"[ERROR] {cell.name} has no layout in any GDS file")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1
    # No time stamps, so that the same DEF always gives the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(out_gds, options)
    print(f"[INFO] wrote {out_gds}: {result.cells()} cells")
    return errors


sys.exit(stream(design, in_def, out_gds, tech, lefs.split(), gds_files.split(), allow_empty))  # noqa: F821 (set by -rd)
