# ============================================================================
# merge_gds.py   GDS of the final layout, cells merged in
# ============================================================================

import glob
import os
import re
import sys

import pya

root = os.environ["FLOW_ROOT"]
level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
final_dir = os.path.join(build_dir, "final")

# The memories have no layout in the kit: their cells stay empty.
allowed_empty = re.compile(r"fake.*")

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
]
options.lefdef_config.macro_layout_files = []
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.produce_cell_outlines = False

# The DEF's own LEF paths count from its folder, so all LEFs are named here.
lef_names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram7_256x34.lef"]
options.lefdef_config.lef_files += [os.path.join(platform_dir, "lef", name) for name in lef_names]

# Hardened blocks from the level's own copy of their views and final files
block_dir = os.path.join(build_dir, "partition")
block_lefs = sorted(glob.glob(os.path.join(block_dir, "views", "*.lef")))
block_gds = sorted(glob.glob(os.path.join(block_dir, "final", "*.gds")))
options.lefdef_config.lef_files += block_lefs

layout = pya.Layout()
layout.read(os.path.join(final_dir, level + ".def"), options)
top = layout.top_cell()

# Cell layouts
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds",
             "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(platform_dir, "gds", name))

# A block's GDS holds the standard cells again: those read above are kept.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in block_gds:
    layout.read(name, block_options)

empty = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    print("merge_gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(os.path.join(final_dir, level + ".gds"))
print("merge_gds: wrote " + os.path.join(final_dir, level + ".gds"))
