#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)
DEF_ESCAPED = re.compile(r"([\[\]/\\])")


class ScanError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as text:
            return text.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ScanError(f"cannot read {path}: {error}")


def def_name(name):
    return DEF_ESCAPED.sub(r"\\\1", name)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


class Instance:
    __slots__ = ("cell", "pins", "line")

    def __init__(self, cell, pins, line):
        self.cell = cell
        self.pins = pins
        self.line = line


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.port_names = set()
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, direction=None):
        return [bit for bit in self.port_order if direction is None or self.directions[bit] == direction]


class VerilogReader:
    """Structural Verilog of one module, instances connected by name only."""

    def __init__(self, path):
        self.path = path
        text = read_text(path)
        self.starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
        self.tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup == "escaped":
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, match.start()))
        if position != len(text):
            raise ScanError(f"{path}:{self.line_of(position)}: text not understood: "
                            f"{text[position:position + 40].splitlines()[0]!r}")
        self.index = 0

    def line_of(self, offset):
        return bisect.bisect_right(self.starts, offset)

    def where(self):
        if self.index < len(self.tokens):
            return f"{self.path}:{self.line_of(self.tokens[self.index][2])}"
        return f"{self.path}: at the end"

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, kind=None, value=None):
        if self.index >= len(self.tokens):
            raise ScanError(f"{self.path}: the file ends inside a statement")
        token_kind, token, _offset = self.tokens[self.index]
        if (value is not None and token != value) or (kind is not None and token_kind not in kind):
            wanted = value if value is not None else " or ".join(kind)
            raise ScanError(f"{self.where()}: expected {wanted}, found {token!r}")
        self.index += 1
        return token

    def identifier(self):
        return self.take(("name", "escaped"))

    def integer(self):
        return int(self.take(("number",)))

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take(value="[")
        first = self.integer()
        self.take(value=":")
        second = self.integer()
        self.take(value="]")
        return first, second

    def bits(self, netlist, name, selection):
        if selection is None:
            span = netlist.ranges.get(name)
            if span is None:
                return [name]
            selection = span
        first, second = selection
        step = -1 if first >= second else 1
        return [f"{name}[{index}]" for index in range(first, second + step, step)]

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take(value="{")
            result = self.expression(netlist)
            while self.peek() == ",":
                self.take(value=",")
                result += self.expression(netlist)
            self.take(value="}")
            return result
        if self.index < len(self.tokens) and self.tokens[self.index][0] == "constant":
            width, digits = self.take(("constant",)).split("'")
            return [f"'{digits}"] * (int(width) if width else 1)
        name = self.identifier()
        if self.peek() != "[":
            return self.bits(netlist, name, None)
        self.take(value="[")
        first = self.integer()
        second = first
        if self.peek() == ":":
            self.take(value=":")
            second = self.integer()
        self.take(value="]")
        return self.bits(netlist, name, (first, second))

    def declaration(self, netlist, keyword):
        span = self.optional_range()
        while True:
            name = self.identifier()
            if keyword != "wire":
                if name in netlist.port_names:
                    raise ScanError(f"{self.where()}: port {name} declared twice")
                netlist.port_names.add(name)
                for bit in self.bits(netlist, name, span):
                    netlist.directions[bit] = keyword
                    netlist.port_order.append(bit)
            if span is not None:
                netlist.ranges[name] = span
            if self.peek() != ",":
                break
            self.take(value=",")
        self.take(value=";")

    def instance(self, netlist, cell):
        line = self.line_of(self.tokens[self.index][2])
        name = self.identifier()
        if name in netlist.instances:
            raise ScanError(f"{self.where()}: instance {name} appears twice")
        self.take(value="(")
        pins = {}
        while self.peek() != ")":
            self.take(value=".")
            pin = self.identifier()
            self.take(value="(")
            pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
            self.take(value=")")
            if self.peek() != ",":
                break
            self.take(value=",")
        self.take(value=")")
        self.take(value=";")
        netlist.instances[name] = Instance(cell, pins, line)

    def read(self):
        self.take(value="module")
        netlist = Netlist(self.path, self.identifier())
        self.take(value="(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() != ",":
                break
            self.take(value=",")
        self.take(value=")")
        self.take(value=";")
        while True:
            token = self.peek()
            if token is None:
                raise ScanError(f"{self.path}: no endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(netlist, token)
            elif token == "assign":
                self.take()
                line = self.line_of(self.tokens[self.index][2])
                target = self.expression(netlist)
                self.take(value="=")
                source = self.expression(netlist)
                self.take(value=";")
                if len(target) != len(source):
                    raise ScanError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
                netlist.assigns += [(line, left, right) for left, right in zip(target, source)]
            else:
                self.instance(netlist, self.identifier())
        if self.index != len(self.tokens):
            raise ScanError(f"{self.where()}: text after endmodule")
        return netlist


def read_netlist(path):
    return VerilogReader(path).read()


def read_chains(path):
    """Chain record of scan_stitch.tcl: {chain: [flop, ...]} in order from scan_in."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["#", "chain", "flops", "inversions"]:
        raise ScanError(f"{path}:1: the header '# chain flops inversions' is missing")
    summary = {}
    chains = {}
    body = False
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not body and words == ["chain", "order", "instance"]:
            body = True
        elif not body and len(words) == 4 and words[0] == "#" and all(word.isdigit() for word in words[1:]):
            chain, length, _inversions = map(int, words[1:])
            if chain in summary:
                raise ScanError(f"{path}:{number}: chain {chain} summarized twice")
            summary[chain] = length
        elif body and len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            chain, index = int(words[0]), int(words[1])
            flops = chains.setdefault(chain, [])
            if index != len(flops):
                raise ScanError(f"{path}:{number}: chain {chain} index {index} where {len(flops)} was due")
            flops.append(words[2])
        else:
            raise ScanError(f"{path}:{number}: line not understood: {line.strip()}")
    if not body:
        raise ScanError(f"{path}: no line 'chain order instance'")
    if not summary:
        raise ScanError(f"{path}: no chain summary")
    if sorted(summary) != list(range(len(summary))):
        raise ScanError(f"{path}: the summary numbers chains {sorted(summary)}, not 0 to {len(summary) - 1}")
    if set(chains) - set(summary):
        raise ScanError(f"{path}: chains {sorted(set(chains) - set(summary))} are not in the summary")
    for chain, length in summary.items():
        found = len(chains.get(chain, []))
        if found != length:
            raise ScanError(f"{path}: chain {chain} lists {found} flops, its summary {length}")
    seen = {}
    for chain, flops in sorted(chains.items()):
        for index, flop in enumerate(flops):
            if flop in seen:
                raise ScanError(f"{path}: {flop} is at chain {chain} index {index} and at {seen[flop]}")
            seen[flop] = f"chain {chain} index {index}"
    return {chain: chains.get(chain, []) for chain in sorted(summary)}


def def_tokens(text):
    tokens = []
    for line in text.splitlines():
        line = re.sub(r"(^|\s)#.*", "", line)
        tokens += line.split()
    return tokens


def read_scan_def(path):
    """SCANCHAINS of a DEF file: [{name, start, stop, cells: [(flop, in, out)]}] with plain names."""
    tokens = def_tokens(read_text(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ScanError(f"{path}: the file ends early{f', {expected} expected' if expected else ''}")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ScanError(f"{path}: expected {expected!r}, found {token!r} (word {position + 1})")
        position += 1
        return token

    def pin_pair():
        take("(")
        direction = take()
        pin = take()
        take(")")
        return direction, pin

    header = {}
    chains = None
    while position < len(tokens):
        keyword = take()
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
            header[keyword] = take().strip('"')
            take(";")
        elif keyword == "SCANCHAINS" and chains is None:
            count = take()
            if not count.isdigit():
                raise ScanError(f"{path}: SCANCHAINS {count} is not a count")
            count = int(count)
            take(";")
            chains = []
            while tokens[position:position + 1] == ["-"]:
                take("-")
                chain = {"name": plain_name(take()), "start": None, "stop": None, "cells": []}
                while True:
                    word = take()
                    if word == ";":
                        break
                    if word != "+":
                        raise ScanError(f"{path}: chain {chain['name']}: expected + or ;, found {word!r}")
                    section = take()
                    if section in ("START", "STOP"):
                        owner = take()
                        if owner != "PIN":
                            raise ScanError(f"{path}: chain {chain['name']}: {section} on {owner} {take()}, "
                                            "where a port (PIN) is expected")
                        chain[section.lower()] = plain_name(take())
                    elif section == "ORDERED":
                        while tokens[position:position + 1] not in (["+"], [";"], []):
                            flop = plain_name(take())
                            pins = {}
                            while tokens[position:position + 1] == ["("]:
                                direction, pin = pin_pair()
                                if direction not in ("IN", "OUT") or direction in pins:
                                    raise ScanError(f"{path}: {flop}: pin entry ( {direction} {pin} ) not understood")
                                pins[direction] = pin
                            if set(pins) != {"IN", "OUT"}:
                                raise ScanError(f"{path}: {flop} in {chain['name']} needs ( IN pin ) ( OUT pin )")
                            chain["cells"].append((flop, pins["IN"], pins["OUT"]))
                    else:
                        raise ScanError(f"{path}: chain {chain['name']}: section {section} not understood")
                for part in ("start", "stop"):
                    if chain[part] is None:
                        raise ScanError(f"{path}: chain {chain['name']} has no {part.upper()} PIN")
                chains.append(chain)
            take("END")
            take("SCANCHAINS")
            if len(chains) != count:
                raise ScanError(f"{path}: SCANCHAINS {count} announced, {len(chains)} given")
        elif keyword == "END":
            take("DESIGN")
            if position != len(tokens):
                raise ScanError(f"{path}: text after END DESIGN")
            break
        else:
            raise ScanError(f"{path}: {keyword!r} not understood (word {position})")
    else:
        raise ScanError(f"{path}: no END DESIGN")
    if chains is None:
        raise ScanError(f"{path}: no SCANCHAINS section")
    names = [chain["name"] for chain in chains]
    if len(set(names)) != len(names):
        raise ScanError(f"{path}: a chain name appears twice")
    return {"header": header, "chains": chains}


def write_scan_def(design, chains, path, source):
    lines = [f"# generated by scripts/scan_def.py from {source}",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    for chain, flops in chains.items():
        lines += [f"- chain{chain}", f"  + START PIN scan_in[{chain}]", "  + ORDERED"]
        lines += [f"    {def_name(flop)} ( IN SI ) ( OUT QN )" for flop in flops]
        lines += [f"  + STOP PIN scan_out[{chain}] ;"]
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    with open(path + ".new", "w") as text:
        text.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="write the scan chains of a final netlist as a DEF scan view")
    parser.add_argument("--netlist", required=True, help="final netlist (6_final.v)")
    parser.add_argument("--chains", required=True, help="chain record of the stitch (scan_chains.txt)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        chains = read_chains(args.chains)
    except ScanError as error:
        sys.exit(f"scan_def: {error}")

    problems = []
    for chain in chains:
        for port, direction in ((f"scan_in[{chain}]", "input"), (f"scan_out[{chain}]", "output")):
            if netlist.directions.get(port) != direction:
                problems.append(f"the netlist has no {direction} port {port}")
    for chain, flops in chains.items():
        for index, flop in enumerate(flops):
            instance = netlist.instances.get(flop)
            if instance is None:
                problems.append(f"chain {chain} index {index}: {flop} is not in the netlist")
                continue
            if not SCAN_FLOP.match(instance.cell):
                problems.append(f"chain {chain} index {index}: {flop} is a {instance.cell}, not a scan flop")
            for pin in ("SI", "QN"):
                if len(instance.pins.get(pin, [])) != 1:
                    problems.append(f"chain {chain} index {index}: {flop} has no connected {pin} pin")
    if problems:
        sys.exit(f"scan_def: {len(problems)} problems\n  " + "\n  ".join(problems[:20]))

    source = f"{os.path.relpath(args.netlist)} and {os.path.relpath(args.chains)}"
    write_scan_def(netlist.module, chains, args.output, source)
    lengths = ", ".join(str(len(flops)) for flops in chains.values())
    print(f"scan_def: {len(chains)} chains of {lengths} flops written to {args.output}")


if __name__ == "__main__":
    main()
