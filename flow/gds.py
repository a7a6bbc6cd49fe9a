# GDS of a level: the final DEF with the kit's cell layouts and, at the top,
# the partition's GDS. Cells that have no layout are listed; only the
# fakeram macros, which the kit ships without one, may stay empty.
# Run: klayout -zz -r flow/gds.py -rd def_file=... -rd lefs="..." -rd gds_files="..." -rd design=... -rd out_file=...
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821 (klayout -rd)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821

# The DEF reader draws LEF abstracts for cells; keep only vias and the top
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():  # noqa: F821
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))  # noqa: F821

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
result.write(out_file)  # noqa: F821
print(f"gds: wrote {out_file} with {errors} errors")
sys.exit(1 if errors else 0)
