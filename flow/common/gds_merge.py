# GDS of a routed block

import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def fail(message):
    print(f"gds_merge: {message}", flush=True)
    sys.exit(1)


# Read the DEF
# in_def, out_gds, tech_file, lef_files and cell_gds come from klayout -rd.
# The LEF paths inside the .lyt count from the DEF's folder, so they are
# replaced by absolute ones to keep the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"Reading {in_def}", flush=True)
layout.read(in_def, options)
top = layout.top_cell()
if top is None:
    fail("the DEF gave no top cell")

# Replace LEF views by cell layouts
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cell_gds.split():
    print(f"Reading {path}", flush=True)
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, gds_options)

# Drop unused library cells
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# List the cells left as LEF views
# These are cells without a layout, such as the SRAMs.
# Vias come from the DEF itself and are left out of the list.
used = set(layout.cell(index).name for index in top.each_child_cell())
used = set(name for name in used if not name.upper().startswith("VIA"))
abstract = sorted(used - drawn)
print(f"Cells kept as LEF views: {', '.join(abstract) if abstract else 'none'}", flush=True)

# Copy pin shapes onto drawn metal
# The DEF reader puts block pins on the pin datatype only, which the DRC deck
# and a parent's router do not read as metal.
copied = 0
for number in METAL_LAYERS:
    source = layout.find_layer(number, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(number, DRAWN_DATATYPE)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print(f"Copied {copied} pin shapes onto drawn metal", flush=True)

# Write the merged GDS
layout.write(out_gds)
print(f"Wrote {out_gds} with top cell {top.name}", flush=True)
