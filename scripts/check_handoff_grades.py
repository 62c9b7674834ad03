#!/usr/bin/env python3
"""Names of the products in the hand-off folders."""

import argparse
import hashlib
import os
import re
import sys

VIEW = re.compile(r"^(?P<stem>.+?)(?P<corner>_(?:ss|tt|ff))?\.(?P<kind>gds|lef|lib|v|spef)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def names_in_lef(text):
    for kind, name in re.findall(r"^\s*(MACRO|FOREIGN)\s+(\S+)", text, flags=re.M):
        yield kind.lower(), name


def names_in_liberty(text):
    for name in re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, flags=re.M):
        yield "library", re.sub(r"_(ss|tt|ff)$", "", name)
    for name in re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, flags=re.M):
        yield "cell", name


def names_in_verilog(text):
    for name in re.findall(r"^\s*module\s+([^\s(;#]+)", text, flags=re.M):
        yield "module", name
    for name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+[^\s(]+\s*\(", text, flags=re.M):
        if name not in VERILOG_WORDS:
            yield "instance of", name


def names_in_spef(text):
    for name in re.findall(r'^\*DESIGN\s+"([^"]+)"', text, flags=re.M):
        yield "design", name
    for name in set(re.findall(r"\*D\s+(\S+)", text)):
        yield "cell", name


def names_in_gds(path):
    import pya

    layout = pya.Layout()
    layout.read(path)
    tops = {cell.name for cell in layout.top_cells()}
    for cell in layout.each_cell():
        yield ("top structure" if cell.name in tops else "structure"), cell.name


TEXT = {"lef": names_in_lef, "lib": names_in_liberty, "v": names_in_verilog, "spef": names_in_spef}

# Where each view must name its own level, and a block that the level holds
OWN = {"lef": "macro", "lib": "cell", "v": "module", "spef": "design", "gds": "top structure"}
HELD = {"v": "instance of", "spef": "cell", "gds": "structure"}


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, files):
    faults = []
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path):
        return [f"{path}: no manifest"], None, None
    with open(path) as stream:
        text = stream.read()
    listed = dict(re.findall(r"^([^\s:]+)\s+([0-9a-f]{40})\s", text, flags=re.M))
    for name in sorted(set(files) | set(listed)):
        if name not in listed:
            faults.append(f"{path}: {name} is not listed")
        elif name not in files:
            faults.append(f"{path}: lists {name}, which is missing")
        elif sha1(os.path.join(folder, name)) != listed[name]:
            faults.append(f"{path}: {name} differs from its sha1 {listed[name]}")
    fields = dict(re.findall(r"^(grade|period|revision|fifo depth):\s+(.+)$", text, flags=re.M))
    for field in ("grade", "period", "revision", "fifo depth"):
        if field not in fields:
            faults.append(f"{path}: no {field}")
    period = re.match(r"(\d+(?:\.\d+)?) ps", fields.get("period", ""))
    depth = fields.get("fifo depth", "")
    if depth and not depth.isdigit():
        faults.append(f"{path}: FIFO depth {depth} is not a number")
    return faults, period.group(1) if period else None, depth if depth.isdigit() else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="level name without a product suffix, such as tdc_top")
    parser.add_argument("--holds", nargs=2, action="append", default=[], metavar=("LEVEL", "BLOCK"),
                        help="level whose views must place the block of their own product")
    parser.add_argument("folders", nargs="+", help="hand-off folders, each named for its level and product")
    arguments = parser.parse_args()

    # Product of each folder, from the suffix of its name
    grades = {}
    for folder in arguments.folders:
        name = os.path.basename(os.path.normpath(folder))
        level = next((level for level in arguments.level if name == level or name.startswith(level + "_")), None)
        if level is None:
            raise SystemExit(f"handoff grades: {folder} is named for none of {', '.join(arguments.level)}")
        grades[folder] = (name, name[len(level):])
    suffixes = {suffix for name, suffix in grades.values()}

    faults = []
    checked = 0
    depths = {}
    for folder, (own, suffix) in grades.items():
        theirs = {level + other for level in arguments.level for other in suffixes if other != suffix}
        blocks = [block + suffix for level, block in arguments.holds if own == level + suffix]
        if not os.path.isdir(folder):
            faults.append(f"{folder}: no folder")
            continue
        files = sorted(name for name in os.listdir(folder) if name != "manifest.txt")
        manifest_faults, period, depth = check_manifest(folder, files)
        faults += manifest_faults
        depths.setdefault(suffix, []).append((own, depth))

        # Names that each view gives its cells, macros, modules and structures
        for file in files:
            path = os.path.join(folder, file)
            if file.endswith(".sdc"):
                with open(path) as stream:
                    set_period = re.findall(r"^\s*set\s+::env\(CORE_PERIOD\)\s+(\S+)", stream.read(), flags=re.M)
                if file.endswith("_shared.sdc"):
                    if set_period:
                        faults.append(f"{path}: the shared constraints set CORE_PERIOD")
                elif set_period != [period]:
                    faults.append(f"{path}: sets CORE_PERIOD to {', '.join(set_period) or 'nothing'}, "
                                  f"the manifest gives {period} ps")
                continue
            view = VIEW.match(file)
            if not view:
                faults.append(f"{path}: not a view")
                continue
            if view.group("stem") != own:
                faults.append(f"{path}: not named {own}")
            kind = view.group("kind")
            if kind == "gds":
                found = set(names_in_gds(path))
            else:
                with open(path) as stream:
                    found = set(TEXT[kind](stream.read()))
            for what, name in sorted(found):
                if name in theirs:
                    faults.append(f"{path}: {what} {name} is a name of another product")
            if (OWN[kind], own) not in found:
                faults.append(f"{path}: no {OWN[kind]} {own}")
            for block in blocks:
                if kind in HELD and (HELD[kind], block) not in found:
                    faults.append(f"{path}: no {HELD[kind]} {block}")
            checked += 1
        print(f"handoff grades: {own}, {len(files)} files, period {period} ps, FIFO depth {depth}")

    # One FIFO depth in both levels of a product
    for suffix, levels in depths.items():
        if len({depth for own, depth in levels}) > 1:
            listed = ", ".join(f"{own} {depth}" for own, depth in sorted(levels))
            faults.append(f"FIFO depth differs within a product: {listed}")

    for fault in faults:
        print(f"handoff grades: FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"handoff grades: {verdict}, {len(grades)} folders, {checked} views, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
