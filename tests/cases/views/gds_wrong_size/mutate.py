import os, sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell('cse')
top.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 100, 100))
target = sys.argv[2] + '/cse.gds'
os.remove(target)
layout.write(target)
