# klayout -zz -r flow/common/stream_gds.py -rd in_def=IN.def -rd lefs="A.lef ..." -rd gds="CELLS.gds ..." -rd lyt=T.lyt -rd out=OUT.gds
import os
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# the reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# cells stay empty until their own layouts are read
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# a cell that two layouts hold keeps the first one read
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    print("stream_gds: no layout for " + " ".join(missing))
    raise SystemExit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("stream_gds: more than one top cell: " + " ".join(tops))
    raise SystemExit(1)

# no time stamps, so that the same layout streams to the same bytes and a level's sign-off run stays valid for it
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("stream_gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
