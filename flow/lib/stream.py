# Streams a routed DEF to GDS with the kit's cells, and a hardened block's GDS where given.
# Run as: klayout -zz -r flow/lib/stream.py -rd tech=LYT -rd def_file=DEF -rd lefs="..." \
#   -rd gds_files="..." -rd empty="fake*" -rd gds_out=GDS
import fnmatch
import os
import re
import sys

import pya

# The reader takes a relative LEF path from the DEF's folder, so every path is made absolute.
lef_files = [os.path.abspath(lef) for lef in lefs.split()]
cell_gds = gds_files.split()
allowed_empty = empty.split()

# DEF WITH THE LEF VIEWS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the LEF files define lose their abstract shapes and take their layout from GDS.
masters = set()
for lef in lef_files:
    with open(lef) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
cleared = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
        cleared.append(cell.name)

# GDS OF THE CELLS
# A hardened block comes whole with its own cells, so it is read into the layout; the kit's
# cells fill whatever is still empty.
for gds in cell_gds:
    source = pya.Layout()
    source.read(gds)
    block_cells = [cell for cell in source.each_cell() if cell.child_cells() > 0]
    if block_cells:
        layout.read(gds)
        continue
    mapping = pya.LayerMapping()
    mapping.create_full(layout, source)
    for name in cleared:
        cell = layout.cell(name)
        if cell.is_empty() and source.has_cell(name):
            cell.copy_shapes(source.cell(name), mapping)

missing = [name for name in cleared
           if layout.cell(name).is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
if missing:
    print("no layout for %d cells: %s" % (len(missing), " ".join(missing[:10])))
    sys.exit(1)

# Without timestamps, so that a rebuild from the same DEF gives the same file, whose checksum
# sign-off compares between a block's run and its top's.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print("wrote %s, top cell %s, %d cells from LEF" % (gds_out, top.name, len(cleared)))
