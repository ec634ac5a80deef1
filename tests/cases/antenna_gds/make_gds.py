#!/usr/bin/env python3
# writes joined_high.gds and joined_low.gds beside this file: one nMOS gate
# of 0.065 um2 under 24 um2 of Metal1, a ratio of 369 against the kit's
# 200, and a 1 um2 n+ diode. In joined_high the diode meets the gate's
# Metal1 only through Metal2, so the Metal1 is unprotected when it is
# etched; in joined_low the Metal1 itself runs to the diode.
import os

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(name, joined_low):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    def box(spec, x1, y1, x2, y2):
        top.shapes(layout.layer(*spec)).insert(db.DBox(x1, y1, x2, y2))

    # transistor, gate 0.13 x 0.5 um, with a poly pad for its contact
    box(ACTIV, 0, 0, 1, 0.5)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.2)
    box(GATPOLY, 0.35, 0.8, 0.65, 1.2)
    box(CONT, 0.42, 0.92, 0.58, 1.08)
    # 30 x 0.8 um of Metal1 on the gate
    box(METAL1, 0.3, 0.85, 30.3, 1.65)
    # diode, 1 um2 of n+ active with its own contact and Metal1 pad
    box(ACTIV, 40, 0, 41, 1)
    box(CONT, 40.42, 0.42, 40.58, 0.58)
    box(METAL1, 40.3, 0.3, 40.7, 0.7)
    if joined_low:
        box(METAL1, 30.2, 0.3, 40.7, 1.1)
    else:
        box(VIA1, 29.9, 1.1, 30.09, 1.29)
        box(VIA1, 40.41, 0.41, 40.6, 0.6)
        box(METAL2, 29.8, 0.3, 40.7, 1.4)
    layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{name}.gds"))


write("joined_high", False)
write("joined_low", True)
