#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
OUTPUTS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK'}
KEYWORDS = {'module', 'input', 'output', 'wire', 'assign', 'endmodule', 'inout', 'reg'}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: net.lstrip('\\') for pin, net in CONNECTION.findall(body)}
        if not pins:
            raise SystemExit(f'eco_cones: {path}: cell {name} has no connection that can be read')
        cells[name.lstrip('\\')] = (cell, pins)
    if not cells:
        raise SystemExit(f'eco_cones: {path}: no cell found')
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, drivers


def is_register(cell):
    return cell.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL')) or 'fakeram' in cell


# cells of the D cone of a register, and the registers and ports at its edge
def cone(cells, drivers, register):
    seen = set()
    sources = set()
    stack = [cells[register][1]['D']]
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None:
            sources.add(net)
            continue
        cell, pins = cells[name]
        if is_register(cell):
            sources.add(name)
            continue
        if name in seen:
            continue
        seen.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    return seen, sources


def registers(cells):
    return {name for name, (cell, pins) in cells.items() if is_register(cell) and 'D' in pins}


def main():
    parser = argparse.ArgumentParser(description="registers and D cones of two synthesized netlists")
    parser.add_argument('--base', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--cones', nargs='+', required=True, help='registers whose D cones are compared')
    parser.add_argument('--watch', nargs='*', default=[], help='register names to list in both netlists')
    args = parser.parse_args()

    base = read_netlist(args.base)
    changed = read_netlist(args.changed)
    base_registers = registers(base[0])
    changed_registers = registers(changed[0])
    print(f'registers: {len(base_registers)} in {args.base}, {len(changed_registers)} in {args.changed}')
    for title, names in (('only in the base', base_registers - changed_registers),
                         ('only in the changed netlist', changed_registers - base_registers)):
        print(f'{title}: {", ".join(sorted(names)) or "none"}')
    for pattern in args.watch:
        for title, names in (('base', base_registers), ('changed', changed_registers)):
            found = sorted(fnmatch.filter(names, pattern))
            print(f'{pattern} in the {title}: {len(found)} ({", ".join(found)})')

    print()
    print('D cones')
    for register in args.cones:
        for title, (cells, drivers) in (('base', base), ('changed', changed)):
            if register not in cells:
                print(f'{register}: not in the {title} netlist')
                sys.exit(1)
            members, sources = cone(cells, drivers, register)
            kinds = collections.Counter(cells[name][0].split('_ASAP7')[0] for name in members)
            feeding = sorted(re.sub(r'\$_\w+$', '', name) for name in sources)
            print(f'{register} in the {title}: {len(members)} cells '
                  f'({", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))})')
            print(f'  fed by {len(feeding)}: {", ".join(feeding)}')


if __name__ == '__main__':
    main()
