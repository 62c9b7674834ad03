#!/usr/bin/env python3
"""Port timing of each level's models beside its routed layout, with the bounds on their difference."""

import argparse
import csv
import sys

VIEWS = ("model", "layout")
CHECKS = ("setup", "hold")


def number(text):
    return None if text in ("", "none") else float(text)


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--kinder", type=float, default=2.0, help="ps that a model may read kinder than its layout")
    parser.add_argument("--tighter", type=float, default=10.0, help="ps that a model may read tighter than its layout")
    parser.add_argument("tables", nargs="+", help="tables of the timing sessions")
    arguments = parser.parse_args()

    # Read every session's table, keeping the order of levels, corners and groups
    slack = {}
    levels = {}
    for table in arguments.tables:
        with open(table) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                corners, groups = levels.setdefault(row["level"], ([], []))
                if row["corner"] not in corners:
                    corners.append(row["corner"])
                if row["group"] not in groups:
                    groups.append(row["group"])
                key = (row["level"], row["view"], row["corner"], row["group"])
                slack[key] = (number(row["setup_ps"]), number(row["hold_ps"]))

    lines = [
        "Worst slack at each level's pins against its func port budgets (ps)",
        "model: the Liberty model in a wrapper with the block's ports",
        "routed: the routed netlist on its extracted wires",
        "Both take the same constraints with scan_en free, their drivers and derates, no removal of shared",
        "clock path pessimism, and the routed block's reference register as the origin of the budgets.",
        "reference: the mean clock arrival at the registers, the model's from the midpoint of its insertion delay",
        f"The difference is model minus routed; it must lie within +{arguments.kinder:g} and -{arguments.tighter:g} ps.",
    ]
    faults = []
    negative = []
    for level, (corners, groups) in levels.items():
        for view in VIEWS:
            for corner in corners:
                for group in groups:
                    if (level, view, corner, group) not in slack:
                        raise SystemExit(f"boundary report: no {view} figure of {level} {group} at {corner}")

        # Write one line a group, model beside layout and their difference
        header = ["group"]
        for corner in corners:
            for check in CHECKS:
                header += [f"{corner} {check} model", "routed", "diff"]
        rows = [header]
        for group in groups:
            row = [group]
            for corner in corners:
                for column, check in enumerate(CHECKS):
                    model, layout = (slack[level, view, corner, group][column] for view in VIEWS)
                    if group.endswith("reference"):
                        row += [cell(model), cell(layout), ""] if check == "setup" else ["", "", ""]
                        continue
                    difference = None if model is None or layout is None else model - layout
                    row += [cell(model), cell(layout), "" if difference is None else f"{difference:+.1f}"]
                    name = f"{level} {corner} {group} {check}"
                    if (model is None) != (layout is None):
                        faults.append(f"{name}: model {cell(model)}, routed {cell(layout)}")
                    elif difference is not None and not -arguments.tighter <= difference <= arguments.kinder:
                        faults.append(f"{name}: model {cell(model)}, routed {cell(layout)}, {difference:+.1f} ps")
                    if any(value is not None and value < 0 for value in (model, layout)):
                        negative.append(name)
            rows.append(row)
        widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
        lines += ["", level]
        for row in rows:
            lines.append("  ".join(text.rjust(width) if index else text.ljust(width)
                                   for index, (text, width) in enumerate(zip(row, widths))).rstrip())

    lines.append("")
    lines.append("negative slack: " + (", ".join(negative) if negative else "none"))
    lines += [f"outside the bounds: {fault}" for fault in faults]
    figures = "1 figure" if len(faults) == 1 else f"{len(faults)} figures"
    lines.append(f"boundary report: {'FAIL' if faults else 'PASS'}, "
                 f"{figures} outside +{arguments.kinder:g}/-{arguments.tighter:g} ps")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
