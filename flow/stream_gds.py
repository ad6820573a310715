# ------------------------------------------------------------------------------
# stream_gds.py           GDS of the final DEF with cell layouts
# ------------------------------------------------------------------------------

import os
import sys

import pya

# ==============================================================================
# Arguments (klayout -rd NAME=VALUE)
# ==============================================================================

def_file = globals()["def"]
out_file = globals()["out"]
tech_file = globals()["lyt"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = globals()["gds"].split()

# Pin shapes of the block's own ports on these layers get drawn metal too
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# ==============================================================================
# DEF with the technology's layer map
# ==============================================================================

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEF paths would count from the DEF's folder, so they are made absolute.
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"stream: the DEF gives {len(tops)} top cells")
top = tops[0]
placed = {layout.cell(index).name for index in top.called_cells()}

# ==============================================================================
# Cell layouts
# ==============================================================================

# The abstract cells that the DEF reader made from LEF are replaced by the
# cells of the same name in the kit's and the macros' GDS.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(gds, merge)

masters = {name for name in placed if not name.startswith("VIA_")}
missing = sorted(name for name in masters if name.startswith("sky130_") and name not in drawn)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, first {missing[0]}")

# ==============================================================================
# Port pins
# ==============================================================================

copied = 0
for number in PIN_LAYERS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    metal = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            copied += 1

# Library cells that the block does not place are dropped.
for extra in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    extra.prune_cell()

layout.write(out_file)
print(f"stream: {out_file}, top {top.name}, {len(masters)} masters, {copied} pin shapes drawn")
