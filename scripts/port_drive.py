#!/usr/bin/env python3
"""Correct a timing model's input checks for the resistance of the routed port nets."""

import argparse
import re
import sys

from latency_bounds import groups

# Sign of the correction on each kind of check: the model's data arrives
# later by the difference, which adds to hold and takes from setup
KINDS = {"hold_": ("min", 1.0), "removal_": ("min", 1.0), "setup_": ("max", -1.0), "recovery_": ("max", -1.0)}


def shift(table, amount):
    """Add the amount to every number of a constraint table's values."""
    match = re.search(r'values\((.*?)\);', table, re.S)
    values = re.sub(r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?', lambda number: f"{float(number.group()) + amount:.2f}",
                    match.group(1))
    return table[:match.start()] + f"values({values});" + table[match.end():]


def correct(text, pin, differences):
    """Correct the check tables of pin by its differences, and count them."""
    spans = list(groups(text, r'\n\s*pin\("' + re.escape(pin) + r'"\)\s*\{'))
    if len(spans) != 1:
        raise SystemExit(f"port drive: the model has {len(spans)} pins {pin}")
    start, end = spans[0]
    body = text[start:end]
    count = 0
    for timing_start, timing_end in reversed(list(groups(body, r'\btiming\(\)\s*\{'))):
        timing = body[timing_start:timing_end]
        kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
        prefix = next((prefix for prefix in KINDS if kind and kind.group(1).startswith(prefix)), None)
        if prefix is None:
            continue
        delay, sign = KINDS[prefix]
        for table_start, table_end in reversed(list(groups(timing, r'\b(?:rise|fall)_constraint\(\w+\)\s*\{'))):
            edge = timing[table_start:table_start + 4]
            amount = sign * differences.get((delay, edge), 0.0)
            timing = timing[:table_start] + shift(timing[table_start:table_end], amount) + timing[table_end:]
            count += 1
        body = body[:timing_start] + timing + body[timing_end:]
    return text[:start] + body + text[end:], count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty to correct")
    parser.add_argument("--corrections", required=True,
                        help="port, early or late, edge and the model's lead over the routed data path (ps)")
    parser.add_argument("--threshold", type=float, default=0.05, help="ps below which a pin stays as written")
    parser.add_argument("--out", required=True, help="corrected Liberty to write")
    arguments = parser.parse_args()

    with open(arguments.model) as stream:
        text = stream.read()
    pins = {}
    with open(arguments.corrections) as stream:
        for line in stream.read().splitlines():
            if not line.strip():
                continue
            pin, delay, edge, difference = line.split("\t")
            pins.setdefault(pin, {})[delay, edge] = float(difference)

    # Move each pin's checks by the time that the routed net's resistance
    # takes off its driver, as the lumped pin capacitance can't show it
    total = 0
    corrected = 0
    for pin, differences in pins.items():
        if max(abs(value) for value in differences.values()) < arguments.threshold:
            continue
        text, count = correct(text, pin, differences)
        if not count:
            raise SystemExit(f"port drive: {pin} has no check")
        figures = ", ".join(f"{delay} {edge} {value:+.2f}" for (delay, edge), value in sorted(differences.items()))
        print(f"port drive: {pin}: {count} tables, {figures} ps")
        total += count
        corrected += 1

    first_line, rest = text.split("\n", 1)
    note = (f"/* Corrected by scripts/port_drive.py from {arguments.corrections}: {total} check tables of "
            f"{corrected} inputs carry the drive of their routed nets. */")
    with open(arguments.out, "w") as output:
        output.write(f"{first_line}\n{note}\n{rest}")
    print(f"port drive: {corrected} of {len(pins)} inputs corrected, wrote {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
