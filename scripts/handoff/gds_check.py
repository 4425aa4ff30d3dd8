import os
import sys

import pya

gds_file = os.environ["GDS_FILE"]
top_name = os.environ["GDS_TOP"]
levels = os.environ["GDS_LEVELS"].split()
expected = {}
for item in os.environ["GDS_EXPECT"].split():
    name, count = item.split("=")
    expected[name] = int(count)

layout = pya.Layout()
layout.read(gds_file)
faults = []

top_names = [cell.name for cell in layout.top_cells()]
if top_names != [top_name]:
    faults.append(f"top cells {' '.join(top_names)}, not {top_name} alone")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds check: no cell {top_name} in {gds_file}")

# placements of a master anywhere below the top, arrays counted in full
placements = {}


def placed(cell_index, target):
    key = (cell_index, target)
    if key not in placements:
        total = 0
        for instance in layout.cell(cell_index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            if instance.cell_index == target:
                total += size
            else:
                total += size * placed(instance.cell_index, target)
        placements[key] = total
    return placements[key]


for name, count in expected.items():
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"no cell {name}")
        continue
    found = placed(top.cell_index(), cell.cell_index())
    print(f"{name}: {found} placed, bounding box {cell.dbbox()}")
    if found != count:
        faults.append(f"{name} placed {found} times, expected {count}")

# a master that the merge did not fill stays an empty cell
# Only the masters that the levels place are judged, because the kit's
# SRAM layout holds empty cells of its own.
masters = set()
for name in levels:
    level = layout.cell(name)
    if level is None:
        faults.append(f"no cell {name}")
        continue
    masters.update(instance.cell_index for instance in level.each_inst())
for name in sorted(layout.cell(index).name for index in masters):
    if layout.cell(name).bbox().empty():
        faults.append(f"master {name} has no layout")
used = top.called_cells()

print(f"{top_name}: {len(used)} cells below the top, bounding box {top.dbbox()}")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"gds check: {len(faults)} faults in {gds_file}")
print(f"gds check: {gds_file} passed")
