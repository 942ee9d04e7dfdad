# ============================================================================
# stream_gds.py : routed DEF and cell layouts merged into one GDS
# ============================================================================
# Run as: klayout -zz -r scripts/stream_gds.py -rd tech=LYT -rd def=DEF
#   -rd lefs="LEF ..." -rd cells="GDS ..." -rd empty=REGEX -rd out=GDS
import os
import re

import pya

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
# The layer map is the platform's. The reader looks for LEF files from the
# DEF's folder, so every LEF is given with its full path: a LEF that is not
# found costs the vias of the technology or the outline of a block, with a
# warning only.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# Every macro is placed by its LEF outline. With the default mode a macro
# that names a FOREIGN cell is placed by that cell's empty outline, and a
# mirrored slice then lands a slice width west of its place.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each library or block layout replaces the outline that the LEF gave its
# cell, and the cells stay instances of the top.
laid_out = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    laid_out.update(cell.name for cell in library.each_cell())
    cell_options = pya.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, cell_options)

# Macros without a layout of their own stay as empty cells: black boxes.
blank = re.compile(empty) if empty else None
for cell in layout.each_cell():
    if blank and blank.fullmatch(cell.name):
        cell.clear_shapes()
        cell.clear_insts()

# Library cells that the design does not use
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

# Every cell that the design places needs a layout or a place on the list
# of black boxes; vias that the DEF itself defines are drawn already.
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name not in laid_out and not (blank and blank.fullmatch(name)) and instance.cell.is_empty():
        missing.add(name)
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

# Written without dates, so that a restream of the same layout gives the
# same bytes and the sign-off runs' file hashes stay valid.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("stream_gds: %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
