#!/usr/bin/env python3
"""Write the flat slack tables of the long buses into doc/bus_plan.rst.

Reads the flat timing check's reports (func_SS.tsv, func_FF.tsv, shift_SS.tsv
and shift_FF.tsv) of two grades and replaces the text between the lines
'.. bus-table begin' and '.. bus-table end' of the document with a table of
the west column's segments, setup at SS and hold at FF in func, and a table of
the whole flat design's worst slack in each mode and corner.

    bus_table.py --doc doc/bus_plan.rst --run RUN \
        --grade '943 ps' DIR --grade '833 ps' DIR
"""
import argparse
import csv
import os
import sys

SEGMENTS = [
    ("south register to station", "south_register", "u_station_row{row}"),
    ("station to south register", "u_station_row{row}", "south_register"),
    ("station to north bank", "u_station_row{row}", "north_bank"),
    ("station to west partition", "u_station_row{row}", "u_partition_w{index}"),
    ("west partition to station", "u_partition_w{index}", "u_station_row{row}"),
    ("raw-hit pins to west partition", "raw_hits", "u_partition_w{index}"),
]
MODES = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
BEGIN = ".. bus-table begin"
END = ".. bus-table end"


def read_report(path):
    """Map (from, to) to (setup, hold) for one mode and corner."""
    if not os.path.exists(path):
        sys.exit(f"bus table: no report {path}")
    table = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows)
        if header != ["mode", "corner", "from", "to", "setup_ps", "hold_ps"]:
            sys.exit(f"bus table: {path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                sys.exit(f"bus table: {path}:{number}: cannot read {row}")
            table[(row[2], row[3])] = (float(row[4]), float(row[5]))
    return table


def figure(reports, key, mode, corner, column):
    table = reports[(mode, corner)]
    if key not in table:
        sys.exit(f"bus table: no segment {key[0]} to {key[1]} in {mode} at {corner}")
    return f"{table[key][column]:.1f}"


def build(grades, run):
    names = [name for name, _ in grades]
    lines = [f".. list-table:: Flat worst slack by segment in ``func``, setup at SS and hold at FF (ps), "
             f"run {run}", "   :header-rows: 1", "", "   * - segment"]
    for row in range(1, 5):
        for name in names:
            lines.append(f"     - row {row}, {name}")
    for title, source, sink in SEGMENTS:
        for check, corner, column in (("setup", "SS", 0), ("hold", "FF", 1)):
            lines.append(f"   * - {title}, {check}")
            for row in range(1, 5):
                key = (source.format(row=row, index=row - 1), sink.format(row=row, index=row - 1))
                for _, reports in grades:
                    lines.append(f"     - {figure(reports, key, 'func', corner, column)}")
    lines += ["", f".. list-table:: North bank to the timestamp pins in ``func`` (ps), run {run}",
              "   :header-rows: 1", "", "   * - figure"]
    lines += [f"     - {name}" for name in names]
    for check, corner, column in (("setup at SS", "SS", 0), ("hold at FF", "FF", 1)):
        lines.append(f"   * - {check}")
        for _, reports in grades:
            lines.append(f"     - {figure(reports, ('north_bank', 'timestamps'), 'func', corner, column)}")
    lines += ["", f".. list-table:: Worst slack of the whole flat design (ps), run {run}",
              "   :header-rows: 1", "", "   * - mode and corner"]
    for name in names:
        lines += [f"     - setup, {name}", f"     - hold, {name}"]
    for mode, corner in MODES:
        lines.append(f"   * - ``{mode}`` {corner}")
        for _, reports in grades:
            lines.append(f"     - {figure(reports, ('all', 'all'), mode, corner, 0)}")
            lines.append(f"     - {figure(reports, ('all', 'all'), mode, corner, 1)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--grade", nargs=2, action="append", metavar=("NAME", "DIR"), required=True)
    parser.add_argument("--block", default="", help="name of the marked block to write, for a document with several")
    args = parser.parse_args()
    begin = f".. bus-table {args.block} begin" if args.block else BEGIN
    end_mark = f".. bus-table {args.block} end" if args.block else END
    grades = []
    for name, folder in args.grade:
        reports = {(mode, corner): read_report(os.path.join(folder, f"{mode}_{corner}.tsv"))
                   for mode, corner in MODES}
        grades.append((name, reports))
    with open(args.doc) as handle:
        text = handle.read().split("\n")
    if text.count(begin) != 1 or text.count(end_mark) != 1:
        sys.exit(f"bus table: {args.doc} needs one '{begin}' and one '{end_mark}' line")
    start, end = text.index(begin), text.index(end_mark)
    if end < start:
        sys.exit(f"bus table: '{end_mark}' comes before '{begin}' in {args.doc}")
    generated = [begin, "", f".. Written by scripts/bus_table.py from the flat timing reports of run {args.run}.", ""]
    text[start:end] = generated + build(grades, args.run) + [""]
    with open(args.doc, "w") as handle:
        handle.write("\n".join(text))
    print(f"bus table: wrote {args.doc} from run {args.run}")


if __name__ == "__main__":
    main()
