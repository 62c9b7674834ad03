#!/usr/bin/env python3
"""Rename the levels in a folder of hand-off views."""

import argparse
import os
import re
import sys

CORNER = r"(?:_(?:ss|tt|ff))?"
VIEW = re.compile(r"^(?P<stem>.+?)(?P<corner>_(?:ss|tt|ff))?\.(?P<kind>gds|lef|lib|v|spef)$")


def rename_lef(text, names):
    count = 0

    def name(match):
        nonlocal count
        if match.group(2) not in names:
            return match.group(0)
        count += 1
        return match.group(1) + names[match.group(2)] + match.group(3)

    text = re.sub(r"^(\s*(?:MACRO|FOREIGN)\s+)(\S+)(.*)$", name, text, flags=re.M)
    # END of a macro, recognized by the macro's own name
    text = re.sub(r"^(\s*END\s+)(\S+)(\s*)$", name, text, flags=re.M)
    return text, count


def rename_liberty(text, names):
    count = 0

    def library(match):
        nonlocal count
        found = re.fullmatch(r"(.+?)(" + CORNER + r")", match.group(3))
        if not found or found.group(1) not in names:
            return match.group(0)
        count += 1
        return match.group(1) + match.group(2) + names[found.group(1)] + found.group(2) + match.group(4)

    def cell(match):
        nonlocal count
        if match.group(3) not in names:
            return match.group(0)
        count += 1
        return match.group(1) + match.group(2) + names[match.group(3)] + match.group(4)

    text = re.sub(r'^(\s*library\s*\(\s*)("?)([^")\s]+)("?\s*\))', library, text, flags=re.M)
    text = re.sub(r'^(\s*cell\s*\(\s*)("?)([^")\s]+)("?\s*\))', cell, text, flags=re.M)
    return text, count


def rename_verilog(text, names):
    count = 0

    def name(match):
        nonlocal count
        if match.group(2) not in names:
            return match.group(0)
        count += 1
        return match.group(1) + names[match.group(2)] + match.group(3)

    # Module headers, then instances, whose first word is the cell
    text = re.sub(r"^(\s*module\s+)([^\s(;#]+)(\s*[(;#])", name, text, flags=re.M)
    text = re.sub(r"^(\s*)([A-Za-z_][\w$]*)(\s+[^\s(]+\s*\()", name, text, flags=re.M)
    return text, count


def rename_spef(text, names):
    count = 0

    def name(match):
        nonlocal count
        if match.group(2) not in names:
            return match.group(0)
        count += 1
        return match.group(1) + names[match.group(2)] + match.group(3)

    text = re.sub(r'^(\*DESIGN\s+")([^"]+)(")', name, text, flags=re.M)
    # Cells of the connections' drivers and loads
    text = re.sub(r"(\*D\s+)(\S+)(\s|$)", name, text, flags=re.M)
    return text, count


def rename_gds(source, target, names):
    import pya

    layout = pya.Layout()
    layout.read(source)
    count = 0
    for old, new in names.items():
        if layout.has_cell(new):
            raise SystemExit(f"rename views: {source} already holds a structure {new}")
        if layout.has_cell(old):
            layout.rename_cell(layout.cell(old).cell_index(), new)
            count += 1

    # Write without timestamps, so that the same layout gives the same file
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = dict((info.name, info.value) for info in layout.each_meta_info()).get("libname", "LIB")
    layout.write(target, options)
    return count


TEXT = {"lef": rename_lef, "lib": rename_liberty, "v": rename_verilog, "spef": rename_spef}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of views, renamed in place")
    parser.add_argument("--rename", nargs=2, action="append", required=True, metavar=("OLD", "NEW"),
                        help="level name and its new name")
    arguments = parser.parse_args()
    names = dict(arguments.rename)

    # Rename every view whose file carries one of the old names
    views = []
    for file in sorted(os.listdir(arguments.folder)):
        found = VIEW.match(file)
        if found and found.group("stem") in names:
            views.append((file, found))
    if not views:
        raise SystemExit(f"rename views: no view of {', '.join(names)} in {arguments.folder}")
    for file, found in views:
        source = os.path.join(arguments.folder, file)
        kind = found.group("kind")
        renamed = names[found.group("stem")] + (found.group("corner") or "") + "." + kind
        target = os.path.join(arguments.folder, renamed)
        if kind == "gds":
            count = rename_gds(source, target, names)
        else:
            with open(source) as stream:
                text, count = TEXT[kind](stream.read(), names)
            with open(target, "w") as stream:
                stream.write(text)

        # Each view names its own level at least once
        if not count:
            raise SystemExit(f"rename views: {file} names none of {', '.join(names)}")
        os.remove(source)
        print(f"rename views: {file} to {renamed}, {count} names")


if __name__ == "__main__":
    sys.exit(main())
