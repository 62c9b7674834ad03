#!/usr/bin/env python3
"""Write a synthesized netlist without its scan outputs and the tie cells that drive them."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="scan_out")
    arguments = parser.parse_args()
    port = re.escape(arguments.port)
    text = open(arguments.netlist).read()

    # Take the port out of the header and its declaration
    text, header = re.subn(rf",\s*{port}\s*\)\s*;|\b{port}\s*,\s*", lambda match: ");" if ")" in match.group(0) else "",
                           text, count=1)
    text, declared = re.subn(rf"\n\s*output\s+(\[\d+:\d+\]\s+)?{port};", "", text, count=1)
    if not header or not declared:
        sys.exit(f"strip: FAIL, {arguments.netlist} has no output port {arguments.port}")

    # Remove the tie cells that drive it, which must be all that it connects to
    tie = re.compile(rf"\n\s*TIE(LO|HI)x1_ASAP7_75t_\w+\s+\S+\s*\(\s*\.(L|H)\({port}(\[\d+\])?\)\s*\);")
    text, ties = tie.subn("", text)
    left = re.findall(rf"\b{port}\b", text)
    if left:
        sys.exit(f"strip: FAIL, {arguments.port} is still read or driven {len(left)} times after {ties} tie cells")
    open(arguments.output, "w").write(text)
    print(f"strip: {arguments.output} without {arguments.port} and its {ties} tie cells")


if __name__ == "__main__":
    main()
