#!/usr/bin/env python3
"""Port timing of the top's models beside the routed top."""

import argparse
import csv
import sys

VIEWS = ("model", "layout")
INPUTS = ("raw hits", "shot_strobe", "APB inputs", "rst_n", "apb_presetn", "scan_en", "scan_in 0 to 7", "scan_in 8")
OUTPUTS = ("timestamps", "APB outputs", "scan_out 0 to 7", "scan_out 8")


def number(text):
    return None if text in ("", "none") else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("tables", nargs="+", help="tables of the timing sessions")
    arguments = parser.parse_args()

    # Read every session's table
    slack = {}
    corners = []
    for table in arguments.tables:
        with open(table) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                key = (row["view"], row["corner"], row["group"])
                slack[key] = (number(row["setup_ps"]), number(row["hold_ps"]))
                if row["corner"] not in corners:
                    corners.append(row["corner"])
    for view in VIEWS:
        for corner in corners:
            for group in INPUTS + OUTPUTS:
                if (view, corner, group) not in slack:
                    raise SystemExit(f"boundary report: no {view} figure of {group} at {corner}")

    # Add the worst of the inputs and of the outputs
    for view in VIEWS:
        for corner in corners:
            for name, groups in (("all inputs", INPUTS), ("all outputs", OUTPUTS)):
                worst = []
                for column in (0, 1):
                    values = [slack[view, corner, group][column] for group in groups]
                    values = [value for value in values if value is not None]
                    worst.append(min(values) if values else None)
                slack[view, corner, name] = tuple(worst)

    # Write one line a group, model beside layout, setup and hold at each corner
    def cell(value):
        return "none" if value is None else f"{value:.1f}"

    header = ["group"]
    for corner in corners:
        for check in ("setup", "hold"):
            header += [f"{corner} {check} model", "layout"]
    rows = [header]
    for group in ("clk reference", "apb_pclk reference") + INPUTS + ("all inputs",) + OUTPUTS + ("all outputs",):
        row = [group]
        for corner in corners:
            columns = (0,) if group.endswith("reference") else (0, 1)
            for column in (0, 1):
                for view in VIEWS:
                    row.append(cell(slack[view, corner, group][column]) if column in columns else "")
        rows.append(row)
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    lines = [
        "Worst slack at the top's pins against its func port budgets (ps)",
        "model: the Liberty model alone, with propagated clocks and the budgets counted from its mean insertion delay",
        "layout: the routed netlist on its extracted wires, with the partitions' views and the SDC as sign-off reads it",
        "reference: the model's mean insertion delay, and the routed top's mean clock arrival at its registers",
        "",
    ]
    for row in rows:
        lines.append("  ".join(text.rjust(width) if index else text.ljust(width)
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    negative = [f"{view} {corner} {group}" for (view, corner, group), values in slack.items()
                if not group.endswith("reference") and any(value is not None and value < 0 for value in values)]
    lines.append("")
    lines.append("negative slack: " + (", ".join(sorted(negative)) if negative else "none"))
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
