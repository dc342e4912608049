# ----------------------------------------------------------------------------
# stream_gds.py  GDS of a DEF merged with the cells' layouts
# ----------------------------------------------------------------------------
# klayout -zz -r stream_gds.py -rd in_def=D -rd top=T -rd lyt=L -rd lefs="..."
#   -rd gds="..." -rd out=G -rd empty=REGEX -rd cuts="V1 V2 ..."

import re
import sys
import xml.etree.ElementTree as tree

import pya

# Technology copy with absolute LEF paths
# The platform's .lyt names its LEFs relative to the DEF's folder, and a
# DEF read from anywhere else loses every via of the technology LEF with
# no more than a warning.
technology = tree.parse(lyt)
lefdef = technology.find("reader-options/lefdef")
for entry in lefdef.findall("lef-files"):
    lefdef.remove(entry)
for path in lefs.split():
    entry = tree.SubElement(lefdef, "lef-files")
    entry.text = path
run_lyt = out.rsplit(".", 1)[0] + ".lyt"
technology.write(run_lyt)

tech = pya.Technology()
tech.load(run_lyt)
options = tech.load_layout_options

# DEF, then the cells' layouts in place of the LEF views
layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Only the design's tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

errors = 0
allowed = re.compile(empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"black box: {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1

# Every cut layer of the routing must carry vias
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
for name in cuts.split():
    count = 0
    index = merged.find_layer(cut_layers[name], 0)
    if index is not None:
        shapes = merged_top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"cuts on {name}: {count}")
    if count == 0:
        print(f"ERROR: no cut on {name}")
        errors += 1

if errors:
    sys.exit(1)
# No time stamps, so that an unchanged layout streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"wrote {out}")
