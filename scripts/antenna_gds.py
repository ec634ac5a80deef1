#!/usr/bin/env python3
# usage: antenna_gds.py REPORT.lyrdb KLAYOUT_LOG [ODB]
#
# Judges the report of scripts/antenna_gds.sh: every category of the deck
# must be in the report, which shows that the deck ran to its end, and no
# category may hold an item. With ODB, each marker is named by the
# instance whose outline holds it, found by OpenROAD.
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ET

# categories that the deck writes last on its way, and one of each kind
NEEDED = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_Metal4", "Ant.b_TopMetal2", "Ant.d_Via1",
          "Ant.g", "Ant.h", "Ant.i"]


def fail(text):
    print(f"antenna_gds: {text}")
    print("FAIL")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: antenna_gds.py REPORT.lyrdb KLAYOUT_LOG [ODB]")
report, log = sys.argv[1], sys.argv[2]
odb = sys.argv[3] if len(sys.argv) == 4 else None
if not os.path.isfile(report):
    fail(f"no report {report}")
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    fail(f"cannot read {report}: {error}")


def walk(element, prefix=""):
    for category in element.findall("categories/category"):
        name = prefix + category.findtext("name", "").strip()
        yield name
        yield from walk(category, name + ".")


categories = list(walk(root))
missing = [name for name in NEEDED if name not in categories]
if missing:
    fail(f"the report lacks categories {', '.join(missing)}: the deck did not run to its end")

items = []
for item in root.findall("items/item"):
    category = item.findtext("category", "").strip().strip("'")
    values = [value.text or "" for value in item.findall("values/value")]
    items.append((category, values))

counts = {}
for category, _ in items:
    counts[category] = counts.get(category, 0) + 1
print(f"antenna_gds: {len(categories)} categories, {len(items)} markers")

box_pattern = re.compile(r"\(([-\d.]+),([-\d.]+)")
markers = []
for category, values in items:
    points = []
    notes = []
    for value in values:
        if value.startswith(("polygon:", "box:", "edge:", "edge-pair:")):
            points += [(float(x), float(y)) for x, y in box_pattern.findall(value)]
        else:
            notes.append(value)
    if points:
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
    else:
        x = y = float("nan")
    markers.append((category, x, y, notes))

names = {}
if odb and markers:
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {odb}\nset block [ord::get_db_block]\n")
        for index, (_, x, y, _) in enumerate(markers[:200]):
            script.write(
                f"set found {{}}\nforeach inst [$block getInsts] {{ set b [$inst getBBox]; "
                f"if {{[$b xMin] <= [ord::microns_to_dbu {x}] && [ord::microns_to_dbu {x}] <= [$b xMax] && "
                f"[$b yMin] <= [ord::microns_to_dbu {y}] && [ord::microns_to_dbu {y}] <= [$b yMax]}} "
                f"{{ lappend found \"[$inst getName] ([[$inst getMaster] getName])\" }} }}\n"
                f"puts \"marker {index}: [join $found {{, }}]\"\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                            capture_output=True, text=True)
    os.unlink(script.name)
    for line in result.stdout.splitlines():
        match = re.match(r"marker (\d+): (.*)", line)
        if match:
            names[int(match.group(1))] = match.group(2)

# the cumulative ratio that each metal category judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
value_pattern = re.compile(r"\[#(\w+)\] float: ([-\d.e+]+)")
for index, (category, x, y, notes) in enumerate(markers[:200]):
    values = dict(value_pattern.findall(" ".join(notes)))
    layer = category.split("_", 1)[1] if "_" in category else ""
    ratio = values.get(CUMULATIVE.get(layer, ""), "")
    ratio = f"ratio {float(ratio):.0f}" if ratio else " ".join(notes)
    print(f"  {category:18s} at ({x:.2f}, {y:.2f}) um {ratio} {names.get(index, '')}".rstrip())
if len(markers) > 200:
    print(f"  ... {len(markers) - 200} more markers")
for category in sorted(counts):
    print(f"antenna_gds: {category} markers {counts[category]}")
if items:
    fail(f"{len(items)} antenna markers")
print("PASS")
