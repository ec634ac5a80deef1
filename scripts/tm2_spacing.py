#!/usr/bin/env python3
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"tm2_spacing: {text}")
    print("FAIL")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: tm2_spacing.py GDS [TOPCELL]")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except Exception as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

if len(sys.argv) == 3:
    top = layout.cell(sys.argv[2])
    if top is None:
        fail(f"no cell {sys.argv[2]} in {sys.argv[1]}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells, name one")
    top = tops[0]


def layer_region(spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def dbu(um):
    return int(round(um / layout.dbu))


topmetal2 = layer_region(TOPMETAL2)
shapes = topmetal2.count()

# TM2.bR as the kit builds it: parts wider than 5 um, spaced from any
# TopMetal2 over a parallel run of more than 50 um, outside inductors.
# Shielding stays off, because each wide part lies on its own source shape
# and would otherwise hide every neighbour (the kit's deck misses a 4.5 um
# gap between two 6 um straps that way).
checked = topmetal2 - layer_region(INDUCTOR)
wide = checked.sized(-dbu(WIDE_UM / 2)).sized(dbu(WIDE_UM / 2))
pairs = checked.separation_check(
    wide, dbu(SPACE_UM), False, db.Metrics.Euclidian, None, dbu(RUN_UM) + 1, None, False)
violations = pairs.polygons().merged()

print(f"cell {top.name}")
print(f"topmetal2 shapes {shapes}")
print(f"topmetal2 wide parts {wide.count()}")
print(f"TM2.bR violations {violations.count()}")
for marker in list(violations.each())[:20]:
    box = marker.bbox()
    print(f"  at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}"
          f" {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}"
          f" space {min(box.width(), box.height()) * layout.dbu:.3f} um")

# TopMetal2 belongs to the chip, so the block itself must carry none.
if shapes:
    print(f"tm2_spacing: {shapes} TopMetal2 shapes in a block that must have none")
if violations.count() or shapes:
    print("FAIL")
    sys.exit(1)
print("PASS")
