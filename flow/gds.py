# ----------------------------------------------------------------------------
# gds.py  GDS of one level, merged with its cells and blocks
# ----------------------------------------------------------------------------

# Every cell that the DEF places must end with a layout of its own, except
# those named in allow_empty, which are reported.

import os
import sys
import pya

names = ("design", "out", "tech", "lefs", "blocks", "gds", "allow_empty")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit("gds: missing settings " + " ".join(missing))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The reader's settings come back as a copy, which is written back whole. It
# takes relative LEF paths from the DEF's folder, so every path is made
# absolute. Cells come from their GDS, so the LEF macros stand as empty cells.
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit("gds: the DEF gave %d top cells" % len(top_cells))
top = top_cells[0]

# ----------------------------------------------------------------------------
# Cells and blocks
# ----------------------------------------------------------------------------

# The DEF reader draws each LEF macro as its abstract. Those drawings are
# cleared, so that every cell takes its layout from a GDS file.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# Hardened blocks first, into the empty cells. The kit's libraries then
# replace every cell that they hold, so that a standard cell inside a block
# is drawn once, as the kit draws it.
for path in blocks.split():
    layout.read(path)
    print("gds: merged %s" % path)

library = pya.LoadLayoutOptions()
library.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, library)
    print("gds: merged %s" % path)

# Cells that the merge brought and the design does not use
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
layout.delete_cells(unused)
layout.cleanup()

used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.bbox().empty())
allowed = set(allow_empty.split())
unknown = [name for name in empty if name not in allowed]
for name in empty:
    print("gds: %s has no layout%s" % (name, "" if name in allowed else ", which is not allowed"))
if unknown:
    sys.exit("gds: %d cells have no layout" % len(unknown))

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The library and every structure carry no write time, so two writes of one
# DEF give the same bytes and a hand-off GDS can be matched by its checksum.
stream = pya.SaveLayoutOptions()
stream.set_format_from_filename(out)
stream.gds2_write_timestamps = False

# The library takes the design's name, not that of the last GDS merged.
stream.gds2_libname = top.name
layout.write(out, stream)
print("gds: wrote %s with %d cells" % (out, layout.cells()))
