#!/usr/bin/env python3
# ECO patch netlist as Tcl lists

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Z]\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Read ports and cells
    text = open(args.netlist).read()
    if re.search(r'^\s*assign\b', text, re.M):
        sys.exit('eco_patch: the patch netlist has assign statements, which the ECO stage does not take')
    ports = []
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append((f'{name}[{bit}]', direction))
        else:
            ports.append((name, direction))
    cells = []
    for master, name, pins in INSTANCE.findall(text):
        cells.append((unescape(name), master, [(pin, unescape(net)) for pin, net in CONNECTION.findall(pins)]))
    if not cells:
        sys.exit(f'eco_patch: no cells in {args.netlist}')

    # Write them
    with open(args.out, 'w') as out:
        out.write(f'# Written by flow/eco_patch.py from {args.netlist}\n')
        out.write('set patch_ports {\n')
        for name, direction in ports:
            out.write(f'  {{{{{name}}} {direction}}}\n')
        out.write('}\n')
        out.write('set patch_cells {\n')
        for name, master, pins in cells:
            connections = ' '.join(f'{pin} {{{net}}}' for pin, net in pins)
            out.write(f'  {{{{{name}}} {master} {{{connections}}}}}\n')
        out.write('}\n')
    print(f'eco_patch: {len(ports)} port bits and {len(cells)} cells written to {args.out}')


if __name__ == '__main__':
    main()
