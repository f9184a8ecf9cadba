# ---------------------------------------------------------------
# merge_gds.py  Top GDS with the engine layout merged in
# ---------------------------------------------------------------

import pya
import sys


# KLayout ends a script with exit status 0 on SystemExit with a message,
# so a failure prints its message and exits with status 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def footprint(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes[(info.layer, info.datatype)] = count
    return cell.bbox().to_s(), cell.child_instances(), shapes


layout = pya.Layout()
layout.read(top_gds)
engine_only = pya.Layout()
engine_only.read(engine_gds)

# Cells of both files must be the same kit cells, since the engine's copy
# replaces the top's. A via or cell of the same name and other shapes fails.
for cell in engine_only.each_cell():
    own = layout.cell(cell.name)
    if own is None or own.is_empty() or cell.name == "rxe_engine":
        continue
    if footprint(layout, own) != footprint(engine_only, cell):
        fail(f"merge_gds: cell {cell.name} differs between the top and the engine")

# The engine's GDS holds its own copies of the kit cells. They replace the
# top's copies, which are the same cells, so that no shape is written twice.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(engine_gds, options)

engine = layout.cell("rxe_engine")
if layout.cell("rxe_top") is None or engine is None or engine.bbox().empty():
    fail("merge_gds: rxe_top or a non-empty rxe_engine is missing")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["rxe_top"]:
    fail(f"merge_gds: top cells after the merge are {tops}")

layout.write(out_gds)
box = engine.dbbox()
print(f"{out_gds}: rxe_engine {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
