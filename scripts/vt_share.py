#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a Verilog netlist."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(path):
    """Count standard cells by threshold flavour, taps and fill left out."""
    counts = collections.Counter()
    in_components = not path.endswith(".def")
    with open(path) as text:
        for line in text:
            if path.endswith(".def"):
                if line.startswith("COMPONENTS"):
                    in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
            if not in_components:
                continue
            match = CELL.search(line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF or Verilog netlist")
    parser.add_argument("--max", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    counts = count_flavours(arguments.design)
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: no standard cells found in {arguments.design}")
        return 1
    share = 100.0 * counts["SL"] / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"vt share: {total} cells ({flavours}), SLVT {share:.1f}% against at most {arguments.max:.0f}%")
    if share > arguments.max:
        print("vt share: FAIL")
        return 1
    print("vt share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
