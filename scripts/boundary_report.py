#!/usr/bin/env python3
"""Port timing of each level's models beside its routed layout in each mode, with the bounds on their difference."""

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
    parser.add_argument("--period", type=float, help="core clock period in func, in ps")
    parser.add_argument("tables", nargs="+", help="tables of the timing sessions")
    arguments = parser.parse_args()

    # Read every session's table, keeping the order of levels, modes, corners and groups
    slack = {}
    tables = {}
    for table in arguments.tables:
        with open(table) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                corners, groups = tables.setdefault((row["level"], row["mode"]), ([], []))
                if row["corner"] not in corners:
                    corners.append(row["corner"])
                if row["group"] not in groups:
                    groups.append(row["group"])
                key = (row["level"], row["mode"], row["view"], row["corner"], row["group"])
                slack[key] = (number(row["setup_ps"]), number(row["hold_ps"]))

    lines = [
        "Worst slack at each level's pins against its port budgets, in each mode (ps)",
        "model: the Liberty model in a wrapper with the block's ports",
        "routed: the routed netlist on its extracted wires",
        "Both take the mode's constraints as sign-off reads them (scan_en held at 0 in func), their drivers",
        "and derates, no removal of shared clock path pessimism, and the routed block's reference register",
        "as the origin of the budgets. A group that a mode does not time has no row in that mode.",
        "reference: the mean clock arrival at the registers, the model's from the midpoint of its insertion delay",
        f"The difference is model minus routed; it must lie within +{arguments.kinder:g} and -{arguments.tighter:g} ps,",
        "and no slack may be negative.",
    ]
    if arguments.period:
        lines.insert(1, f"clk period in func: {arguments.period:g} ps")
    faults = []
    negative = []
    for (level, mode), (corners, groups) in tables.items():
        for view in VIEWS:
            for corner in corners:
                for group in groups:
                    if (level, mode, view, corner, group) not in slack:
                        raise SystemExit(f"boundary report: no {view} figure of {level} {group} in {mode} at {corner}")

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
                    model, layout = (slack[level, mode, view, corner, group][column] for view in VIEWS)
                    if group.endswith("reference"):
                        row += [cell(model), cell(layout), ""] if check == "setup" else ["", "", ""]
                        continue
                    difference = None if model is None or layout is None else model - layout
                    row += [cell(model), cell(layout), "" if difference is None else f"{difference:+.1f}"]
                    name = f"{level} {mode} {corner} {group} {check}"
                    if (model is None) != (layout is None):
                        faults.append(f"{name}: model {cell(model)}, routed {cell(layout)}")
                    elif difference is not None and not -arguments.tighter <= difference <= arguments.kinder:
                        faults.append(f"{name}: model {cell(model)}, routed {cell(layout)}, {difference:+.1f} ps")
                    if any(value is not None and value < 0 for value in (model, layout)):
                        negative.append(f"{name}: model {cell(model)}, routed {cell(layout)}")
            rows.append(row)
        widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
        lines += ["", f"{level}, {mode}"]
        for row in rows:
            lines.append("  ".join(text.rjust(width) if index else text.ljust(width)
                                   for index, (text, width) in enumerate(zip(row, widths))).rstrip())

    lines.append("")
    lines += [f"outside the bounds: {fault}" for fault in faults]
    lines += [f"negative slack: {name}" for name in negative]
    figures = len(faults) + len(negative)
    lines.append(f"boundary report: {'FAIL' if figures else 'PASS'}, {len(faults)} outside "
                 f"+{arguments.kinder:g}/-{arguments.tighter:g} ps, {len(negative)} negative")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if figures else 0


if __name__ == "__main__":
    sys.exit(main())
