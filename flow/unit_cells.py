#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
    return areas


def read_modules(path):
    modules = {}
    current = None
    instance = re.compile(r'^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*module\s+(\\?\S+?)\s*[(;#]', line)
            if found:
                current = found.group(1).lstrip('\\')
                modules[current] = []
                continue
            if line.strip().startswith('endmodule'):
                current = None
                continue
            if current is None:
                continue
            found = instance.match(line)
            if found and found.group(1) not in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
                modules[current].append((found.group(1).lstrip('\\'), found.group(2).lstrip('\\')))
    return modules


def count(modules, areas, module, totals, unit):
    for master, name in modules[module]:
        if master in modules:
            count(modules, areas, master, totals, unit)
        elif master in areas:
            totals[unit][0] += 1
            totals[unit][1] += areas[master]
            if 'sram' in master:
                totals[unit][2] += 1


def main():
    parser = argparse.ArgumentParser(description='Cells and cell area by unit, from a netlist that keeps its modules.')
    parser.add_argument('--top', default='pwb')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('netlist')
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f'{args.top} not found in {args.netlist}')

    units = defaultdict(lambda: [0, 0.0, 0])
    for master, name in modules[args.top]:
        unit = re.sub(r'\[\d+\]', '', name.split('.')[0])
        if master in modules:
            count(modules, areas, master, units, unit)
        elif master in areas:
            units['top'][0] += 1
            units['top'][1] += areas[master]

    print(f'{"unit":28} {"cells":>8} {"area um2":>12}')
    cells = area = 0
    for unit, (unit_cells, unit_area, macros) in sorted(units.items(), key=lambda item: -item[1][0]):
        note = f'  ({macros} SRAMs)' if macros else ''
        print(f'{unit:28} {unit_cells:8d} {unit_area:12.1f}{note}')
        cells += unit_cells
        area += unit_area
    print(f'{"total":28} {cells:8d} {area:12.1f}')


if __name__ == '__main__':
    main()
