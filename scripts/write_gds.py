# klayout -b -r scripts/write_gds.py -rd def_file=... -rd top=... -rd lefs="..." -rd gds_in="..." -rd empty=REGEX -rd out=...
import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
# the LEFs by their own paths, since the platform's list counts from the DEF's folder
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# the LEF views of the cells give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_in.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty) if empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"write_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"write_gds: orphan cell {cell.name}")
        errors += 1

# no timestamps in the library header, so that the same layout gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"write_gds: {out} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
