#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CONTENTS = [
    (r"\.gds$", "layout, with the drawings of the cells and blocks merged in"),
    (r"\.lef$", "abstract: outline, pins and obstructions"),
    (r"_(ss|tt|ff)\.lib$", "timing model"),
    (r"_(ss|tt|ff)\.spef$", "extracted wires, one set of rules for every corner, for the model"),
    (r"\.v$", "final netlist, without taps, fill and decaps"),
    (r"^func\.sdc$", "constraints, functional mode at the product's period"),
    (r"^shift\.sdc$", "constraints, scan shift mode"),
    (r"^func_shared\.sdc$", "shared constraints of every product, functional mode, read by func.sdc"),
    (r"^shift_shared\.sdc$", "shared constraints of every product, scan shift mode, read by shift.sdc"),
]


def content(path):
    name = os.path.basename(path)
    for pattern, text in CONTENTS:
        if re.search(pattern, name):
            break
    else:
        raise SystemExit(f"manifest: no content known for {name}")
    corner = re.search(r"_(ss|tt|ff)\.(lib|spef)$", name)
    if corner:
        text += f" at {corner.group(1).upper()}"
    if name.endswith(".lib"):
        with open(path) as lib:
            header = lib.read(4096)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", header)
        if voltage and temperature:
            text += f" ({float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C)"
    return text


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name, such as tdc_top")
    parser.add_argument("--folder", required=True, help="folder of the views, where the manifest goes")
    parser.add_argument("--period", type=float, required=True, help="core clock period of the grade in ps")
    parser.add_argument("--revision", required=True, help="revision of the design")
    parser.add_argument("--fifo-depth", type=int, required=True, help="entries of each channel's FIFO")
    parser.add_argument("--layout", action="append", required=True, help="layout that the views come from")
    parser.add_argument("--checkout", default=".", help="checkout that built the layout")
    arguments = parser.parse_args()
    if arguments.fifo_depth < 1:
        raise SystemExit(f"manifest: FIFO depth {arguments.fifo_depth} is not a depth")

    # Describe the checkout
    commit = git(arguments.checkout, "rev-parse", "HEAD").strip()
    described = git(arguments.checkout, "describe", "--always", "--dirty").strip()
    status = git(arguments.checkout, "status", "--porcelain").splitlines()
    changed = [line[3:] for line in status if not line.startswith("??")]
    untracked = [line[3:] for line in status if line.startswith("??")]
    if changed or untracked:
        tree = f"dirty, {len(changed)} changed and {len(untracked)} untracked files"
    else:
        tree = "clean"

    # List the layouts and the views
    lines = [f"Hand-off views of {arguments.level}", ""]
    lines.append(f"grade:      {1000 / arguments.period:.4g} GHz")
    lines.append(f"period:     {arguments.period:g} ps (clk)")
    lines.append(f"revision:   {arguments.revision}")
    lines.append(f"fifo depth: {arguments.fifo_depth}")
    for layout in arguments.layout:
        if not os.path.isfile(layout):
            raise SystemExit(f"manifest: no layout {layout}")
        written = datetime.datetime.fromtimestamp(os.path.getmtime(layout), datetime.timezone.utc)
        lines.append(f"layout:     {os.path.abspath(layout)}, written {written:%Y-%m-%d %H:%M} UTC, sha1 {sha1(layout)}")
    lines.append(f"commit:     {commit} ({described})")
    lines.append(f"tree:       {tree}")
    for path in changed + untracked:
        lines.append(f"            {path}")
    lines.append("")
    files = sorted(name for name in os.listdir(arguments.folder) if name != "manifest.txt")
    if not files:
        raise SystemExit(f"manifest: {arguments.folder} holds no views")
    width = max(len(name) for name in files)
    for name in files:
        path = os.path.join(arguments.folder, name)
        lines.append(f"{name:<{width}}  {sha1(path)}  {content(path)}")

    manifest = os.path.join(arguments.folder, "manifest.txt")
    with open(manifest, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files of {arguments.level} in {manifest}")


if __name__ == "__main__":
    sys.exit(main())
