#!/usr/bin/env python3
"""Drop analysis sources from the top's bumps"""
import argparse
import csv
import re
import sys

BEGIN = "# Sources written by scripts/bump_sources.py from build/tdc_top/bumps.csv"


def sources_block(bumps):
    points = {"VDD": [], "VSS": []}
    with open(bumps) as stream:
        for row in csv.DictReader(stream):
            points[row["net"]].append(f'    ["{row["layer"]}", {float(row["x"]):.3f}, {float(row["y"]):.3f}]')
    if not points["VDD"] or not points["VSS"]:
        sys.exit(f"bump sources: FAIL, {bumps} lacks a rail")
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join(points[net]))
        lines.append("]")
    return "\n".join(lines) + "\n", {net: len(rows) for net, rows in points.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    options = parser.parse_args()
    block, counts = sources_block(options.bumps)
    text = open(options.config).read()
    pattern = re.compile(re.escape(BEGIN) + r"\nsources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", re.S)
    if not pattern.search(text):
        sys.exit(f"bump sources: FAIL, no sources block in {options.config}")
    if options.check:
        if pattern.search(text).group(0) != block:
            sys.exit(f"bump sources: FAIL, {options.config} differs from {options.bumps}; run make top-sources")
        print(f"bump sources: PASS, {counts['VDD']} VDD and {counts['VSS']} VSS points as in {options.bumps}")
        return
    with open(options.config, "w") as stream:
        stream.write(pattern.sub(lambda match: block, text))
    print(f"bump sources: wrote {counts['VDD']} VDD and {counts['VSS']} VSS points into {options.config}")


if __name__ == "__main__":
    main()
