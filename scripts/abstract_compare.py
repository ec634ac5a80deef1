#!/usr/bin/env python3
"""usage: abstract_compare.py REFERENCE.lef GRADE.lef

Passes when the grade's abstract drops into the reference's place: the same
macro size, pin names and directions, and the same shapes on the same layers
for every pin, supply straps included.
"""
import sys


def fail(text):
    print(f"abstract_compare: {text}")
    print("FAIL")
    sys.exit(1)


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE" and macro is not None and pin is None:
            size = (words[1], words[3])
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": set()}
        elif pin is not None and keyword == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and keyword == "PORT":
            in_port = True
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            if layer is None:
                fail(f"{path}:{number}: a shape before any layer")
            corners = tuple(f"{float(value):.3f}" for value in words[1:5])
            pins[pin]["shapes"].add((layer, corners))
        elif in_port and keyword in ("POLYGON", "VIA", "PATH"):
            fail(f"{path}:{number}: {keyword} in a pin port is not read")
        elif in_port and keyword == "END":
            in_port = False
            layer = None
        elif pin is not None and keyword == "END" and words[1:2] == [pin]:
            pin = None
    if macro is None or size is None:
        fail(f"{path}: no macro or no size")
    if not pins:
        fail(f"{path}: no pins")
    return macro, size, pins


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_compare.py REFERENCE.lef GRADE.lef")
    reference_macro, reference_size, reference = read_abstract(sys.argv[1])
    grade_macro, grade_size, grade = read_abstract(sys.argv[2])
    faults = []
    if reference_macro != grade_macro:
        faults.append(f"macro {grade_macro}, reference {reference_macro}")
    if reference_size != grade_size:
        faults.append(f"size {' x '.join(grade_size)}, reference {' x '.join(reference_size)}")
    for name in sorted(set(reference) - set(grade)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(grade) - set(reference)):
        faults.append(f"pin {name} added")
    shapes = 0
    for name in sorted(set(reference) & set(grade)):
        if reference[name]["direction"] != grade[name]["direction"]:
            faults.append(f"pin {name} direction {grade[name]['direction']}, reference {reference[name]['direction']}")
        for layer, corners in sorted(reference[name]["shapes"] - grade[name]["shapes"]):
            faults.append(f"pin {name} lacks {layer} {' '.join(corners)}")
        for layer, corners in sorted(grade[name]["shapes"] - reference[name]["shapes"]):
            faults.append(f"pin {name} has a new shape {layer} {' '.join(corners)}")
        shapes += len(reference[name]["shapes"])
    print(f"reference {sys.argv[1]}: macro {reference_macro}, {' x '.join(reference_size)} um, "
          f"{len(reference)} pins, {shapes} pin shapes")
    print(f"grade {sys.argv[2]}: macro {grade_macro}, {' x '.join(grade_size)} um, {len(grade)} pins")
    for fault in faults:
        print(fault)
    print(f"differences {len(faults)}")
    print("PASS" if not faults else "FAIL")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
