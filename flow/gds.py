# ------------------------------------------------------------------------------
# gds.py : stream the final DEF with the kit's cell layouts
# ------------------------------------------------------------------------------

import os
import sys

import klayout.db as db

# ==============================================================================
# Inputs
# ==============================================================================

def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]
cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_64x64_c2_bm_bist.gds"),
]

# ==============================================================================
# DEF with the cells' own layouts
# ==============================================================================
# The LEF paths are given in full, since the technology file counts them from
# the DEF's folder and a missing LEF only drops the vias with a warning. Pins
# go to the kit's pin datatype (2) and their labels to 25 by the platform map.

technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False

macros = []
for path in cell_layouts:
    layout = db.Layout()
    layout.read(path)
    macros.append(layout)
config.macro_layouts = macros
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# ==============================================================================
# Checks and output
# ==============================================================================

top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit("gds: %d top cells in %s" % (len(top_cells), def_file))
top = top_cells[0]

# every master that the DEF places needs a layout of its own; empty cells
# deeper down come with the kit's SRAM layouts as they are
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))

layout.write(gds_file)
print("gds: %s with %d cells under %s, %.2f x %.2f um" % (
    gds_file, len(list(top.called_cells())), top.name,
    top.dbbox().width(), top.dbbox().height()))
