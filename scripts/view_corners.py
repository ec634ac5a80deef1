#!/usr/bin/env python3
"""usage: view_corners.py SLOW.lib TYP.lib FAST.lib

Passes when the block's three timing views were each written with their own
corner loaded: every delay arc (clock-to-output and clock tree path, rise
and fall) is in all three views, and each of its values is strictly larger
at the slow corner than at the typical one, and there larger than at the
fast one. A view written with several corners loaded takes the slow
corner's delays at the fast one, which would hide hold misses at the chip
top; this check fails on that.

Constraint arcs (setup and hold) are not compared, since their order across
corners is not fixed.
"""
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational",
               "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}


def fail(text):
    print(f"view_corners: {text}")
    print("FAIL")
    sys.exit(1)


def read_arcs(path):
    """Delay arcs of a Liberty view: (pin, related pin, type, table) -> values."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    stack = []          # open groups: (kind, name)
    timing = None       # attributes of the open timing group
    table = None        # name of the open delay table
    cells = 0
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                cells += 1
            elif kind == "timing":
                timing = {"related_pin": "", "timing_type": "combinational",
                          "tables": {}}
            elif timing is not None and kind in DELAY_TABLES:
                table = kind
            continue
        if line == "}":
            if not stack:
                fail(f"{path}:{number}: a closing brace without a group")
            kind, _ = stack.pop()
            if kind == "timing":
                pins = [n for k, n in stack if k == "pin"]
                if not pins:
                    fail(f"{path}:{number}: a timing group outside any pin")
                if timing["timing_type"] in DELAY_TYPES:
                    for name, values in timing["tables"].items():
                        key = (pins[-1], timing["related_pin"],
                               timing["timing_type"], name)
                        if key in arcs:
                            fail(f"{path}:{number}: arc {key} twice")
                        arcs[key] = values
                timing = None
            elif kind == table:
                table = None
            continue
        if timing is None:
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;$', line)
        if attribute and attribute.group(1) in ("related_pin", "timing_type"):
            timing[attribute.group(1)] = attribute.group(2)
        elif table is not None and line.startswith("values"):
            numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", line[6:])
            if not numbers:
                fail(f"{path}:{number}: no numbers in {line}")
            timing["tables"][table] = [float(n) for n in numbers]
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")
    if cells != 1:
        fail(f"{path}: {cells} cells, one expected")
    if not arcs:
        fail(f"{path}: no delay arc")
    return arcs


def main():
    if len(sys.argv) != 4:
        fail("usage: view_corners.py SLOW.lib TYP.lib FAST.lib")
    slow, typ, fast = (read_arcs(path) for path in sys.argv[1:])
    if set(slow) != set(typ) or set(slow) != set(fast):
        missing = (set(slow) | set(typ) | set(fast)) - (set(slow) & set(typ) & set(fast))
        fail(f"{len(missing)} arcs not in all three views, such as {sorted(missing)[0]}")
    misses = 0
    for key in sorted(slow):
        s, t, f = slow[key], typ[key], fast[key]
        if not len(s) == len(t) == len(f):
            fail(f"arc {key}: tables of {len(s)}, {len(t)} and {len(f)} values")
        for index, (a, b, c) in enumerate(zip(s, t, f)):
            if not a > b > c:
                misses += 1
                if misses <= 10:
                    print(f"view_corners: arc {' '.join(key)} value {index}: "
                          f"slow {a} typ {b} fast {c}, not in corner order")
    print(f"view_corners: {len(slow)} delay arcs compared, "
          f"{sum(len(v) for v in slow.values())} values each view, "
          f"out of corner order {misses}")
    if misses:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
