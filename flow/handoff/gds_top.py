import re
import sys

import klayout.db as db

gds, lef, level = sys.argv[1:4]
layout = db.Layout()
layout.read(gds)
names = [cell.name for cell in layout.top_cells()]
if names != [level]:
    sys.exit(f"ERROR {gds}: top cells {names}, expected {level}")

# the drawn extent against the abstract's outline
with open(lef) as stream:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.MULTILINE)
if not size:
    sys.exit(f"ERROR {lef}: no SIZE")
box = layout.top_cell().dbbox()
width, height = float(size.group(1)), float(size.group(2))
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"ERROR {gds}: {box.width():.3f} x {box.height():.3f} um drawn, outline {width} x {height} um")
print(f"gds: top cell {level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
