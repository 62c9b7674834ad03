#!/usr/bin/env python3
"""Spoiled copies of a routed DEF"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
from splice_def import entries, plain, read_names, section, split_net  # noqa: E402


def find(text, title, name):
    span = section(text, title)
    for entry, start, end in entries(text, span[1], span[2]):
        if plain(entry) == name:
            return start, end
    raise SystemExit("spoil: no %s entry %s" % (title, name))


def strip_wiring(text, names):
    """Take the wiring off each listed net, as an ECO does before routing."""
    for name in sorted(names):
        start, end = find(text, "NETS", name)
        header, wiring = split_net(text[start:end])
        if not wiring:
            raise SystemExit("spoil: net %s has no wiring" % name)
        text = text[:start] + header + " ;\n" + text[end:]
    return text


def shift_wire(text, name, offset):
    """Move the first point of a net's wiring along x."""
    start, end = find(text, "NETS", name)
    entry = text[start:end]
    header, wiring = split_net(entry)
    point = re.search(r"\( (-?\d+) ", wiring)
    if not point:
        raise SystemExit("spoil: net %s has no wiring" % name)
    moved = wiring[:point.start(1)] + str(int(point.group(1)) + offset) + wiring[point.end(1):]
    return text[:start] + entry.replace(wiring, moved, 1) + text[end:]


def move_component(text, name, offset):
    """Move a placed component along x."""
    start, end = find(text, "COMPONENTS", name)
    entry = text[start:end]
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) ", entry)
    if not place:
        raise SystemExit("spoil: component %s is not placed" % name)
    moved = entry[:place.start(1)] + str(int(place.group(1)) + offset) + entry[place.end(1):]
    return text[:start] + moved + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["strip", "shift-wire", "move-component"])
    parser.add_argument("source")
    parser.add_argument("spoiled")
    parser.add_argument("--nets", help="file of nets whose wiring is taken off (strip)")
    parser.add_argument("--name", help="net or component that moves")
    parser.add_argument("--offset", type=int, default=36, help="move in database units")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.fault == "strip":
        names = read_names(arguments.nets)
        text = strip_wiring(text, names)
        done = "took the wiring off %d nets" % len(names)
    elif arguments.fault == "shift-wire":
        text = shift_wire(text, arguments.name, arguments.offset)
        done = "moved the first point of net %s by %d" % (arguments.name, arguments.offset)
    else:
        text = move_component(text, arguments.name, arguments.offset)
        done = "moved component %s by %d" % (arguments.name, arguments.offset)
    with open(arguments.spoiled, "w") as handle:
        handle.write(text)
    print("spoil: %s, wrote %s" % (done, arguments.spoiled))


if __name__ == "__main__":
    sys.exit(main())
