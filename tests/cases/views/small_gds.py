import sys

import klayout.db as kdb

# a layout whose top cell mwt is far smaller than the die
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("mwt")
cell.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 10000, 10000))
layout.write(sys.argv[1])
