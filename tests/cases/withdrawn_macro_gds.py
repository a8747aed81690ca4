import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
bank = layout.create_cell("image_bank")
macro = layout.create_cell("fakeram_256x128")
macro.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 10000, 8000))
bank.insert(db.CellInstArray(macro.cell_index(), db.Trans()))
layout.write(sys.argv[1])
