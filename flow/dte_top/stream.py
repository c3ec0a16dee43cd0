# Top GDS merge

import os
import sys

import pya


def fail(message):
    print("stream: " + message)
    sys.exit(1)


# Check the inputs
lef_files = lefs.split()
gds_files = gds.split()
for path in [tech, design] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail("input " + path + " is missing")

# Read the routed DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail("the DEF holds no cell " + top)
print("stream: read " + design)

# Find the cells that each GDS holds
library_cells = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# Rename the DEF's via cells
# The partition's own via cells of the same names would replace them.
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        cell.name = top + "_" + cell.name

# Empty the placed masters
# Only the GDS then gives their layout.
placed = set()
missing = []
for index in top_cell.each_child_cell():
    name = layout.cell(index).name
    if name in library_cells:
        placed.add(name)
        layout.cell(index).clear()
    elif not name.startswith(top + "_VIA"):
        missing.append(name)
if missing:
    fail("%d placed masters are in no GDS, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))

# Merge the libraries and the partition
# Each replaces the cells of its names.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
    print("stream: merged " + path)

# Drop the library cells that nothing places
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

# Fail on any placed cell that no GDS filled
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    fail("%d placed cells have no layout, such as %s" % (len(empty), ", ".join(empty[:5])))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print("stream: wrote %s with %d placed masters" % (out, len(placed)))
