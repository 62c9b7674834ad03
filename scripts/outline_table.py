#!/usr/bin/env python3
"""Partition outline and top channel against synthesized cell area"""
import argparse
import math
import re
import sys

PARTITION_SETUP = "flow/tdc_partition/setup.tcl"
TOP_SETUP = "flow/tdc_top/setup.tcl"

# Eight SRAMs of 6.08 x 16.8 um, and the specification's channel limit
SRAM_AREA = 8 * 6.08 * 16.8
MAX_CHANNEL = 12.0


def settings(path, names):
    text = open(path).read()
    values = {}
    for name in names:
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)$", text, re.M)
        if not match:
            sys.exit(f"outline table: FAIL, {path} sets no {name}")
        values[name] = [float(word) for word in match.group(1).strip("{}").split()]
    return values


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def channel(height, top):
    pitch = snap_up(height + top["channel_height"][0], top["origin_step"][1])
    return pitch - height


def outline(cell_area, partition, top, rule):
    """The floorplan script's search, with or without the channel rule"""
    core_area = (cell_area + SRAM_AREA) / partition["utilization"][0]
    aspect = partition["aspect_ratio"][0]
    width_step = partition["width_step"][0]
    height_step = partition["height_step"][0]
    tolerance = partition["size_tolerance"][0]
    best = None
    middle = round(math.sqrt(core_area / aspect) / height_step)
    for rows in range(middle - 20, middle + 21):
        height = rows * height_step
        if rule and channel(height, top) > MAX_CHANNEL + 1e-6:
            continue
        steps = int(math.floor(core_area / height / width_step + 1e-9))
        width = steps * width_step
        if width * height < (1 - tolerance) * core_area:
            continue
        miss = abs(width / height / aspect - 1)
        if best is None or miss < best[0] - 1e-9:
            best = (miss, width, height, rows)
    if best is None:
        sys.exit(f"outline table: FAIL, no outline for {cell_area} um2 of cells")
    return best[1:]


def die(width, height, top):
    """The top floorplan script's die for a partition of this size"""
    margin = top["edge_margin"][0]
    x_step, y_step = top["origin_step"]
    east_x = snap_up(margin + width + top["spine_width"][0], x_step)
    pitch = snap_up(height + top["channel_height"][0], y_step)
    die_width = snap_up(east_x + width + margin, 0.054)
    die_height = snap_up(top["south_margin"][0] + 3 * pitch + height + top["north_margin"][0], 0.27)
    return die_width, die_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--low", type=float, default=1300.0, help="least cell area, um2")
    parser.add_argument("--high", type=float, default=1530.0, help="largest cell area, um2")
    parser.add_argument("--step", type=float, default=10.0, help="cell area step, um2")
    options = parser.parse_args()
    partition = settings(PARTITION_SETUP, ["utilization", "aspect_ratio", "width_step", "height_step",
                                           "size_tolerance"])
    top = settings(TOP_SETUP, ["edge_margin", "spine_width", "channel_height", "south_margin",
                               "north_margin", "origin_step"])
    print(f"outline table: SRAMs {SRAM_AREA:.1f} um2, {partition['utilization'][0]:.0%} utilization, "
          f"channel limit {MAX_CHANNEL} um", file=sys.stderr)

    header = ["cells (um2)", "outline without the rule (um)", "channel (um)", "outline with the rule (um)",
              "channel (um)", "partition (um2)", "die (um)", "die (um2)"]
    rows = []
    steps = int(round((options.high - options.low) / options.step))
    for index in range(steps + 1):
        cells = options.low + index * options.step
        free_width, free_height, _ = outline(cells, partition, top, rule=False)
        width, height, _ = outline(cells, partition, top, rule=True)
        die_width, die_height = die(width, height, top)
        free_channel = channel(free_height, top)
        over = ", over" if free_channel > MAX_CHANNEL + 1e-6 else ""
        rows.append([f"{cells:,.0f}", f"{free_width:.3f} x {free_height:.2f}", f"{free_channel:.2f}{over}",
                     f"{width:.3f} x {height:.2f}", f"{channel(height, top):.2f}", f"{width * height:,.0f}",
                     f"{die_width:.3f} x {die_height:.2f}", f"{die_width * die_height:,.0f}"])

    print(".. Written by scripts/outline_table.py from the flow's settings")
    print()
    print(".. list-table:: Partition outline and top channel by synthesized cell area")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
