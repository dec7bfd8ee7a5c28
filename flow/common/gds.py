# GDS merge

# KLayout runs this file with -rd def_file=DEF -rd gds_file=GDS
# -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." and, optionally,
# -rd empty=REGEX for the names of cells that may stay without a layout.

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Find the input files
# KLayout looks for relative LEF paths beside the DEF and skips a LEF that
# it can't find, so every path is made absolute and checked here.
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cells.split()]
absent = [path for path in [def_file] + lef_files + cell_files if not os.path.isfile(path)]
if absent:
    fail(f"missing {' '.join(absent)}")

# Take the kit's layer map and reader settings
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_files
config.macro_resolution_mode = 0

# Read the routed layout with the cells' own layouts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {top.name}, {layout.cells()} cells")

# Refuse cells without a layout
# A cell that the GDS files lack would leave a hole in the merged layout.
allowed = re.compile(globals().get("empty", "") or "$^")
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if (cell.is_ghost_cell() or cell.is_empty()) and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

# Draw the pins on the metal layers
# The DEF's pins arrive on the pin datatype alone, where a wire of the level
# above would stop short of them.
pin_datatype = config.pins_datatype
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(metal).insert(shapes)
    copied += shapes.size()
print(f"gds: drew {copied} pin shapes on their metal")

# Write the merged layout
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
