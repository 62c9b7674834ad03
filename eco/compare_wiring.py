#!/usr/bin/env python3
"""Wiring of an ECO against its base"""

import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_def import entries, net_terms, plain, read_names, split_net  # noqa: E402

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$", re.MULTILINE)
PATH_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
SHOWN = 30


def parse(path):
    """Statements outside sections, and each section's entries by name."""
    with open(path) as handle:
        text = handle.read()
    sections = {}
    outside = []
    position = 0
    for title in SECTION.finditer(text):
        if title.start() < position:
            continue
        end = text.index("\nEND %s" % title.group(1), title.end()) + 1
        outside.append(text[position:title.start()])
        body = {}
        for index, (name, start, stop) in enumerate(entries(text, title.end(), end)):
            key = plain(name) if title.group(1) not in ("BLOCKAGES", "FILLS") else "%s#%d" % (name, index)
            body[key] = text[start:stop]
        sections[title.group(1)] = body
        position = text.index("\n", end) + 1
    outside.append(text[position:])
    statements = [" ".join(line.split()) for line in "".join(outside).splitlines()]
    return [line for line in statements if line and not line.startswith("#")], sections


def shapes(wiring):
    """Wire shapes of a net's wiring as a multiset of segments, vias and rectangles."""
    tokens = re.findall(r"[()]|[^\s()]+", wiring)
    found = Counter()
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in PATH_START:
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = values[0] if values[0] != "*" else point[0]
            y = values[1] if values[1] != "*" else point[1]
            extension = tuple(values[2:])
            if point is not None:
                found[("segment", layer) + tuple(sorted([point, (x, y)])) + extension] += 1
            point = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            found[("rectangle", layer, point) + tuple(tokens[index + 2:close])] += 1
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            point = tuple(tokens[index + 2:close])
            index = close + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            found[(token.lower(), layer, point, tokens[index + 1])] += 1
            index += 2
            continue
        if token not in ("+", "TAPER"):
            found[("via", token, point)] += 1
            layer = "%s/%s" % (layer, token)
        index += 1
    return found


def compare_nets(reference, candidate, listed):
    """Names of unlisted nets that differ, and listed nets that changed."""
    faults = []
    changed = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in reference or name not in candidate:
            if name not in listed:
                faults.append("net %s is only in the %s DEF" % (name, "first" if name in reference else "second"))
            else:
                changed.append(name)
            continue
        if " ".join(reference[name].split()) == " ".join(candidate[name].split()):
            continue
        header, wiring = split_net(reference[name])
        other_header, other_wiring = split_net(candidate[name])
        same_terms = net_terms(header) == net_terms(other_header)
        same_wiring = shapes(wiring) == shapes(other_wiring)
        if same_terms and same_wiring:
            continue
        if name in listed:
            changed.append(name)
        elif not same_terms:
            faults.append("net %s has other connections" % name)
        else:
            faults.append("net %s has other wiring" % name)
    return faults, changed


def compare_section(title, reference, candidate, allow_added=False):
    faults = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in reference:
            if not allow_added:
                faults.append("%s: %s is only in the second DEF" % (title, name))
        elif name not in candidate:
            faults.append("%s: %s is only in the first DEF" % (title, name))
        elif " ".join(reference[name].split()) != " ".join(candidate[name].split()):
            faults.append("%s: %s differs" % (title, name))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF before the change")
    parser.add_argument("candidate", help="DEF after the change")
    parser.add_argument("--changed", help="file with the nets that may differ, one a line")
    arguments = parser.parse_args()

    listed = read_names(arguments.changed) if arguments.changed else set()
    statements, sections = parse(arguments.reference)
    other_statements, other_sections = parse(arguments.candidate)
    print("compare: %s against %s" % (arguments.candidate, arguments.reference))

    # Compare the statements outside sections
    faults = []
    if statements != other_statements:
        for line in sorted(set(statements) ^ set(other_statements))[:SHOWN]:
            faults.append("statement differs: %s" % line)
        if set(statements) == set(other_statements):
            faults.append("statements stand in another order")

    # Compare every section but the nets
    for title in sorted(set(sections) | set(other_sections)):
        if title == "NETS":
            continue
        reference = sections.get(title, {})
        candidate = other_sections.get(title, {})
        faults += compare_section(title, reference, candidate, allow_added=title == "VIAS")
        added = len(set(candidate) - set(reference))
        print("compare: %-18s %7d entries%s" % (title, len(reference), ", %d added" % added if added else ""))

    # Compare the nets
    nets = sections.get("NETS", {})
    other_nets = other_sections.get("NETS", {})
    net_faults, changed = compare_nets(nets, other_nets, listed)
    faults = net_faults + faults
    unknown = sorted(listed - set(nets) - set(other_nets))
    print("compare: %d nets compared, %d listed, %d listed nets changed, %d unlisted nets differ"
          % (len(set(nets) | set(other_nets)), len(listed), len(changed), len(net_faults)))
    if changed:
        print("compare: changed: %s" % " ".join(changed))
    unchanged = sorted(listed & set(nets) & set(other_nets) - set(changed))
    if unchanged:
        print("compare: listed but unchanged: %s" % " ".join(unchanged))
    if unknown:
        print("compare: listed but in neither DEF: %s" % " ".join(unknown))

    for fault in faults[:SHOWN]:
        print("compare: FAIL %s" % fault)
    if len(faults) > SHOWN:
        print("compare: FAIL and %d more" % (len(faults) - SHOWN))
    print("compare: %s" % ("FAIL, %d differences" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
