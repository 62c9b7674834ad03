#!/usr/bin/env python3
"""Comparison of one cell's timing model in two Liberty files."""

import argparse
import bisect
import collections
import itertools
import re
import sys
from math import prod

TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|\\\n|\n|[ \t\r\f]+|[{}():;,]|[^\s{}():;,"\\]+|.', re.S)
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0, "nf": 1e6}
KEY_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
TIME_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint",
               "retaining_rise", "retaining_fall", "rise_propagation", "fall_propagation"}
CORNER_ATTRIBUTES = ("nom_process", "nom_temperature", "nom_voltage")
ROUNDING = 1e-9


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def label(self):
        return f"{self.kind}({', '.join(self.names)})"


class Liberty:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            text = stream.read()
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            token = match.group()
            if token == "\n":
                self.tokens.append(("\n", line))
            elif token == '"':
                raise ParseError(f"line {line}: a string that is never closed")
            elif token == "\\":
                raise ParseError(f"line {line}: a stray backslash")
            elif not (token.isspace() or token.startswith(("/*", "//")) or token == "\\\n"):
                self.tokens.append((token, line))
            line += token.count("\n")
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"line {line}: {message}")

    def skip_newlines(self):
        while self.position < len(self.tokens) and self.tokens[self.position][0] == "\n":
            self.position += 1

    def peek(self):
        self.skip_newlines()
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def next(self, inside):
        self.skip_newlines()
        if self.position >= len(self.tokens):
            self.fail(f"the file ends inside {inside}")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def read(self):
        if self.peek() is None:
            self.fail("no library group")
        kind = self.next("the file")
        if kind != "library" or self.next("the file") != "(":
            self.fail(f"'{kind}' where the library group is expected")
        library = self.group(kind, self.arguments(kind), self.tokens[self.position - 1][1])
        if self.peek() is not None:
            self.fail(f"'{self.peek()}' after the end of the library group")
        return library

    # Read the arguments after '(' up to the matching ')'
    def arguments(self, inside):
        values = []
        current = []
        while True:
            token = self.next(inside)
            if token == ")":
                if current:
                    values.append(" ".join(current))
                return values
            if token == ",":
                values.append(" ".join(current))
                current = []
            elif token in "{}(;":
                self.fail(f"'{token}' inside the arguments of {inside}")
            else:
                current.append(token.strip('"'))

    # Read a group's body after its arguments, with its attributes and groups
    def group(self, kind, names, line):
        group = Group(kind, names, line)
        if self.next(group.label()) != "{":
            self.fail(f"{group.label()} without a body")
        inside = f"{group.label()} (opened at line {line})"
        while True:
            name = self.next(inside)
            if name == "}":
                if self.peek() == ";":
                    self.position += 1
                return group
            if name in "{}():;,":
                self.fail(f"'{name}' where a statement of {group.label()} is expected")
            token = self.next(inside)
            if token == ":":
                group.simple[name] = self.simple_value(name)
            elif token == "(":
                start = self.tokens[self.position - 1][1]
                values = self.arguments(name)
                if self.peek() == "{":
                    group.groups.append(self.group(name, values, start))
                else:
                    if self.peek() == ";":
                        self.position += 1
                    group.complex[name].append(values)
            else:
                self.fail(f"'{token}' after {name} in {group.label()}")

    # A simple attribute ends at its semicolon or, where a writer leaves
    # that out, at the end of the line
    def simple_value(self, name):
        words = []
        while self.position < len(self.tokens):
            token = self.tokens[self.position][0]
            if token == "\n" and words:
                break
            self.position += 1
            if token == ";":
                break
            if token in "{}(),":
                self.fail(f"'{token}' in the value of {name}")
            if token != "\n":
                words.append(token.strip('"'))
        if not words:
            self.fail(f"{name} without a value")
        return " ".join(words)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not a number") from None


def numbers(text, where):
    return [number(value, where) for value in text.replace(",", " ").split()]


class Model:
    """One cell of a library, with the scales of its units to ps and fF."""

    def __init__(self, path, cell_name):
        library = Liberty(path).read()
        self.path = path
        cells = [group for group in library.groups if group.kind == "cell"]
        self.cells = [group.names[0] for group in cells if group.names]
        self.cell = next((group for group in cells if group.names == [cell_name]), None)

        # Read the units, where a missing time unit is Liberty's default of 1 ns
        unit = library.simple.get("time_unit", "1ns")
        match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", unit)
        if not match or match.group(2).lower() not in TIME_UNITS:
            raise ParseError(f"time_unit '{unit}' is not a unit of time")
        self.time_scale = float(match.group(1)) * TIME_UNITS[match.group(2).lower()]
        load = library.complex.get("capacitive_load_unit")
        if not load or len(load[0]) != 2 or load[0][1].lower() not in CAPACITANCE_UNITS:
            raise ParseError("no capacitive_load_unit in fF, pF or nF")
        self.capacitance_scale = number(load[0][0], "capacitive_load_unit") * CAPACITANCE_UNITS[load[0][1].lower()]
        self.time_unit = unit
        self.corner = {name: library.simple.get(name) for name in CORNER_ATTRIBUTES}

        # Collect the table templates, then the pins of the cell and of its buses
        self.templates = {}
        for group in library.groups:
            if group.kind.endswith("_template") and group.names:
                self.templates[group.names[0]] = group
        if self.cell is None:
            return

        self.pins = {}
        self.buses = {}
        for group in self.cell.groups:
            members = [group] if group.kind == "pin" else []
            if group.kind in ("bus", "bundle"):
                for name in group.names:
                    self.buses[name] = group
                members = [member for member in group.groups if member.kind == "pin"]
            for pin in members:
                for name in pin.names:
                    if name in self.pins:
                        raise ParseError(f"line {pin.line}: a second pin {name}")
                    self.pins[name] = pin

    def scale(self, variable):
        """Scale to ps or fF of an index variable or a table's values."""
        if "transition" in variable or variable in TIME_TABLES:
            return self.time_scale, "ps"
        if "capacitance" in variable:
            return self.capacitance_scale, "fF"
        return 1.0, ""

    def timing(self, pin):
        """Timing groups of a pin by key, a repeated key numbered in order."""
        groups = {}
        for group in pin.groups:
            if group.kind != "timing":
                continue
            key = tuple(" ".join(group.simple.get(name, "").split()) for name in KEY_ATTRIBUTES)
            count = 1
            while key + (count,) in groups:
                count += 1
            groups[key + (count,)] = group
        return groups

    def table(self, group, where):
        """Indexes and values of a table, each index with its variable."""
        template = None
        if group.names and group.names[0] != "scalar":
            template = self.templates.get(group.names[0])
            if template is None:
                raise ParseError(f"{self.path} line {group.line}: {where} uses template {group.names[0]}, "
                                 f"which the library does not define")
        indexes = []
        for axis in (1, 2, 3):
            name = f"index_{axis}"
            source = group.complex.get(name) or (template.complex.get(name) if template else None)
            if not source:
                break
            variable = template.simple.get(f"variable_{axis}", name) if template else name
            indexes.append((variable, numbers(" ".join(source[0]), f"{self.path} line {group.line}")))
        rows = group.complex.get("values")
        if not rows:
            raise ParseError(f"{self.path} line {group.line}: {where} has no values")
        values = [numbers(row, f"{self.path} line {group.line}") for row in rows[0]]
        return indexes, values


def limits(arguments):
    """Tolerance of a quantity in ps or fF, against its base value."""
    # Allow a rounding error on top, so that two printed values exactly the
    # tolerance apart pass
    def allowed(unit, base):
        if unit == "ps":
            return arguments.time_tolerance + ROUNDING
        if unit == "fF":
            return max(arguments.capacitance_tolerance, abs(base) * arguments.capacitance_percent / 100) + ROUNDING
        return ROUNDING * max(1.0, abs(base))
    return allowed


def shown(value, unit):
    return f"{value:g} {unit}".strip()


def signed(value, unit):
    return f"{value:+.3f} {unit}".strip()


def timing_label(key):
    related, kind, sense, when, condition, count = key
    words = [related or "no related pin", kind or "combinational"]
    if sense:
        words.append(sense)
    if when:
        words.append(f"when {when}")
    if condition:
        words.append(f"sdf_cond {condition}")
    if count > 1:
        words.append(f"group {count}")
    return " ".join(words)


class Comparison:
    def __init__(self, base, revision, allowed):
        self.base = base
        self.revision = revision
        self.allowed = allowed
        self.differences = []
        self.worst = None
        self.counts = collections.Counter()

    def add(self, text):
        self.differences.append(text)

    def note_worst(self, where, difference, unit):
        if unit == "ps" and (self.worst is None or abs(difference) > abs(self.worst[1])):
            self.worst = (where, difference)

    # Compare the attributes of two groups, numbers within their tolerance and words exactly
    def attributes(self, where, first, second):
        for name in sorted(set(first.simple) | set(second.simple)):
            if name not in second.simple or name not in first.simple:
                self.add(f"{where}{name}: {first.simple.get(name, 'none')} in the base, "
                         f"{second.simple.get(name, 'none')} in the revision")
                continue
            self.value(where, name, [first.simple[name]], [second.simple[name]])
        for name in sorted(set(first.complex) | set(second.complex)):
            if len(first.complex.get(name, [])) != 1 or len(second.complex.get(name, [])) != 1:
                if first.complex.get(name) != second.complex.get(name):
                    self.add(f"{where}{name}: {first.complex.get(name, 'none')} in the base, "
                             f"{second.complex.get(name, 'none')} in the revision")
                continue
            self.value(where, name, first.complex[name][0], second.complex[name][0])

    def value(self, where, name, first, second):
        unit = "fF" if "capacitance" in name else "ps" if "transition" in name else ""
        try:
            base = [float(text) for text in first]
            revision = [float(text) for text in second]
        except ValueError:
            if first != second:
                self.add(f"{where}{name}: {', '.join(first)} in the base, {', '.join(second)} in the revision")
            return
        if len(base) != len(revision):
            self.add(f"{where}{name}: {len(base)} numbers in the base, {len(revision)} in the revision")
            return
        scale = self.base.scale(name)[0], self.revision.scale(name)[0]
        for index, (old, new) in enumerate(zip(base, revision)):
            old, new = old * scale[0], new * scale[1]
            if abs(new - old) > self.allowed(unit, old):
                part = f" (number {index + 1})" if len(base) > 1 else ""
                self.add(f"{where}{name}{part}: {shown(old, unit)} in the base, {shown(new, unit)} in the revision, "
                         f"{new - old:+.4g} {unit}".rstrip())
                return

    def pins(self):
        for name in sorted(set(self.base.buses) ^ set(self.revision.buses)):
            self.add(f"bus {name} only in the {'base' if name in self.base.buses else 'revision'}")
        for name in sorted(set(self.base.buses) & set(self.revision.buses)):
            first, second = self.base.buses[name], self.revision.buses[name]
            self.attributes(f"bus {name}: ", first, second)
        for name in sorted(set(self.base.pins) ^ set(self.revision.pins)):
            self.add(f"pin {name} only in the {'base' if name in self.base.pins else 'revision'}")
        for name in sorted(set(self.base.pins) & set(self.revision.pins)):
            self.pin(name, self.base.pins[name], self.revision.pins[name])

    def pin(self, name, first, second):
        self.counts["pins"] += 1
        self.attributes(f"pin {name}: ", first, second)
        base, revision = self.base.timing(first), self.revision.timing(second)
        for key in sorted(set(base) ^ set(revision)):
            self.add(f"pin {name}, {timing_label(key)}: only in the {'base' if key in base else 'revision'}")
        for key in sorted(set(base) & set(revision)):
            self.counts["timing groups"] += 1
            where = f"pin {name}, {timing_label(key)}: "
            self.attributes(where, base[key], revision[key])
            tables = [{group.kind: group for group in timing.groups} for timing in (base[key], revision[key])]
            for kind in sorted(set(tables[0]) ^ set(tables[1])):
                self.add(f"{where}{kind} only in the {'base' if kind in tables[0] else 'revision'}")
            for kind in sorted(set(tables[0]) & set(tables[1])):
                self.table(where, kind, tables[0][kind], tables[1][kind])

    def table(self, where, kind, first, second):
        self.counts["tables"] += 1
        base = self.base.table(first, f"{where}{kind}")
        revision = self.revision.table(second, f"{where}{kind}")

        # Compare the indexes point by point
        variables = [variable for variable, _ in base[0]]
        if variables != [variable for variable, _ in revision[0]]:
            self.add(f"{where}{kind}: indexed by {', '.join(variables) or 'nothing'} in the base, by "
                     f"{', '.join(variable for variable, _ in revision[0]) or 'nothing'} in the revision")
            return
        moved = False
        for axis, ((variable, old), (_, new)) in enumerate(zip(base[0], revision[0]), start=1):
            if len(old) != len(new):
                self.add(f"{where}{kind}: index_{axis} has {len(old)} points in the base, {len(new)} in the revision")
                moved = True
                continue
            point, difference, value, unit = self.worst_point(variable, old, new)
            if abs(difference) > self.allowed(unit, value):
                # A writer may choose other load or slew points for a table:
                # that alone is no difference, so the values are compared at
                # the base's points below
                print(f"compare liberty: note: {where}{kind} index_{axis} ({variable}) moved by "
                      f"{signed(difference, unit)} at point {point + 1}, {shown(value, unit)} in the base; "
                      f"values read at the base's points")
                moved = True

        # Compare the values, flattened in the order of the indexes. Where
        # the indexes moved, the revision's table is read at the base's
        # points, so that a new load or slew point alone shows no delay.
        old = [value for row in base[1] for value in row]
        new = [value for row in revision[1] for value in row]
        read = ""
        if moved:
            if len(old) != prod(len(points) for _, points in base[0]) \
                    or len(new) != prod(len(points) for _, points in revision[0]):
                self.add(f"{where}{kind}: values not compared, as their count does not match the indexes")
                return
            grid = [[point * self.base.scale(variable)[0] / self.revision.scale(variable)[0] for point in points]
                    for variable, points in base[0]]
            new = [interpolate([points for _, points in revision[0]], new, point)
                   for point in itertools.product(*grid)]
            read = " (the revision's table read at the base's points)"
        if len(old) != len(new):
            self.add(f"{where}{kind}: {len(old)} values in the base, {len(new)} in the revision")
            return
        point, difference, value, unit = self.worst_point(kind, old, new)
        if abs(difference) <= self.allowed(unit, value):
            return
        self.note_worst(f"{where}{kind}", difference, unit)
        self.add(f"{where}{kind}: worst {signed(difference, unit)}{read} at {self.position(base[0], point, len(old))}, "
                 f"{shown(value, unit)} in the base")

    def worst_point(self, variable, old, new):
        """Point of the largest difference, the difference, the base value and the unit."""
        (scale, unit), (other, _) = self.base.scale(variable), self.revision.scale(variable)
        differences = [second * other - first * scale for first, second in zip(old, new)]
        point = max(range(len(differences)), key=lambda index: abs(differences[index]))
        return point, differences[point], old[point] * scale, unit

    def position(self, indexes, point, count):
        """Index values of a point of a table's flattened values."""
        sizes = [len(values) for _, values in indexes]
        if not indexes:
            return "its one value" if count == 1 else f"value {point + 1}"
        if count != prod(sizes):
            return f"value {point + 1}"
        coordinates = []
        for size in reversed(sizes):
            coordinates.insert(0, point % size)
            point //= size
        words = []
        for (variable, values), coordinate in zip(indexes, coordinates):
            scale, unit = self.base.scale(variable)
            words.append(f"{variable} {shown(values[coordinate] * scale, unit)}")
        return ", ".join(words)


def interpolate(indexes, values, point):
    """Multilinear value of a flattened table at a point, extrapolated past its ends."""
    if not indexes:
        return values[0]
    axis, rest = indexes[0], indexes[1:]
    stride = prod(len(points) for points in rest)

    def row(index):
        return interpolate(rest, values[index * stride:(index + 1) * stride], point[1:])

    if len(axis) == 1:
        return row(0)
    low = max(0, min(bisect.bisect_right(axis, point[0]) - 1, len(axis) - 2))
    if axis[low + 1] == axis[low]:
        return row(low)
    share = (point[0] - axis[low]) / (axis[low + 1] - axis[low])
    return row(low) + (row(low + 1) - row(low)) * share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True, help="name of the cell to compare")
    parser.add_argument("--time-tolerance", type=float, default=0.1, help="ps allowed on times (default 0.1)")
    parser.add_argument("--capacitance-tolerance", type=float, default=0.1,
                        help="fF allowed on capacitances (default 0.1)")
    parser.add_argument("--capacitance-percent", type=float, default=1.0,
                        help="percent of the base allowed on capacitances, where more than the fF (default 1)")
    parser.add_argument("base", help="Liberty file of the base")
    parser.add_argument("revision", help="Liberty file of the revision")
    arguments = parser.parse_args()

    # Read the cell from both files
    models = []
    for path in (arguments.base, arguments.revision):
        try:
            model = Model(path, arguments.cell)
        except (OSError, UnicodeDecodeError, ParseError) as error:
            print(f"compare liberty: cannot read {path}: {error}")
            return 2
        if model.cell is None:
            if not model.cells:
                others = "none at all"
            elif len(model.cells) <= 5:
                others = f"only {', '.join(model.cells)}"
            else:
                others = f"{len(model.cells)} others"
            print(f"compare liberty: {path} has no cell {arguments.cell}, {others}")
            return 2
        models.append(model)
    base, revision = models
    print(f"compare liberty: cell {arguments.cell} of {arguments.base} (base, time unit {base.time_unit}) "
          f"and {arguments.revision} (revision, time unit {revision.time_unit})")

    # Compare the corner, the cell's attributes and every pin
    comparison = Comparison(base, revision, limits(arguments))
    for name in CORNER_ATTRIBUTES:
        if base.corner[name] != revision.corner[name]:
            comparison.add(f"library {name}: {base.corner[name]} in the base, {revision.corner[name]} in the revision")
    try:
        comparison.attributes("cell: ", base.cell, revision.cell)
        comparison.pins()
    except ParseError as error:
        print(f"compare liberty: cannot read a table: {error}")
        return 2

    for difference in comparison.differences:
        print(f"compare liberty: {difference}")
    counts = comparison.counts
    tolerance = (f"{arguments.time_tolerance:g} ps and {arguments.capacitance_tolerance:g} fF "
                 f"or {arguments.capacitance_percent:g}%")
    if comparison.differences:
        plural = "" if len(comparison.differences) == 1 else "s"
        worst = ""
        if comparison.worst:
            worst = f", worst table {comparison.worst[1]:+.3f} ps in {comparison.worst[0]}"
        print(f"compare liberty: FAIL, {len(comparison.differences)} difference{plural} beyond {tolerance} "
              f"in cell {arguments.cell}{worst}")
        return 1
    print(f"compare liberty: PASS, cell {arguments.cell} is the same within {tolerance}: {counts['pins']} pins, "
          f"{counts['timing groups']} timing groups, {counts['tables']} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
