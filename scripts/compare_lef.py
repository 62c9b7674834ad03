#!/usr/bin/env python3
"""Comparison of one macro's abstract in two LEF files."""

import argparse
import collections
import decimal
import re
import sys

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)")
# Library statements with a body closed by END and their own name
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}
# Library statements with a body closed by END and the keyword itself
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"}


class ParseError(Exception):
    pass


def number(text):
    if not NUMBER.fullmatch(text):
        return text
    value = format(decimal.Decimal(text).normalize(), "f")
    return "0" if value == "-0" else value


class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as stream:
            for line, text in enumerate(stream, start=1):
                self.tokens += [(token, line) for token in TOKEN.findall(text) if not token.startswith("#")]
        self.position = 0
        self.macros = {}

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.position < len(self.tokens) and self.tokens[self.position][0] == name:
                self.position += 1
                return

    def end(self, name):
        found = self.next()
        if found != name:
            self.fail(f"END {found} where END {name} is expected")

    def read(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword == "MACRO":
                name = self.next()
                if name in self.macros:
                    self.fail(f"a second MACRO {name}")
                self.macros[name] = self.macro(name)
            elif keyword == "END":
                if self.next() == "LIBRARY":
                    return self
                self.fail("END outside a block")
            elif keyword in NAMED_BLOCKS:
                self.skip_to_end(self.next())
            elif keyword in KEYWORD_BLOCKS:
                self.skip_to_end(keyword)
            elif keyword == "BEGINEXT":
                while self.next() != "ENDEXT":
                    pass
            else:
                self.statement()
        return self

    def macro(self, name):
        macro = {"attributes": collections.defaultdict(list), "pins": {}, "obstructions": collections.Counter()}
        while True:
            keyword = self.next()
            if keyword == "END":
                self.end(name)
                return macro
            if keyword == "PIN":
                pin = self.next()
                if pin in macro["pins"]:
                    self.fail(f"a second PIN {pin} in MACRO {name}")
                macro["pins"][pin] = self.pin(pin)
            elif keyword == "OBS":
                macro["obstructions"] += self.geometry()
            elif keyword == "DENSITY":
                words = []
                while (token := self.next()) != "END":
                    words.append(number(token))
                macro["attributes"][keyword].append(" ".join(words))
            else:
                macro["attributes"][keyword].append(" ".join(map(number, self.statement())))

    def pin(self, name):
        pin = {"attributes": collections.defaultdict(list), "ports": []}
        while True:
            keyword = self.next()
            if keyword == "END":
                self.end(name)
                return pin
            if keyword == "PORT":
                pin["ports"].append(self.geometry())
            else:
                pin["attributes"][keyword].append(" ".join(map(number, self.statement())))

    # Read the shapes of a PORT or OBS up to its END, each with its layer
    def geometry(self):
        shapes = collections.Counter()
        layer = "no layer"
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = [number(word) for word in self.statement()]
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = " ".join(words)
                continue
            if keyword == "RECT" and "ITERATE" not in words:
                mask = words[:-4]
                corners = words[-4:]
                if len(corners) != 4 or any(not NUMBER.fullmatch(word) for word in corners):
                    self.fail(f"cannot parse RECT {' '.join(words)}")
                x1, y1, x2, y2 = (decimal.Decimal(word) for word in corners)
                words = mask + [number(str(value)) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
            shapes[f"{layer} {keyword} {' '.join(words)}"] += 1


def shown(values):
    return "; ".join(sorted(values)) if values else "none"


def compare_attributes(where, base, revision, differences):
    for keyword in sorted(set(base) | set(revision)):
        if sorted(base.get(keyword, [])) != sorted(revision.get(keyword, [])):
            differences.append(f"{where}{keyword}: {shown(base.get(keyword, []))} in the base, "
                               f"{shown(revision.get(keyword, []))} in the revision")


def compare_shapes(where, base, revision, differences):
    for shape, count in sorted((base - revision).items()):
        differences.append(f"{where}{shape} only in the base" + (f" ({count} times)" if count > 1 else ""))
    for shape, count in sorted((revision - base).items()):
        differences.append(f"{where}{shape} only in the revision" + (f" ({count} times)" if count > 1 else ""))


def compare(base, revision):
    differences = []
    compare_attributes("", base["attributes"], revision["attributes"], differences)

    # Compare the pins by name, then each pin's statements and shapes
    for name in sorted(set(base["pins"]) - set(revision["pins"])):
        differences.append(f"pin {name} only in the base")
    for name in sorted(set(revision["pins"]) - set(base["pins"])):
        differences.append(f"pin {name} only in the revision")
    for name in sorted(set(base["pins"]) & set(revision["pins"])):
        first, second = base["pins"][name], revision["pins"][name]
        where = f"pin {name}: "
        compare_attributes(where, first["attributes"], second["attributes"], differences)
        if len(first["ports"]) != len(second["ports"]):
            differences.append(f"{where}{len(first['ports'])} PORT in the base, {len(second['ports'])} in the revision")
        count = len(differences)
        compare_shapes(where, sum(first["ports"], collections.Counter()),
                       sum(second["ports"], collections.Counter()), differences)
        if len(differences) == count and len(first["ports"]) == len(second["ports"]):
            ports = [sorted(sorted(port.elements()) for port in pin["ports"]) for pin in (first, second)]
            if ports[0] != ports[1]:
                differences.append(f"{where}the same shapes, grouped into other ports")

    compare_shapes("OBS: ", base["obstructions"], revision["obstructions"], differences)
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True, help="name of the MACRO to compare")
    parser.add_argument("base", help="LEF file of the base")
    parser.add_argument("revision", help="LEF file of the revision")
    arguments = parser.parse_args()

    # Read the macro from both files
    macros = []
    for path in (arguments.base, arguments.revision):
        try:
            lef = Lef(path).read()
        except (OSError, UnicodeDecodeError, ParseError) as error:
            print(f"compare lef: cannot read {path}: {error}")
            return 2
        if arguments.macro not in lef.macros:
            names = sorted(lef.macros)
            if not names:
                others = "none at all"
            elif len(names) <= 5:
                others = f"only {', '.join(names)}"
            else:
                others = f"{len(names)} others"
            print(f"compare lef: {path} has no MACRO {arguments.macro}, {others}")
            return 2
        macros.append(lef.macros[arguments.macro])
    print(f"compare lef: MACRO {arguments.macro} of {arguments.base} (base) and {arguments.revision} (revision)")

    differences = compare(*macros)
    for difference in differences:
        print(f"compare lef: {difference}")
    base = macros[0]
    shapes = sum(sum(port.values()) for pin in base["pins"].values() for port in pin["ports"])
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"compare lef: FAIL, {len(differences)} difference{plural} in MACRO {arguments.macro}")
        return 1
    print(f"compare lef: PASS, MACRO {arguments.macro} is the same in both: {len(base['pins'])} pins "
          f"with {shapes} shapes, {sum(base['obstructions'].values())} obstruction shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
