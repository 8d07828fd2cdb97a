import sys

import klayout.db as db

# a stream of one cell with one box, for the bad inputs of the hand-off checks
path, name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(name)
cell.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, width, height))
layout.write(path)
