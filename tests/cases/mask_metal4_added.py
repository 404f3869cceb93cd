# a copy of a layout with one more Metal4 rectangle in its top cell, to show the mask list failing
import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.cell(top)
top.shapes(layout.layer(50, 0)).insert(db.Box(100000, 100000, 101000, 100200))
layout.write(out)
