#!/usr/bin/env python3
"""Repair and spare cell costs of a level"""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+?)\s*;", module, re.M):
        ports.add(match.group(2))
    cells = {}
    for match in INSTANCE.finditer(module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
    return ports, cells


def port_group(net):
    bus = net.split("[")[0]
    if bus.startswith("hit_"):
        return "raw hits (" + bus + ")"
    return bus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final")
    parser.add_argument("synthesized")
    options = parser.parse_args()
    print(f"costs: reading {options.final} and {options.synthesized}", flush=True)
    ports, cells = read_netlist(options.final)
    _, synthesized = read_netlist(options.synthesized)
    if not cells or not synthesized:
        sys.exit("costs: FAIL, no cells read")

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("rdata"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_buffer(name):
        master = cells[name][0]
        return name.startswith(("hold", "input", "output", "rebuffer", "fanout")) or master.startswith(("BUF", "HB"))

    def is_register(name):
        return cells[name][0].startswith(("SDF", "DFF", "ASYNC", "ICG", "fakeregfile"))

    def source(net, depth=0):
        """The port group behind a net through buffers and logic, else a register."""
        seen = 0
        while net in drivers and seen < 200:
            name, _ = drivers[net]
            if not is_buffer(name):
                break
            net = cells[name][1].get("A", "")
            seen += 1
        if net.split("[")[0] in ports:
            return port_group(net)
        if net not in drivers or depth >= 8:
            return "register or logic"
        name, _ = drivers[net]
        if is_register(name):
            return "register or logic"
        for pin, before in sorted(cells[name][1].items()):
            if pin in OUTPUTS:
                continue
            found = source(before, depth + 1)
            if found != "register or logic":
                return found
        return "register or logic"

    def sinks(net, seen=0):
        found = set()
        for name, pin in loads.get(net, []):
            if is_buffer(name) and seen < 200:
                found |= sinks(cells[name][1].get("Y", ""), seen + 1)
            else:
                found.add(pin)
        if net.split("[")[0] in ports:
            found.add("port")
        return found

    holds = Counter()
    for name, (master, pins) in cells.items():
        if not name.startswith("hold"):
            continue
        start = source(pins.get("A", ""))
        ends = sinks(pins.get("Y", ""))
        if start == "register or logic":
            start = "scan shift (register to SI)" if ends == {"SI"} else "register to register"
        holds[start] += 1
    print("hold buffers by source")
    for group, count in holds.most_common():
        print(f"  {group:40s} {count:6d}")
    print(f"  {'all':40s} {sum(holds.values()):6d}")

    slvt = Counter()
    for name, (master, pins) in cells.items():
        if not master.endswith("_ASAP7_75t_SL"):
            continue
        if name.startswith(("clkbuf", "clkload")):
            cause = "clock tree"
        elif name.startswith(("scan_enable", "gate_enable")):
            cause = "scan enable tree"
        elif name.startswith("hold"):
            cause = "hold buffers"
        elif name.startswith(("rebuffer", "fanout", "remap", "input", "output")):
            cause = "buffers of timing repair"
        elif name in synthesized and synthesized[name][0].endswith("_SL"):
            cause = "chosen by synthesis"
        elif name in synthesized:
            cause = "swapped by timing repair"
        else:
            cause = "other cells added in layout"
        slvt[cause] += 1
    print("SLVT cells by cause")
    for cause, count in slvt.most_common():
        print(f"  {cause:40s} {count:6d}")
    print(f"  {'all':40s} {sum(slvt.values()):6d} of {len(cells)} cells")

    spares = Counter()
    groups = set()
    for name, (master, pins) in cells.items():
        if name.startswith("spare_"):
            spares[master] += 1
            groups.add(name.rsplit("_", 2)[0] if not name.endswith(("_tie", "_flop")) else name.rsplit("_", 1)[0])
    placed = sum(1 for name, (master, pins) in cells.items() if not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    print(f"spare cells by cell, in {len(groups)} groups")
    for master, count in sorted(spares.items()):
        print(f"  {master:40s} {count:6d}")
    share = 100.0 * sum(spares.values()) / placed if placed else 0.0
    print(f"  {'all':40s} {sum(spares.values()):6d} of {placed} placed cells ({share:.1f}%)")

    # Count the spare gates that a change took, those with an input off
    # their group's tie net, and those left, by the unit that they serve
    taken = Counter()
    left = Counter()
    taken_cells = Counter()
    for name, (master, pins) in cells.items():
        if not name.startswith("spare_") or name.endswith(("_tie", "_flop")):
            continue
        unit = name.rsplit("_", 3)[0]
        inputs = [net for pin, net in pins.items() if pin != "Y"]
        if all(net.endswith("_tie_lo") for net in inputs):
            left[unit] += 1
        else:
            taken[unit] += 1
            taken_cells[master] += 1
    print("spare gates taken and left, by unit")
    for unit in sorted(set(taken) | set(left)):
        print(f"  {unit:40s} {taken[unit]:6d} taken {left[unit]:6d} left")
    print(f"  {'all':40s} {sum(taken.values()):6d} taken {sum(left.values()):6d} left")
    for master, count in sorted(taken_cells.items()):
        print(f"  taken {master:34s} {count:6d}")


if __name__ == "__main__":
    main()
