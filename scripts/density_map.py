# ----------------------------------------------------------------------------
# density_map.py : standard-cell density of a placed database, by bins
# ----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/density_map.py DB [BIN_UM]
import sys

import odb

path = sys.argv[1]
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 191.0

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
columns = int(round((core.xMax() - core.xMin()) / unit / bin_um))
rows = int(round((core.yMax() - core.yMin()) / unit / bin_um))
step_x = (core.xMax() - core.xMin()) / columns
step_y = (core.yMax() - core.yMin()) / rows

# Area of cells and of macros that falls in each bin
cells = [[0.0] * columns for _ in range(rows)]
macros = [[0.0] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isPad() or master.isCover() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    target = macros if master.isBlock() else cells
    for row in range(rows):
        y0 = core.yMin() + row * step_y
        overlap_y = min(box.yMax(), y0 + step_y) - max(box.yMin(), y0)
        if overlap_y <= 0:
            continue
        for column in range(columns):
            x0 = core.xMin() + column * step_x
            overlap_x = min(box.xMax(), x0 + step_x) - max(box.xMin(), x0)
            if overlap_x > 0:
                target[row][column] += overlap_x * overlap_y

# Density of cells over the area that macros leave free, north row first
bin_area = step_x * step_y
print(f"density_map: {path}, {columns} x {rows} bins of {step_x / unit:.0f} x {step_y / unit:.0f} um")
print("density_map: cell area over the free area of each bin in percent, M = bin over 90% macro")
worst = 0.0
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        free = bin_area - macros[row][column]
        if free < 0.1 * bin_area:
            line.append("   M")
            continue
        density = 100.0 * cells[row][column] / free
        worst = max(worst, density)
        line.append(f"{density:4.0f}")
    print("density_map: " + " ".join(line))
print(f"density_map: highest bin {worst:.0f}%")
