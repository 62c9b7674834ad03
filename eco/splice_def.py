#!/usr/bin/env python3
"""Splice of an ECO's new wiring"""

import argparse
import re
import sys

WIRING = re.compile(r"\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_names(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip() and not line.startswith("#")}


def section(text, name):
    """Span of the body of a section, from after its title line to its END line."""
    title = re.search(r"^%s (\d+) ;\n" % name, text, re.MULTILINE)
    if not title:
        return None
    end = text.index("\nEND %s" % name, title.end()) + 1
    return title.start(), title.end(), end


def entries(text, start, end):
    """Each entry of a section as (name, start, end), in file order."""
    found = []
    for match in re.finditer(r"^[ \t]*- (\S+)", text[start:end], re.MULTILINE):
        if found:
            found[-1][2] = start + match.start()
        found.append([match.group(1), start + match.start(), end])
    return [tuple(entry) for entry in found]


def split_net(entry):
    """Header and wiring of a net entry, without its closing semicolon."""
    core = entry.rstrip()
    if not core.endswith(";"):
        raise ValueError("entry does not end with ';': %s" % core[:80])
    core = core[:-1].rstrip()
    match = WIRING.search(core)
    if not match:
        return core, ""
    return core[:match.start()], core[match.start():]


def net_terms(header):
    """Connections of a net header as a sorted list, and its other statements."""
    terms = sorted(CONNECTION.findall(header))
    rest = " ".join(CONNECTION.sub(" ", header).split()[2:])
    return terms, rest


def via_names(wiring):
    """Names that stand where a via may stand in a wiring statement."""
    tokens = re.sub(r"\([^)]*\)", " ", wiring).split()
    layers_and_words = {"+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"}
    return {token for token in tokens if token not in layers_and_words and not re.fullmatch(r"-?\d+", token)}


def splice(patched, routed, names):
    nets = section(patched, "NETS")
    routed_nets = section(routed, "NETS")
    if not nets or not routed_nets:
        raise SystemExit("splice: both DEFs need a NETS section")

    # Find the new wiring of each listed net
    new_wiring = {}
    for name, start, end in entries(routed, routed_nets[1], routed_nets[2]):
        if plain(name) in names:
            new_wiring[plain(name)] = split_net(routed[start:end])
    missing = sorted(names - set(new_wiring))
    if missing:
        raise SystemExit("splice: not in the routed DEF: %s" % " ".join(missing))

    # Replace the listed nets' wiring, keeping their headers
    pieces = []
    position = 0
    replaced = []
    used_vias = set()
    for name, start, end in entries(patched, nets[1], nets[2]):
        if plain(name) not in names:
            continue
        header, _ = split_net(patched[start:end])
        routed_header, wiring = new_wiring[plain(name)]
        if net_terms(header) != net_terms(routed_header):
            raise SystemExit("splice: %s has other connections in the routed DEF" % name)
        if not wiring:
            print("splice: %s has no wiring in the routed DEF" % name)
        trailer = patched[start:end][len(patched[start:end].rstrip()):]
        pieces.append(patched[position:start])
        pieces.append(header + wiring + " ;" + trailer)
        position = end
        replaced.append(name)
        used_vias |= via_names(wiring)
    if len(replaced) != len(names):
        missing = sorted(names - {plain(name) for name in replaced})
        raise SystemExit("splice: not in the patched DEF: %s" % " ".join(missing))
    pieces.append(patched[position:])
    spliced = "".join(pieces)

    # Add the vias that the new wiring needs and the patched DEF lacks
    vias = section(spliced, "VIAS")
    routed_vias = section(routed, "VIAS")
    known = {name for name, _, _ in entries(spliced, vias[1], vias[2])} if vias else set()
    added = []
    if routed_vias:
        for name, start, end in entries(routed, routed_vias[1], routed_vias[2]):
            if name in used_vias and name not in known:
                added.append(routed[start:end])
    if added:
        if not vias:
            raise SystemExit("splice: the new wiring needs vias and the patched DEF has no VIAS section")
        count = len(known) + len(added)
        spliced = spliced[:vias[0]] + "VIAS %d ;\n" % count + spliced[vias[1]:vias[2]] + "".join(added) + spliced[vias[2]:]
    return spliced, replaced, len(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the changed nets unrouted")
    parser.add_argument("routed", help="DEF in which the changed nets were routed")
    parser.add_argument("nets", help="file with one changed net a line")
    parser.add_argument("output", help="spliced DEF")
    arguments = parser.parse_args()

    names = read_names(arguments.nets)
    with open(arguments.patched) as handle:
        patched = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    spliced, replaced, added = splice(patched, routed, names)
    with open(arguments.output, "w") as handle:
        handle.write(spliced)
    print("splice: %d nets spliced, %d vias added, wrote %s" % (len(replaced), added, arguments.output))


if __name__ == "__main__":
    sys.exit(main())
