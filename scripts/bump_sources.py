#!/usr/bin/env python3
"""Drop analysis sources of one die, from the bumps of its top floorplan"""
import argparse
import csv
import os
import sys

HEADER = """\
# Feed points of the drop analysis on the die of {die}, written by
# scripts/bump_sources.py from the bumps that the top floorplan placed on
# their M9 straps (bumps.csv in the top's build folder). Each bump is fed at
# up to three points along the strap under its pad. Run make top-sources
# after the floorplan moves. make check-top-sources fails on a hand edit.
"""


def sources_text(bumps, die):
    points = {"VDD": [], "VSS": []}
    with open(bumps) as stream:
        for row in csv.DictReader(stream):
            if row["net"] not in points:
                sys.exit(f"bump sources: FAIL, {bumps} has a bump on {row['net']}")
            points[row["net"]].append(f'    ["{row["layer"]}", {float(row["x"]):.3f}, {float(row["y"]):.3f}]')
    if not points["VDD"] or not points["VSS"]:
        sys.exit(f"bump sources: FAIL, {bumps} lacks a rail")
    lines = [HEADER.format(die=die).rstrip("\n"), "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join(points[net]))
        lines.append("]")
    return "\n".join(lines) + "\n", {net: len(rows) for net, rows in points.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="bumps.csv of the top floorplan")
    parser.add_argument("config", help="the die's sources file, signoff/DIE.sources.toml")
    parser.add_argument("--check", action="store_true", help="fail if the sources file differs")
    options = parser.parse_args()
    name = os.path.basename(options.config)
    if not name.endswith(".sources.toml"):
        sys.exit(f"bump sources: FAIL, {options.config} is no DIE.sources.toml")
    text, counts = sources_text(options.bumps, name[:-len(".sources.toml")])

    if options.check:
        if not os.path.exists(options.config):
            sys.exit(f"bump sources: FAIL, no {options.config}; run make top-sources")
        if open(options.config).read() != text:
            sys.exit(f"bump sources: FAIL, {options.config} differs from {options.bumps}; run make top-sources")
        print(f"bump sources: PASS, {counts['VDD']} VDD and {counts['VSS']} VSS points in {options.config} "
              f"as in {options.bumps}")
        return

    with open(options.config, "w") as stream:
        stream.write(text)
    print(f"bump sources: wrote {counts['VDD']} VDD and {counts['VSS']} VSS points into {options.config}")


if __name__ == "__main__":
    main()
