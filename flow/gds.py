#!/usr/bin/env python3
import glob
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# The macros' masters are those that the DEF places.
with open(def_file) as handle:
    def_text = handle.read()
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
macro_masters = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", components)))
if not macro_masters:
    sys.exit(f"gds: {def_file} places no macro of the kit")

# DEF WITH THE FLOW'S VIEWS
# The LEF files are named with full paths: the technology file would look for them
# beside the DEF, and a via that is not found is dropped with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in macro_masters]
config.read_lef_with_def = False
config.macro_resolution_mode = 2    # cell layouts come from the kit's GDS
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS FROM THE KIT
cell_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell_files += glob.glob(os.path.join(kit, "*", "gds", cell.name + ".gds"))
for cell_file in sorted(set(cell_files)):
    layout.read(cell_file)

# Only the design's own tree stays; the rest of the cell library goes.
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# CHECKS
missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
unmapped = [layout.get_info(index).name for index in layout.layer_indexes()
            if layout.get_info(index).layer < 0 and not top.bbox_per_layer(index).empty()]
if unmapped:
    sys.exit(f"gds: shapes on layers without a GDS number: {', '.join(unmapped)}")

# The file carries no write time, so that equal layouts give equal files.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
      f"die {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um, written to {gds_file}")
