# ============================================================================
# stream.py  GDS from the final DEF and the kit's cell layouts
# ============================================================================
# Run as: klayout -zz -r flow/stream.py -rd lyt=... -rd layer_map=... -rd lefs="..."
#         -rd gds="..." -rd def_file=... -rd top=... -rd out=...
# Every LEF path is absolute, because KLayout reads the lyt's LEF paths from
# the DEF's folder and drops the vias of a DEF streamed from elsewhere.
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit("stream: no top cell " + top)

# The DEF reader makes each cell from its LEF. Those are emptied, so that the
# kit's layouts take their place, and via cells are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

empty = [cell.name for cell in top_cell.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit("stream: cells without a layout: " + " ".join(layout.cell(c).name for c in empty))

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)
orphans = [cell.name for cell in streamed.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    sys.exit("stream: orphan cells: " + " ".join(orphans))
streamed.write(out)
print("stream: %s written, %d cells" % (out, streamed.cells()))
