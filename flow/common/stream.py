# =============================================================================
# stream.py : GDS of a routed level, written without timestamps
# =============================================================================
# Run as 'klayout -zz -r flow/common/stream.py' with -rd tech_file, in_def,
# design_name, in_files (space separated), allow_empty (a regular
# expression of cells that may stay empty) and out_file.

import re
import sys

import pya

# DEF with the cells' and vias' LEF views
tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# LEF views give way to the cells' layouts, but the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in in_files.split():
    layout.read(name)

# Top cell and what it instantiates
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design_name).copy_tree(layout.cell(design_name))

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in streamed.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# The writer stamps the library and every cell with the current time by
# default, so two streams of one DEF would differ. Both stamps are left out.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
streamed.write(out_file, options)
print(f"stream: {out_file}, {streamed.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
