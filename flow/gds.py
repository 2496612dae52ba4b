# GDS of a routed level: its DEF over the kit's cell layouts
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
# Cells come in empty from the LEF and take their layout from the kit's GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]
for path in gds.split():
    layout.read(path)

# Every cell that the design places must have a layout, but for the allowed ones.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print(f"cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# No timestamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"wrote {out}: {top.name}, {len(top.called_cells())} cells")
