#!/usr/bin/env python3
"""Spoiled copies of a gate netlist, for checks that must fail."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def instances(text):
    return list(INSTANCE.finditer(text))


def replace_pin(text, match, pin, value):
    """Connect one pin of an instance to another net."""
    body = match.group(4)
    spoiled, count = re.subn(r"(\.%s\s*\()[^()]*(\))" % re.escape(pin), r"\g<1>%s\g<2>" % value, body, count=1)
    if not count:
        raise SystemExit(f"spoil: {match.group(3).strip()} has no pin {pin}")
    start, end = match.span(4)
    return text[:start] + spoiled + text[end:]


def middle_scan_flop(text):
    flops = [match for match in instances(text) if match.group(2).startswith("SDF")]
    if not flops:
        raise SystemExit("spoil: no scan flop in the netlist")
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["broken-link", "held-enable", "undriven", "crossed-chains"])
    parser.add_argument("netlist")
    parser.add_argument("spoiled")
    parser.add_argument("--port", help="output port whose driver loses its input (undriven)")
    parser.add_argument("--instance", help="block whose first two scan inputs are swapped (crossed-chains)")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    if arguments.fault in ("broken-link", "held-enable"):
        flop = middle_scan_flop(text)
        pin = "SI" if arguments.fault == "broken-link" else "SE"
        text = replace_pin(text, flop, pin, "1'b0")
        print(f"spoil: {pin} of {flop.group(3).strip()} tied low")
    elif arguments.fault == "undriven":
        output = re.compile(r"\.(Y|QN|Q)\s*\(\s*%s\s*\)" % re.escape(arguments.port))
        drivers = [match for match in instances(text) if output.search(match.group(4))]
        if len(drivers) != 1:
            raise SystemExit(f"spoil: {len(drivers)} drivers of {arguments.port}")
        driver = drivers[0]
        pin = next(name for name in re.findall(r"\.(\w+)\s*\(", driver.group(4)) if name not in ("Y", "QN", "Q", "CLK"))
        text = replace_pin(text, driver, pin, "spoiled_undriven")
        text = text[:driver.start(2)] + "wire spoiled_undriven;\n  " + text[driver.start(2):]
        print(f"spoil: {pin} of {driver.group(3).strip()}, which drives {arguments.port}, left undriven")
    else:
        block = [match for match in instances(text) if match.group(3).strip() == arguments.instance]
        if len(block) != 1:
            raise SystemExit(f"spoil: no instance {arguments.instance}")
        body = block[0].group(4)
        found = re.search(r"\.scan_in\s*\(\s*\{\s*([^,}]+?)\s*,\s*([^,}]+?)\s*([,}])", body)
        if not found:
            raise SystemExit(f"spoil: {arguments.instance} has no scan_in concatenation")
        first, second = found.group(1), found.group(2)
        spoiled = body[:found.start(1)] + second + body[found.end(1):found.start(2)] + first + body[found.end(2):]
        start, end = block[0].span(4)
        text = text[:start] + spoiled + text[end:]
        print(f"spoil: the two highest scan inputs of {arguments.instance} swapped")

    with open(arguments.spoiled, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
