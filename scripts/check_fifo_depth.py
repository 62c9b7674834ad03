#!/usr/bin/env python3
"""Channel FIFO depth of a partition netlist."""

import argparse
import collections
import gzip
import math
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
STORAGE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
GATING = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
FIFO = re.compile(r"^g_channel\[(\d+)\][./]u_channel[./]u_channel_fifo[./](.*)$")
ENTRY_BIT = re.compile(r"^g_entry\[(\d+)\][./]data\[(\d+)\]")
ENTRY_GATE = re.compile(r"^g_entry\[(\d+)\][./]u_clock_gate[./]")
REGISTER_BIT = re.compile(r"^(write_pointer|read_pointer|fill)\[(\d+)\]")


def read_liberty(paths):
    """Names of the storage cells and of the clock gates."""
    storage = set()
    gates = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                elif cell and STORAGE.match(line):
                    storage.add(cell)
                elif cell and GATING.match(line):
                    gates.add(cell)
    return storage, gates


class Fifo:
    def __init__(self):
        self.entries = collections.defaultdict(set)
        self.gates = set()
        self.registers = collections.defaultdict(set)


def read_netlist(path, storage, gates):
    """Storage bits, clock gates and pointer bits of each channel's FIFO."""
    fifos = collections.defaultdict(Fifo)
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            name = match.group(2).lstrip("\\").replace("\\", "")
            found = FIFO.match(name)
            if not found:
                continue
            channel = int(found.group(1))
            inside = found.group(2)
            bit = ENTRY_BIT.match(inside)
            if bit and cell in storage:
                fifos[channel].entries[int(bit.group(1))].add(int(bit.group(2)))
                continue
            gate = ENTRY_GATE.match(inside)
            if gate and cell in gates:
                fifos[channel].gates.add(int(gate.group(1)))
                continue
            register = REGISTER_BIT.match(inside)
            if register and cell in storage:
                fifos[channel].registers[register.group(1)].add(int(register.group(2)))
    return fifos


def judge(channel, fifo, depth):
    """Print one channel's FIFO and return its faults."""
    found = len(fifo.entries)
    widths = sorted({len(bits) for bits in fifo.entries.values()})
    write_width = len(fifo.registers["write_pointer"])
    read_width = len(fifo.registers["read_pointer"])
    fill_width = len(fifo.registers["fill"])
    print(f"fifo depth: channel {channel}: {found} entries of {'/'.join(map(str, widths)) or 0} bits, "
          f"pointers of {write_width} and {read_width} bits, {fill_width} fill bits, {len(fifo.gates)} clock gates")

    faults = []
    if sorted(fifo.entries) != list(range(found)):
        faults.append(f"entries are numbered {sorted(fifo.entries)}, not 0 to {found - 1}")
    if len(widths) > 1:
        faults.append(f"entries differ in width ({widths})")

    # Check that the one-hot pointers, the gates and the fill agree with the entries
    if write_width != found or read_width != found:
        faults.append(f"pointers of {write_width} and {read_width} bits for {found} entries")
    if len(fifo.gates) != found:
        faults.append(f"{len(fifo.gates)} entry clock gates for {found} entries")
    if fill_width != math.ceil(math.log2(found + 1)):
        faults.append(f"{fill_width} fill bits for {found} entries")

    if found != depth:
        faults.append(f"holds {found} entries, not {depth}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized partition netlist (Verilog)")
    parser.add_argument("--depth", type=int, required=True, help="entries that every channel's FIFO must hold")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the sequential cells, given once for each file")
    parser.add_argument("--channels", type=int, default=8, help="channels of the partition")
    arguments = parser.parse_args()

    # Read the cell kinds and the netlist
    print(f"fifo depth: reading {len(arguments.liberty)} Liberty files")
    try:
        storage, gates = read_liberty(arguments.liberty)
    except OSError as error:
        print(f"fifo depth: FAIL, cannot read the Liberty files ({error})")
        return 1
    if not storage or not gates:
        print(f"fifo depth: FAIL, the Liberty files give {len(storage)} storage cells and {len(gates)} clock gates")
        return 1
    print(f"fifo depth: reading {arguments.netlist}")
    try:
        fifos = read_netlist(arguments.netlist, storage, gates)
    except OSError as error:
        print(f"fifo depth: FAIL, cannot read the netlist ({error})")
        return 1
    if not any(fifo.entries for fifo in fifos.values()):
        print(f"fifo depth: FAIL, no channel FIFO found in {arguments.netlist}")
        return 1

    # Judge each of the partition's channels, present or not
    failures = 0
    for channel in range(arguments.channels):
        faults = judge(channel, fifos[channel], arguments.depth)
        for fault in faults:
            print(f"fifo depth: FAIL, channel {channel} {fault}")
        failures += len(faults)
    extra = sorted(set(fifos) - set(range(arguments.channels)))
    if extra:
        print(f"fifo depth: FAIL, FIFOs of channels {extra} beyond the partition's {arguments.channels}")
        failures += 1

    if failures:
        print(f"fifo depth: FAIL, {failures} faults")
        return 1
    print(f"fifo depth: PASS, {arguments.channels} channels of {arguments.depth} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
