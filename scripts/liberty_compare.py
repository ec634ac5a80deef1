#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

TABLE_KINDS = {
    "cell_rise": "delay",
    "cell_fall": "delay",
    "rise_transition": "transition",
    "fall_transition": "transition",
    "rise_constraint": "constraint",
    "fall_constraint": "constraint",
    "rise_power": "power",
    "fall_power": "power",
    "power": "power",
}

PIN_FIGURES = {
    "capacitance": "pin capacitance",
    "rise_capacitance": "pin capacitance",
    "fall_capacitance": "pin capacitance",
    "max_capacitance": "max_capacitance",
    "max_transition": "max_transition",
}

EXPRESSIONS = {"function", "next_state", "clocked_on", "data_in", "enable", "clear", "preset",
               "when", "sdf_cond"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.children = []

    def name(self):
        return self.arguments[0] if self.arguments else ""


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    items = tokens(path)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(items):
        word = items[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = items[position + 1]
        if following == ":":
            stack[-1].simple[word] = unquote(items[position + 2])
            position += 3
            continue

        # complex attribute or group
        close = items.index(")", position)
        arguments = [unquote(item) for item in items[position + 2:close] if item != ","]
        if close + 1 < len(items) and items[close + 1] == "{":
            group = Group(word, arguments)
            stack[-1].children.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].complex[word] = arguments
            position = close + 1
    return root.children[0]


def expression(text):
    # 0.1.3 writes negation as a trailing quote and conditions with a single &
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"!\1", text.replace(" ", ""))
    return text.replace("&&", "&")


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def keyed(groups, fields):
    seen = {}
    result = {}
    for group in groups:
        key = tuple(group.simple.get(field, "") for field in fields)
        seen[key] = seen.get(key, 0) + 1
        result[key + (seen[key],)] = group
    return result


def arc_name(pin, key):
    related = key[0] or "-"
    label = f"{pin} from {related}"
    if key[1]:
        label += f" {key[1]}"
    if len(key) > 3 and key[3]:
        label += f" when {key[3]}"
    return label


class Comparison:
    def __init__(self, templates):
        self.templates = templates
        self.tables = {}
        self.changed = {}
        self.values = {}
        self.worst = {}
        self.worst_relative = {}
        self.unmatched = []
        self.index_changes = []
        self.attributes = {}
        self.syntax = {}
        self.ranges = []
        self.timing_cells = set()

    def value(self, kind, where, old, new):
        change = new - old
        counts = self.values.setdefault(kind, [0, 0])
        counts[0] += 1
        counts[1] += change != 0
        if abs(change) > abs(self.worst.get(kind, (0,))[0]):
            self.worst[kind] = (change, where, old, new)
        if old != 0:
            relative = change / abs(old)
            if abs(relative) > abs(self.worst_relative.get(kind, (0,))[0]):
                self.worst_relative[kind] = (relative, where, old, new)
        return change != 0

    def table(self, kind, where, old, new):
        self.tables[kind] = self.tables.get(kind, 0) + 1
        for index in ("index_1", "index_2"):
            if old.complex.get(index) != new.complex.get(index):
                self.index_changes.append(where)
        old_values = numbers(old.complex.get("values", []))
        new_values = numbers(new.complex.get("values", []))
        if len(old_values) != len(new_values):
            self.index_changes.append(where)
            return
        template = self.templates.get(old.name(), {})
        rows = numbers(old.complex.get("index_1", template.get("index_1", [])))
        columns = numbers(old.complex.get("index_2", template.get("index_2", [])))
        differs = False
        for entry, (before, after) in enumerate(zip(old_values, new_values)):
            row, column = divmod(entry, len(columns) or 1)
            point = [show(rows[row])] if rows else []
            point += [show(columns[column])] if columns else []
            if self.value(kind, f"{where} at ({', '.join(point)})", before, after):
                differs = True
        if differs:
            self.changed[kind] = self.changed.get(kind, 0) + 1
            if kind in ("delay", "transition"):
                self.timing_cells.add(where.split()[0])

    def attribute(self, name, old, new):
        if old != new:
            self.attributes[name] = self.attributes.get(name, 0) + 1
            attribute = name.split(".")[-1]
            if attribute in EXPRESSIONS and old and new and expression(old) == expression(new):
                self.syntax[name] = self.syntax.get(name, 0) + 1

    def tables_of(self, where, old, new):
        for kind, category in TABLE_KINDS.items():
            old_tables = [child for child in old.children if child.kind == kind]
            new_tables = [child for child in new.children if child.kind == kind]
            for before, after in zip(old_tables, new_tables):
                self.table(category, f"{where} {kind}", before, after)
            if len(old_tables) != len(new_tables):
                self.unmatched.append(f"{where} {kind}")

    def groups(self, where, old, new, kind, fields, describe):
        old_groups = keyed([child for child in old.children if child.kind == kind], fields)
        new_groups = keyed([child for child in new.children if child.kind == kind], fields)
        for key in sorted(set(old_groups) | set(new_groups)):
            if key not in old_groups or key not in new_groups:
                self.unmatched.append(f"{where} {kind} {describe(key)}")
                continue
            before, after = old_groups[key], new_groups[key]
            for name in sorted(set(before.simple) | set(after.simple)):
                if name not in fields and name != "value":
                    self.attribute(f"{kind}.{name}", before.simple.get(name), after.simple.get(name))
            yield key, before, after

    def cell(self, old, new):
        name = old.name()
        for attribute in sorted(set(old.simple) | set(new.simple)):
            before, after = old.simple.get(attribute), new.simple.get(attribute)
            if attribute == "cell_leakage_power" and before and after:
                self.value("leakage", f"{name} cell_leakage_power", float(before), float(after))
            else:
                self.attribute(f"cell.{attribute}", before, after)

        for key, before, after in self.groups(name, old, new, "leakage_power", ["when"],
                                              lambda key: key[0]):
            self.value("leakage", f"{name} leakage when {key[0]}",
                       float(before.simple["value"]), float(after.simple["value"]))

        old_pins = {pin.name(): pin for pin in old.children if pin.kind == "pin"}
        new_pins = {pin.name(): pin for pin in new.children if pin.kind == "pin"}
        for pin in sorted(set(old_pins) | set(new_pins)):
            if pin not in old_pins or pin not in new_pins:
                self.unmatched.append(f"{name} pin {pin}")
                continue
            self.pin(name, pin, old_pins[pin], new_pins[pin])

        self.functions(old, new, ("ff", "latch", "statetable"))
        for before, after in zip([child for child in old.children if child.kind == "test_cell"],
                                 [child for child in new.children if child.kind == "test_cell"]):
            self.functions(before, after, ("ff", "latch", "pin"), "test_cell.")

    def functions(self, old, new, kinds, prefix=""):
        for kind in kinds:
            old_groups = [child for child in old.children if child.kind == kind]
            new_groups = [child for child in new.children if child.kind == kind]
            for before, after in zip(old_groups, new_groups):
                for attribute in sorted(set(before.simple) | set(after.simple)):
                    self.attribute(f"{prefix}{kind}.{attribute}", before.simple.get(attribute),
                                   after.simple.get(attribute))

    def pin(self, cell, pin, old, new):
        where = f"{cell} {pin}"
        for figure, kind in PIN_FIGURES.items():
            if figure in old.simple and figure in new.simple:
                self.value(kind, f"{where} {figure}", float(old.simple[figure]), float(new.simple[figure]))
            elif figure in old.simple or figure in new.simple:
                self.attribute(f"pin.{figure}", old.simple.get(figure), new.simple.get(figure))
        for figure in ("rise_capacitance_range", "fall_capacitance_range"):
            before, after = old.complex.get(figure), new.complex.get(figure)
            self.attribute(f"pin.{figure}", before, after)
            if before and after:
                low, high = numbers(after)[0], numbers(after)[-1]
                nominal = numbers(before)[0]
                self.value("capacitance range", f"{where} {figure} low", nominal, low)
                self.value("capacitance range", f"{where} {figure} high", numbers(before)[-1], high)
                if nominal:
                    self.ranges.append((low / nominal - 1, high / nominal - 1))
        for attribute in sorted(set(old.simple) | set(new.simple)):
            if attribute not in PIN_FIGURES:
                self.attribute(f"pin.{attribute}", old.simple.get(attribute), new.simple.get(attribute))

        timing_fields = ["related_pin", "timing_type", "timing_sense", "when"]
        for key, before, after in self.groups(where, old, new, "timing", timing_fields,
                                              lambda key: arc_name(pin, key)):
            self.tables_of(f"{cell} {arc_name(pin, key)}", before, after)

        power_fields = ["related_pin", "related_pg_pin", "when"]
        def power_arc(key):
            return arc_name(pin, (key[0], "", "", key[2]))

        for key, before, after in self.groups(where, old, new, "internal_power", power_fields, power_arc):
            self.tables_of(f"{cell} {power_arc(key)} internal_power", before, after)


def library_cells(library):
    return {cell.name(): cell for cell in library.children if cell.kind == "cell"}


def footprint_classes(cells):
    classes = {}
    for name, cell in cells.items():
        classes.setdefault(cell.simple.get("cell_footprint", name), set()).add(name)
    return {frozenset(members) for members in classes.values()}


def show(value):
    return f"{value:.6g}"


def report(corner, platform_path, kit_path):
    platform = parse(platform_path)
    kit = parse(kit_path)
    revisions = [re.sub(r"[^0-9.]", "", library.simple.get("revision", "")) for library in (platform, kit)]
    print(f"{corner}: platform revision {revisions[0]}, kit revision {revisions[1]}")

    templates = {group.name(): group.complex for group in platform.children
                 if group.kind in ("lu_table_template", "power_lut_template")}
    comparison = Comparison(templates)
    for attribute in sorted(set(platform.simple) | set(kit.simple)):
        if attribute not in ("date", "revision"):
            comparison.attribute(f"library.{attribute}", platform.simple.get(attribute),
                                 kit.simple.get(attribute))
    old_cells = library_cells(platform)
    new_cells = library_cells(kit)
    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in old_cells or name not in new_cells:
            comparison.unmatched.append(f"cell {name}")
            continue
        comparison.cell(old_cells[name], new_cells[name])

    print(f"  cells: {len(old_cells)} and {len(new_cells)}, "
          f"unmatched groups: {len(comparison.unmatched)}, "
          f"table index changes: {len(comparison.index_changes)}")
    for where in comparison.unmatched[:10]:
        print(f"    unmatched: {where}")
    old_classes = footprint_classes(old_cells)
    new_classes = footprint_classes(new_cells)
    for members in sorted(old_classes - new_classes, key=sorted):
        print(f"  footprint class only in the platform's file: {' '.join(sorted(members))}")
    for members in sorted(new_classes - old_classes, key=sorted):
        print(f"  footprint class only in the kit's file: {' '.join(sorted(members))}")
    for name, count in sorted(comparison.attributes.items()):
        syntax = comparison.syntax.get(name, 0)
        note = f", {syntax} in syntax only" if syntax else ""
        print(f"  changed {name}: {count}{note}")

    for kind in ("delay", "transition", "constraint", "power"):
        print(f"  {kind} tables: {comparison.changed.get(kind, 0)} of "
              f"{comparison.tables.get(kind, 0)} differ")
    print(f"  cells with changed delay or transition tables: {' '.join(sorted(comparison.timing_cells))}")
    for kind, (compared, changed) in sorted(comparison.values.items()):
        print(f"  {kind} values: {changed} of {compared} differ")
    if comparison.ranges:
        lows = sorted(low for low, high in comparison.ranges)
        highs = sorted(high for low, high in comparison.ranges)
        print(f"  kit ranges against the single 0.1.3 figure: low end median {lows[len(lows) // 2] * 100:+.1f}%"
              f" (lowest {lows[0] * 100:+.1f}%), high end median {highs[len(highs) // 2] * 100:+.1f}%"
              f" (highest {highs[-1] * 100:+.1f}%)")
    for kind in ("delay", "transition", "constraint", "power", "leakage",
                 "pin capacitance", "capacitance range", "max_capacitance", "max_transition"):
        if kind in comparison.worst:
            change, where, old, new = comparison.worst[kind]
            print(f"  largest {kind} change: {change:+.6g} ({where}: "
                  f"{show(old)} to {show(new)})")
        if kind in comparison.worst_relative:
            relative, where, old, new = comparison.worst_relative[kind]
            print(f"  largest {kind} change, relative: {relative * 100:+.3g}% ({where}: "
                  f"{show(old)} to {show(new)})")


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=f"{flow_home}/platforms/ihp-sg13g2/lib")
    parser.add_argument("--kit", default=f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
    parser.add_argument("corners", nargs="*", default=CORNERS)
    arguments = parser.parse_args()

    for corner in arguments.corners:
        file_name = f"sg13g2_stdcell_{corner}.lib"
        paths = [os.path.join(arguments.platform, file_name), os.path.join(arguments.kit, file_name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"{corner}: missing {' '.join(missing)}")
            return 1
        report(corner, *paths)
    return 0


if __name__ == "__main__":
    sys.exit(main())
