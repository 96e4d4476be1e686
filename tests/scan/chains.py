#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

CHAINS = 8


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group()


def parse_range(tokens, position):
    # Read [msb:lsb] and return it with the next position
    if tokens[position][1] != "[":
        return None, position
    msb = int(tokens[position + 1][1])
    lsb = int(tokens[position + 3][1])
    return (msb, lsb), position + 5


def bits_of(module, tokens, position):
    # Expand one expression into a list of bit names, most significant first
    kind, text = tokens[position]
    if text == "{":
        bits = []
        position += 1
        while tokens[position][1] != "}":
            part, position = bits_of(module, tokens, position)
            bits.extend(part)
            if tokens[position][1] == ",":
                position += 1
        return bits, position + 1
    if kind == "number":
        width, _, value = text.partition("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        count = int(width) if width else 32
        if base == "b":
            padded = digits.rjust(count, "0")[-count:]
            return [f"const:{bit}" for bit in padded], position + 1
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        return [f"const:{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)], position + 1
    name = text
    position += 1
    if position < len(tokens) and tokens[position][1] == "[":
        first = int(tokens[position + 1][1])
        if tokens[position + 2][1] == ":":
            last = int(tokens[position + 3][1])
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    width = module.widths.get(name)
    if width is None:
        return [name], position
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position


def parse_netlist(text):
    tokens = list(tokenize(text))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position][1] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1][1])
        modules[module.name] = module
        position += 2
        while tokens[position][1] != ";":
            position += 1
        position += 1

        # Read the body one statement at a time
        while tokens[position][1] != "endmodule":
            keyword = tokens[position][1]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                position += 1
                while tokens[position][1] in ("wire", "reg", "logic", "signed"):
                    position += 1
                width, position = parse_range(tokens, position)
                while tokens[position][1] != ";":
                    if tokens[position][1] != ",":
                        name = tokens[position][1]
                        if width:
                            module.widths[name] = width
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                            module.ports.append(name)
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = bits_of(module, tokens, position + 1)
                right, position = bits_of(module, tokens, position + 1)
                module.aliases.extend(zip(left, right))
                position += 1
            else:
                master = keyword
                position += 1
                if tokens[position][1] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position][1], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position][1]
                position += 2
                pins = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1][1]
                    position += 3
                    if tokens[position][1] == ")":
                        pins[pin] = []
                        position += 1
                        continue
                    pins[pin], position = bits_of(module, tokens, position)
                    position += 1
                position += 2
                module.instances.append((master, name, pins))
        position += 1
    return modules


class Level:
    """Connectivity of one module, with assigned nets merged"""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.pins = {}
        for master, name, pins in module.instances:
            self.pins[name] = pins
            for pin, bits in pins.items():
                direction = self.pin_direction(master, pin)
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    offset = len(bits) - 1 - index
                    if direction == "output":
                        self.drivers[net] = (master, name, pin, offset)
                    else:
                        self.loads[net].append((master, name, pin, offset))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin, "input")
        if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"):
            return "output"
        return "input"

    def pin_net(self, name, pin, offset):
        bits = self.pins.get(name, {}).get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - offset])


def chain_kind(master):
    if re.match(r"SDF[HL]x", master):
        return "flop"
    if re.match(r"DLLx|DHLx", master):
        return "latch"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return None


def next_link(level, net, chain, output_port):
    # Follow buffers and inverters from net to the single chain terminal
    terminals = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inversions = frontier.pop()
        if current == level.find(f"{output_port}[{chain}]"):
            terminals.append(("port", None, None, inversions))
        for master, name, pin, offset in level.loads[current]:
            kind = chain_kind(master)
            if kind == "flop" and pin == "SI":
                terminals.append(("flop", master, name, inversions))
            elif kind == "latch" and pin == "D":
                terminals.append(("latch", master, name, inversions))
            elif master in level.modules and pin == "scan_in" and offset == chain:
                terminals.append(("block", master, name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                out = level.pin_net(name, "Y", 0)
                if out is not None and out not in seen:
                    seen.add(out)
                    frontier.append((out, inversions + (kind == "inverter")))
    return terminals


def trace(level, chain, levels, start_net, output_port="scan_out"):
    """Return (flops, inversions, latches) of chain from start_net to the port"""
    flops = inversions = latches = 0
    net = start_net
    visited = set()
    for _ in range(1000000):
        terminals = next_link(level, net, chain, output_port)
        if not terminals:
            raise ValueError(f"{level.module.name} chain {chain}: broken after {flops} flops, "
                             f"net {net} reaches no scan input")
        if len(terminals) > 1:
            names = ", ".join(str(terminal[2]) for terminal in terminals[:4])
            raise ValueError(f"{level.module.name} chain {chain}: forks after {flops} flops into {names}")
        kind, master, name, hops = terminals[0]
        inversions += hops
        if kind == "port":
            return flops, inversions, latches
        if name in visited:
            raise ValueError(f"{level.module.name} chain {chain}: loops at {name}")
        visited.add(name)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = level.pin_net(name, "QN", 0)
        elif kind == "latch":
            latches += 1
            net = level.pin_net(name, "Q", 0)
        else:
            inner = levels[master]
            inner_flops, inner_inversions, inner_latches = trace(
                inner, chain, levels, inner.find(f"scan_in[{chain}]"))
            flops += inner_flops
            inversions += inner_inversions
            latches += inner_latches
            net = level.pin_net(name, "scan_out", chain)
        if net is None:
            raise ValueError(f"{level.module.name} chain {chain}: {name} has no output net")
    raise ValueError(f"{level.module.name} chain {chain}: too long")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--plusargs", help="write the chain figures as plusargs")
    options = parser.parse_args()

    # Read every netlist, the top's and its partitions'
    modules = {}
    for path in options.netlists:
        try:
            with open(path) as netlist:
                modules.update(parse_netlist(netlist.read()))
        except (OSError, IndexError, ValueError) as error:
            write_plusargs(options.plusargs, [])
            sys.exit(f"chains: cannot read {path}: {error!r}")
    if options.top not in modules:
        write_plusargs(options.plusargs, [])
        sys.exit(f"chains: no module {options.top} in {' '.join(options.netlists)}")
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top = levels[options.top]

    # Trace each chain from its scan input
    plusargs = []
    failures = 0
    for chain in range(CHAINS):
        try:
            flops, inversions, latches = trace(top, chain, levels, top.find(f"scan_in[{chain}]"))
        except ValueError as error:
            print(f"chains: {error}")
            failures += 1
            continue
        parity = inversions % 2
        print(f"chains: chain {chain}: {flops} flops, {latches} lockup latches, "
              f"{'inverting' if parity else 'non-inverting'}")
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={parity}"]

    write_plusargs(options.plusargs, plusargs)
    sys.exit(1 if failures else 0)


def write_plusargs(path, plusargs):
    if path:
        with open(path, "w") as output:
            output.write("".join(f"{plusarg}\n" for plusarg in plusargs))


if __name__ == "__main__":
    main()
