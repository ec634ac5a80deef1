#!/usr/bin/env python3
# writes reference.lef and moved_pin.lef beside this file: a small block
# abstract, and the same with one signal pin shifted along its edge by one
# track
import os

here = os.path.dirname(os.path.abspath(__file__))


def abstract(path, x_first):
    pins = [
        ("xtal_valid", "INPUT", "Metal3", (0.0, 100.0, 0.8, 100.2)),
        ("link_valid", "OUTPUT", "Metal3", (199.2, 100.0, 200.0, 100.2)),
        ("s_axi_awvalid", "INPUT", "Metal2", (x_first, 149.2, x_first + 0.2, 150.0)),
    ]
    with open(path, "w") as lef:
        lef.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
        lef.write("MACRO clf\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 200 BY 150 ;\n")
        for name, direction, layer, rect in pins:
            lef.write(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n")
            lef.write(f"      LAYER {layer} ;\n        RECT  {' '.join(str(value) for value in rect)} ;\n")
            lef.write(f"    END\n  END {name}\n")
        lef.write("  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER TopMetal1 ;\n")
        lef.write("        RECT  20 0 23 150 ;\n        RECT  95.6 0 98.6 150 ;\n    END\n  END VDD\n")
        lef.write("END clf\nEND LIBRARY\n")


abstract(os.path.join(here, "reference.lef"), 100.1)
abstract(os.path.join(here, "moved_pin.lef"), 100.58)
