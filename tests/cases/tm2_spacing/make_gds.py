#!/usr/bin/env python3
# writes tm2_close.gds beside this file: four pairs of TopMetal2 straps,
# of which only the first breaks TM2.bR
import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close")
topmetal2 = layout.layer(134, 0)


def strap(x, y, width, length):
    top.shapes(topmetal2).insert(db.DBox(x, y, x + width, y + length))


# wide, long run, 4.5 um apart
strap(0, 0, 6, 100)
strap(10.5, 0, 6, 100)

# wide, long run, exactly 5 um apart
strap(50, 0, 6, 100)
strap(61, 0, 6, 100)

# narrow, 3 um apart
strap(100, 0, 4, 100)
strap(107, 0, 4, 100)

# wide, 40 um run, 3 um apart
strap(150, 0, 6, 40)
strap(159, 0, 6, 40)

layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_close.gds"))
