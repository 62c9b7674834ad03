#!/usr/bin/env python3
"""Scan chain tracer and shift bench writer."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    size, value = re.sub(r"\s", "", text).split("'")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size)
    if base == 2:
        bits = digits
    elif re.search(r"[xXzZ?]", digits):
        return ["constx"] * width
    else:
        bits = format(int(digits, base), "b")
    bits = bits.rjust(width, bits[0] if bits[0] in "xXzZ" else "0")[-width:]
    return ["const" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.at = 0

    def peek(self, offset=0):
        if self.at + offset < len(self.tokens):
            return self.tokens[self.at + offset]
        return ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}' at token {self.at}")
        self.at += 1
        return token[1]

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word not in KEYWORDS and word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        span = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            span = self.range()
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise NetlistError(f"{self.path}: unsized constant {value} in {module.name}")
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.path}: {cell} {name} is connected by order, not by name")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            modules.update(Parser(tokenize(text.read(), path), path).modules())
    return modules


def read_cell_models(paths):
    """Output pins and bus ranges of each cell, from its simulation model."""
    outputs = {}
    ranges = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?"
                             r"\s*([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for path in paths:
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", source, re.DOTALL):
            cell = match.group(1)
            outputs[cell] = set()
            ranges[cell] = {}
            for found in declaration.finditer(match.group(2)):
                names = [name.strip() for name in found.group(4).split(",") if name.strip() not in KEYWORDS]
                for name in names:
                    if found.group(1) == "output":
                        outputs[cell].add(name)
                    if found.group(2) is not None:
                        ranges[cell][name] = (int(found.group(2)), int(found.group(3)))
    return outputs, ranges


class Chains:
    """Scan chains of a module, with blocks that are modules of the netlist."""

    def __init__(self, modules, outputs, ranges):
        self.modules = modules
        self.outputs = outputs
        self.ranges = ranges
        self.done = {}

    def pin_bits(self, cell, pin, connected):
        if cell in self.modules:
            names = self.modules[cell].bits(pin)
            if len(names) != len(connected):
                raise NetlistError(f"{cell}.{pin} has {len(names)} bits, connected to {len(connected)}")
            return list(zip(names, connected))
        if pin in self.ranges.get(cell, {}):
            high, low = self.ranges[cell][pin]
            step = -1 if high >= low else 1
            names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
        else:
            names = [pin]
        if len(names) != len(connected):
            raise NetlistError(f"cell {cell} pin {pin} has {len(names)} bits, connected to {len(connected)}")
        return list(zip(names, connected))

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].direction.get(base) == "output"
        if cell not in self.outputs:
            raise NetlistError(f"no model gives the pins of cell {cell}")
        return base in self.outputs[cell]

    def trace(self, name):
        if name in self.done:
            return self.done[name]
        module = self.modules[name]
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in module.aliases:
            root[find(left)] = find(right)

        loads = {}
        outputs = {}
        flops = []
        for cell, inst, pins in module.instances:
            for pin, connected in pins.items():
                for pin_bit, net in self.pin_bits(cell, pin, connected):
                    net = find(net)
                    if self.is_output(cell, pin_bit):
                        outputs[(inst, pin_bit)] = net
                    else:
                        loads.setdefault(net, []).append((cell, inst, pin_bit))
            if "SI" in pins and cell not in self.modules:
                flops.append(inst)
        port_net = {bit: find(bit) for port in module.ports for bit in module.bits(port)}
        output_ports = {}
        for bit, net in port_net.items():
            if module.direction.get(bit.split("[")[0]) == "output":
                output_ports.setdefault(net, []).append(bit)

        def followers(net):
            """Chain stops reached from a net through buffers and inverters."""
            found = []
            queue = [(net, 0)]
            seen = set()
            while queue:
                current, parity = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for port in output_ports.get(current, []):
                    if port.startswith("scan_out"):
                        found.append(("port", port, parity))
                for cell, inst, pin in loads.get(current, []):
                    if pin == "SI":
                        found.append(("flop", (cell, inst), parity))
                    elif cell in self.modules and pin.startswith("scan_in"):
                        found.append(("block", (cell, inst, pin), parity))
                    elif BUFFER.match(cell) or INVERTER.match(cell):
                        after = outputs.get((inst, "Y"))
                        if after is not None:
                            queue.append((after, parity ^ (1 if INVERTER.match(cell) else 0)))
            return found

        chain_count = len(module.bits("scan_in"))
        chains = []
        faults = []
        stitched = set()
        for chain in range(chain_count):
            net = port_net.get(f"scan_in[{chain}]")
            length = 0
            parity = 0
            stops = []
            end = None
            while True:
                if net is None:
                    faults.append(f"chain {chain} ends after {length} flops, at an open output")
                    break
                found = followers(net)
                if len(found) > 1:
                    faults.append(f"chain {chain} branches after {length} flops")
                    break
                if not found:
                    faults.append(f"chain {chain} ends after {length} flops, at no scan output")
                    break
                kind, what, inverted = found[0]
                parity ^= inverted
                if kind == "port":
                    end = what
                    break
                if kind == "flop":
                    cell, inst = what
                    if inst in stitched:
                        faults.append(f"chain {chain} meets {inst} twice")
                        break
                    stitched.add(inst)
                    length += 1
                    has_q = "Q" in self.outputs.get(cell, ())
                    parity ^= 0 if has_q else 1
                    net = outputs.get((inst, "Q" if has_q else "QN"))
                    continue
                cell, inst, pin = what
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                if index != chain:
                    faults.append(f"chain {chain} enters {inst} at {pin}")
                    break
                inner = self.trace(cell)
                if inner["faults"]:
                    faults.append(f"chain {chain} passes {inst}, whose chains are broken: {inner['faults'][0]}")
                    break
                part = inner["chains"][index]
                stops.append({"instance": inst, "pin": f"scan_in[{index}]", "flops": length, "inverted": parity})
                length += part["flops"]
                parity ^= part["inverted"]
                stops.append({"instance": inst, "pin": f"scan_out[{index}]", "flops": length, "inverted": parity})
                net = outputs.get((inst, f"scan_out[{index}]"))
            if end is not None and end != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {end}, not at scan_out[{chain}]")
            chains.append({"flops": length, "inverted": parity, "stops": stops, "end": end})
        unstitched = [inst for inst in flops if inst not in stitched]
        if unstitched:
            faults.append(f"{len(unstitched)} of {len(flops)} scan flops are on no chain, such as {unstitched[0]}")
        result = {"chains": chains, "faults": faults, "own_flops": len(flops)}
        self.done[name] = result
        return result


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_bench(path, module, chains, clocks, extra, placed):
    """Write a bench that shifts a known pattern through every chain."""
    ports = [(port, module.direction[port], module.ranges.get(port)) for port in module.ports]
    names = {port for port, _, _ in ports}
    for required in ["scan_en", "scan_in", "scan_out", *clocks]:
        if required not in names:
            raise NetlistError(f"{module.name} has no port {required}")
    count = len(chains)
    probes = []
    for chain, info in enumerate(chains):
        for stop in info["stops"]:
            where = f" ({placed[stop['instance']]})" if stop["instance"] in placed else ""
            probes.append((chain, f"{stop['instance']}{where} {stop['pin']}",
                           f"dut.{escape(stop['instance'])}.{stop['pin']}", stop["flops"], stop["inverted"]))
        probes.append((chain, f"scan_out[{chain}]", f"scan_out[{chain}]", info["flops"], info["inverted"]))
    cycles = max(probe[3] for probe in probes) + extra

    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port, direction, span in ports:
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            start = "1'b0" if not span else "'0"
            value = "1'b1" if port == "scan_en" else start
            lines.append(f"    logic {width}{port} = {value};")
        else:
            lines.append(f"    wire {width}{port};")
    lines += ["", f"    localparam int CHAINS = {count};", f"    localparam int CYCLES = {cycles};",
              f"    localparam int PROBES = {len(probes)};", "",
              "    logic [CHAINS-1:0] pattern [CYCLES];", "    logic [31:0] state [CHAINS];",
              "    int compared [PROBES];", "    int wrong [PROBES];", "    int first_wrong [PROBES];",
              "    int failed;", ""]
    lines.append(f"    {module.name} dut (")
    lines.append(",\n".join(f"        .{port}({port})" for port, _, _ in ports))
    lines += ["    );", ""]
    lines.append("    // Shift clocks at the tester's rate")
    for clock in clocks:
        lines.append(f"    always #5 {clock} = ~{clock};")
    lines += ["", "    // Compare one probe with the pattern it should carry",
              "    task automatic probe(int index, int chain, int offset, logic inverted, logic value, int cycle);",
              "        if (cycle >= offset) begin",
              "            compared[index]++;",
              "            if (value !== (pattern[cycle - offset][chain] ^ inverted)) begin",
              "                if (wrong[index] == 0)",
              "                    first_wrong[index] = cycle;",
              "                wrong[index]++;",
              "            end",
              "        end",
              "    endtask", "",
              "    initial begin",
              "        for (int chain = 0; chain < CHAINS; chain++)",
              "            state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193);",
              "        for (int index = 0; index < PROBES; index++) begin",
              "            compared[index] = 0;",
              "            wrong[index] = 0;",
              "        end",
              f"        $display(\"scan shift: {count} chains, {len(probes)} probes, %0d cycles\", CYCLES);",
              "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "            if (cycle > 0)",
              f"                @(negedge {clocks[0]});",
              "",
              "            // Draw the next bit of each chain",
              "            for (int chain = 0; chain < CHAINS; chain++) begin",
              "                state[chain] ^= state[chain] << 13;",
              "                state[chain] ^= state[chain] >> 17;",
              "                state[chain] ^= state[chain] << 5;",
              "                pattern[cycle][chain] = state[chain][0];",
              "            end",
              "            scan_in = pattern[cycle];",
              "",
              "            // Sample just ahead of the rising edge",
              "            #4;"]
    for index, (chain, label, signal, offset, inverted) in enumerate(probes):
        lines.append(f"            probe({index}, {chain}, {offset}, 1'b{inverted}, {signal}, cycle);")
    lines += ["            if (cycle % 500 == 499)",
              "                $display(\"scan shift: cycle %0d of %0d\", cycle + 1, CYCLES);",
              "        end", "", "        failed = 0;"]
    for index, (chain, label, signal, offset, inverted) in enumerate(probes):
        polarity = "inverted" if inverted else "true"
        lines += [f"        if (wrong[{index}] == 0 && compared[{index}] > 0)",
                  f"            $display(\"scan shift: chain {chain} at {label}: %0d bits after {offset} flops, "
                  f"{polarity}, pass\", compared[{index}]);",
                  "        else begin",
                  f"            $display(\"scan shift: chain {chain} at {label}: %0d of %0d bits wrong after "
                  f"{offset} flops, {polarity}, first at cycle %0d, FAIL\", wrong[{index}], compared[{index}], "
                  f"first_wrong[{index}]);",
                  "            failed++;",
                  "        end"]
    lines += ["        if (failed == 0)",
              "            $display(\"scan shift: PASS\");",
              "        else",
              "            $error(\"scan shift: %0d of %0d probes FAIL\", failed, PROBES);",
              "        $finish;",
              "    end", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def orientations(path):
    """Orientation of each block instance in a DEF."""
    found = {}
    if not path:
        return found
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*-\s+(\S+)\s+tdc_partition\b.*\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)", line)
            if match:
                found[match.group(1).replace("\\", "")] = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(
                    match.group(2), match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist, once a file")
    parser.add_argument("--models", required=True, help="file list of the cell and macro models")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--clock", action="append", required=True, help="clock port, toggled during the shift")
    parser.add_argument("--layout", help="DEF of the module, for the orientation of its blocks")
    parser.add_argument("--bench", required=True, help="bench to write")
    parser.add_argument("--files", required=True, help="file list to write for the simulator")
    parser.add_argument("--report", required=True, help="chain lengths to write, as JSON")
    parser.add_argument("--extra", type=int, default=64, help="bits compared beyond the longest chain")
    arguments = parser.parse_args()

    try:
        with open(arguments.models) as listing:
            models = [line.strip() for line in listing if line.strip()]
        print(f"scan chains: reading {len(arguments.netlist)} netlists and {len(models)} model files")
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        tracer = Chains(modules, *read_cell_models(models))
        print(f"scan chains: tracing {arguments.top}")
        result = tracer.trace(arguments.top)
        placed = orientations(arguments.layout)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan chains: cannot trace: {error}")
        print("scan chains: FAIL")
        return 1

    chains = result["chains"]
    for chain, info in enumerate(chains):
        polarity = "inverted" if info["inverted"] else "true"
        passes = ", ".join(f"{stop['instance']} ({placed.get(stop['instance'], 'orientation unknown')})"
                           for stop in info["stops"] if stop["pin"].startswith("scan_in"))
        through = f" through {passes}" if passes else ""
        print(f"scan chains: chain {chain}: {info['flops']} flops{through}, {polarity} at {info['end']}")
    faults = list(result["faults"])
    if len(chains) != arguments.chains:
        faults.append(f"{len(chains)} chains, not {arguments.chains}")
    for chain, info in enumerate(chains):
        if info["flops"] == 0:
            faults.append(f"chain {chain} holds no flop")
    with open(arguments.report, "w") as report:
        json.dump({"top": arguments.top, "orientation": placed, **result}, report, indent=1)
    if faults:
        for fault in faults:
            print(f"scan chains: {fault}")
        print("scan chains: FAIL")
        return 1

    write_bench(arguments.bench, modules[arguments.top], chains, arguments.clock, arguments.extra, placed)
    with open(arguments.files, "w") as listing:
        listing.write("\n".join(models + arguments.netlist + [arguments.bench]) + "\n")
    print(f"scan chains: {result['own_flops']} flops of {arguments.top} itself, "
          f"{sum(info['flops'] for info in chains)} on the chains; bench in {arguments.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
