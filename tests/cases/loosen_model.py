#!/usr/bin/env python3
"""A copy of a timing model with one pin's setup arcs loosened, for the boundary check that must fail."""

import argparse
import re
import sys

sys.path.insert(0, "scripts")
from latency_bounds import groups  # noqa: E402


def shift(values, amount):
    """Add the amount to every number of a values statement."""
    return re.sub(r'-?\d+(?:\.\d+)?', lambda number: f"{float(number.group()) + amount:.2f}", values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model to copy")
    parser.add_argument("out", help="spoiled copy to write")
    parser.add_argument("--pin", required=True, help="input pin whose setup arcs are loosened")
    parser.add_argument("--by", type=float, default=10.0, help="ps taken off every setup value")
    arguments = parser.parse_args()

    with open(arguments.model) as stream:
        text = stream.read()
    spans = list(groups(text, r'\n\s*pin\("' + re.escape(arguments.pin) + r'"\)\s*\{'))
    if len(spans) != 1:
        raise SystemExit(f"loosen: the model has {len(spans)} pins {arguments.pin}")
    start, end = spans[0]
    body = text[start:end]

    # Take the amount off every value of the pin's setup tables
    count = 0
    for timing_start, timing_end in reversed(list(groups(body, r'\btiming\(\)\s*\{'))):
        timing = body[timing_start:timing_end]
        if not re.search(r'timing_type\s*:\s*setup_', timing):
            continue
        loosened = re.sub(r'values\(.*?\);', lambda match: shift(match.group(0), -arguments.by), timing, flags=re.S)
        body = body[:timing_start] + loosened + body[timing_end:]
        count += 1
    if not count:
        raise SystemExit(f"loosen: {arguments.pin} has no setup arc")
    with open(arguments.out, "w") as output:
        output.write(text[:start] + body + text[end:])
    print(f"loosen: {count} setup arcs of {arguments.pin} loosened by {arguments.by:g} ps in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
