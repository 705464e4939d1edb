import os
import re
import sys

import pya

# Settings come from klayout -rd: def_file, gds_file, top, platform, lefs,
# cell_gds and allow_empty.

# TECHNOLOGY
# KLayout finds the .lyt's LEFs relative to the DEF's folder, so the copy is
# written beside the DEF with paths from there. Streamed from elsewhere, the
# GDS would lose its vias with a warning only.
folder = os.path.dirname(os.path.realpath(def_file))
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
    template = source.read()
lef_tags = "".join("<lef-files>{}</lef-files>".format(os.path.relpath(os.path.realpath(lef), folder))
                   for lef in lefs.split())
tech_file = os.path.join(folder, "klayout.lyt")
with open(tech_file, "w") as target:
    target.write(re.sub(r"<lef-files>.*?</lef-files>", lef_tags, template, count=1))

tech = pya.Technology()
tech.load(tech_file)

# DEF AND CELLS
# The DEF brings the LEF abstracts. They are emptied and filled from the
# kit's cell GDS, and the cells stay instances under the top.
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The fake SRAMs have no layout, so they stay empty cells.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if re.match(allow_empty, cell.name):
            print("empty by design: " + cell.name)
        else:
            print("ERROR: no GDS for " + cell.name)
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("ERROR: orphan cell " + cell.name)
        errors += 1

stream.write(gds_file)
print("wrote {} with {} cells".format(gds_file, stream.cells()))
sys.exit(1 if errors else 0)
