import os
import sys

import pya

top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")

# the kit's reader settings, with every LEF named by its full path
# A LEF path in the technology counts from the DEF's folder, and a via that
# is not found is dropped with only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit_tech, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

# masters stay empty ghost cells, which the first layout that holds them
# fills, so a cell that two layouts bring is drawn once
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

masters = [layout.cell(index).name for index in top.each_child_cell()]
masters = [name for name in masters if not name.startswith("VIA_")]

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in cell_files:
    layout.read(name, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

faults = []
for name in masters:
    if result.cell(name).bbox().empty():
        faults.append(f"master {name} has no layout")
for fault in faults:
    print(f"gds: {fault}")
if faults:
    sys.exit(f"gds: {len(faults)} faults")

result.write(out_file)
print(f"gds: {out_file}, {result.cells()} cells")
