# GDS of a routed level: its DEF with the layouts of the cells, SRAMs and tiles
#
# Run as klayout -zz -r flow/merge_gds.py -rd def_file=... -rd out=... -rd tech_lef=...
# -rd lefs="..." -rd gds="..." -rd layer_map=PLATFORM.lyt

import os

import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader takes relative paths from the DEF's folder, so all are made whole.
lefdef.lef_files = [os.path.abspath(path) for path in [tech_lef] + lefs.split()]
# Only the LEFs named here count, not every LEF beside the DEF.
lefdef.read_lef_with_def = False
# Macros stay empty cells here and take their content from the GDS files
# below, so that each cell and block is one instance of its own layout.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}

# The layouts fill the empty cells of the same name. A cell that an earlier
# file has filled keeps its content, so that the cells inside a tile's GDS are
# not drawn twice.
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(os.path.abspath(path), reading)

empty = sorted(name for name in placed
               if layout.cell(name) is not None and layout.cell(name).is_empty())
if empty:
    print("gds: no layout for " + ", ".join(empty))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print("gds: wrote %s, top cell %s, %d cells placed" % (out, top.name, len(placed)))
