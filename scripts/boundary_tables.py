#!/usr/bin/env python3
"""Per-pin boundary tables of the integration notes."""

import argparse
import csv
import os
import re
import sys

LEVELS = ("tdc_top", "tdc_partition")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
VIEWS = ("model", "layout")
HEADER = ["level", "view", "mode", "corner", "group", "setup_ps", "hold_ps"]
NUMBER = re.compile(r"-?\d+(\.\d+)?")
BEGIN = ".. boundary tables begin"
END = ".. boundary tables end"

# The ports of each group as the notes name them
LABELS = {
    "tdc_top": {
        "raw hits": "``hit_*``",
        "shot_strobe": "``shot_strobe``",
        "APB inputs": "APB inputs",
        "rst_n": "``rst_n``",
        "apb_presetn": "``apb_presetn``",
        "scan_en": "``scan_en``, to ``clk``",
        "scan_en to chain 8": "``scan_en``, to chain 8 on ``apb_pclk``",
        "scan_in 0 to 7": "``scan_in[7:0]``",
        "scan_in 8": "``scan_in[8]``",
        "timestamps": "``ts_valid``, ``ts_data``",
        "APB outputs": "APB outputs",
        "scan_out 0 to 7": "``scan_out[7:0]``",
        "scan_out 8": "``scan_out[8]``",
    },
    "tdc_partition": {
        "raw hits": "``hit_*``",
        "station inputs": "``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``",
        "scan_en": "``scan_en``",
        "scan_in": "``scan_in``",
        "timestamps": "``ts_valid``, ``ts_data``",
        "errors, ready": "``err_wrap``, ``err_drop``, ``ready``",
        "scan_out": "``scan_out``",
    },
}


class TableError(Exception):
    pass


def slack(text, path, line):
    if text == "none":
        return text
    if not NUMBER.fullmatch(text):
        raise TableError(f"{path} line {line}: cannot parse slack '{text}'")
    return f"{float(text):.1f}"


def read_table(path, level, view, mode, corner):
    if not os.path.isfile(path):
        raise TableError(f"no table {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise TableError(f"{path}: cannot parse, the first line is not the header {' '.join(HEADER)}")
    groups = {}
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise TableError(f"{path} line {line}: cannot parse, {len(row)} fields where {len(HEADER)} are expected")
        if row[:4] != [level, view, mode, corner]:
            raise TableError(f"{path} line {line}: a row of {' '.join(row[:4])} in the table of "
                             f"{level} {view} {mode} {corner}")
        group = row[4]
        if group.endswith(" reference"):
            continue
        if group in groups:
            raise TableError(f"{path} line {line}: group '{group}' twice")
        if group not in LABELS[level]:
            raise TableError(f"{path} line {line}: no label for group '{group}' of {level}, "
                             f"add one to LABELS in scripts/boundary_tables.py")
        groups[group] = (slack(row[5], path, line), slack(row[6], path, line))
    if not groups:
        raise TableError(f"{path}: empty table, no group has a row")
    return groups


def list_table(level, mode, run, groups, figures):
    lines = [f".. list-table:: ``{level}``, worst slack at the pins in ``{mode}`` (ps), {run}",
             "   :header-rows: 1", ""]
    header = ["ports"]
    for corner in CORNERS:
        for check in ("setup", "hold"):
            header += [f"{corner} {check}, model", f"{corner} {check}, routed"]
    rows = [header]
    for group in groups:
        row = [LABELS[level][group]]
        for corner in CORNERS:
            for column in range(2):
                row += [figures[view, corner][group][column] for view in VIEWS]
        rows.append(row)
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def region(folder, run):
    lines = [f'{BEGIN}. The tables up to "boundary tables end" are written by',
             f"   make boundary-tables (scripts/boundary_tables.py) from {folder}.",
             "   Edit the script, not the tables.", ""]
    count = 0
    for level in LEVELS:
        for mode in MODES:
            # Read the eight tables of one level and mode, which must hold the same groups
            figures = {}
            groups = None
            for corner in CORNERS:
                for view in VIEWS:
                    path = os.path.join(folder, f"{level}_{view}_{mode}_{corner}.tsv")
                    figures[view, corner] = read_table(path, level, view, mode, corner)
                    count += 1
                    if groups is None:
                        groups = list(figures[view, corner])
                    elif list(figures[view, corner]) != groups:
                        missing = [group for group in groups if group not in figures[view, corner]]
                        extra = [group for group in figures[view, corner] if group not in groups]
                        differences = []
                        if missing:
                            differences.append(f"no {', '.join(missing)}")
                        if extra:
                            differences.append(f"also {', '.join(extra)}")
                        difference = "; ".join(differences) or "the groups in another order"
                        raise TableError(f"{path}: {difference}, against {level}_{VIEWS[0]}_{mode}_{CORNERS[0]}.tsv")
            lines += list_table(level, mode, run, groups, figures) + [""]
            print(f"boundary tables: {level} {mode}, {len(groups)} groups")
    print(f"boundary tables: read {count} tables from {folder}")
    return lines + [END]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="tables of the boundary comparison")
    parser.add_argument("--run", required=True, help="run that made the tables, for the captions")
    parser.add_argument("--document", required=True, help="document whose marked region is written")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        raise SystemExit("boundary tables: FAIL, no run named for the captions")

    try:
        lines = region(arguments.folder, arguments.run)
    except TableError as error:
        print(f"boundary tables: FAIL, {error}")
        return 1

    # Replace the marked region of the document, markers included
    with open(arguments.document) as stream:
        text = stream.read().split("\n")
    begins = [index for index, line in enumerate(text) if line.startswith(BEGIN)]
    ends = [index for index, line in enumerate(text) if line == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        print(f"boundary tables: FAIL, {arguments.document} must hold one line starting '{BEGIN}' "
              f"and one '{END}' after it")
        return 1
    updated = text[:begins[0]] + lines + text[ends[0] + 1:]
    if updated == text:
        print(f"boundary tables: {arguments.document} is up to date")
        return 0
    temporary = arguments.document + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(updated))
    os.replace(temporary, arguments.document)
    print(f"boundary tables: wrote {len(LEVELS) * len(MODES)} tables to {arguments.document}, run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
