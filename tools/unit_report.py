#!/usr/bin/env python3
"""Cells, buffers, flip-flops and area of each unit instance in the flat netlist of pic."""

import argparse
import csv
import re
import sys
from collections import defaultdict

UNIT_ORDER = ['pic_sample_writer', 'pic_code_gen', 'pic_lane', 'pic_symbol_unit', 'pic_regen', 'pic_sequencer']
BUFFER_PREFIX = 'sg13g2_buf_'
SHARED = ('between units', '')
TOP = ('top', 'pic')
MACROS = ('SRAMs', '')

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)')
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")


def read_liberty(paths):
    """Area, kind and output pins of every cell."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r'\barea\s*:\s*([\d.eE+-]+)', body)
            gate = 'clock_gating_integrated_cell' in body
            flop = not gate and re.search(r'^\s*(ff|latch)\s*\(', body, re.M) is not None
            outputs = set()
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{(.*?)\bdirection\s*:\s*"?(\w+)',
                                   body, re.S):
                if pin.group(3) == 'output':
                    outputs.add(pin.group(1))
            cells[match.group(1)] = {'area': float(area.group(1)) if area else 0.0, 'flop': flop,
                                     'anchor': flop or gate or match.group(1).startswith('RM_'), 'outputs': outputs}
    return cells


def read_units(hierarchy):
    """Instance and module of each unit, from the elaborated design with its hierarchy."""
    with open(hierarchy) as handle:
        text = handle.read()
    top = text[text.index('\nmodule pic('):]
    units = []
    for match in re.finditer(r'^\s*(' + '|'.join(UNIT_ORDER) + r')\S*\s+(\\\S+|\w+)\s*\(', top, re.M):
        units.append((match.group(2).lstrip('\\'), match.group(1)))
    return units


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r'module\s+\w+\s*\(', text)
    outputs = set()
    for declaration in re.finditer(r'^\s*output\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;', text, re.M):
        high, low, name = declaration.groups()
        if high is None:
            outputs.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                outputs.add(f'{name}[{bit}]')
    instances = []
    for match in INSTANCE.finditer(text, header.end()):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        if master not in cells:
            continue
        pins = {}
        for connection in CONNECTION.finditer(body):
            nets = [net.replace(' ', '') for net in NET.findall(connection.group(2)) if "'" not in net]
            pins[connection.group(1)] = [net.lstrip('\\') for net in nets]
        instances.append((master, name.lstrip('\\'), pins))
    return instances, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--hierarchy', required=True, help='the elaborated RTL with its modules kept')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--csv', required=True)
    parser.add_argument('--rst', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    units = sorted(read_units(arguments.hierarchy), key=lambda unit: -len(unit[0]))
    instances, output_ports = read_netlist(arguments.netlist, cells)
    with open(arguments.netlist) as handle:
        masters = set(re.findall(r'^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(', handle.read(), re.M))
    unknown = sorted(masters - set(cells) - {'module'})
    if unknown:
        sys.exit('unit_report: cells not in the libraries: ' + ', '.join(unknown))

    def owner(name):
        for instance, module in units:
            if name.startswith(instance + '.'):
                return (instance, module)
        return TOP

    # Registers, clock gates and SRAMs carry their instance's name. A gate belongs to the
    # unit whose registers, SRAMs or outputs it feeds, and to none where it feeds several.
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        outputs = cells[master]['outputs']
        for pin, nets in pins.items():
            if pin not in outputs:
                for net in nets:
                    loads[net].append(index)
    owners = [None] * len(instances)
    for index, (master, name, pins) in enumerate(instances):
        if cells[master]['anchor']:
            owners[index] = frozenset([owner(name)])

    def reach(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            index, done = stack.pop()
            if owners[index] is not None:
                continue
            master, name, pins = instances[index]
            outs = [net for pin, nets in pins.items() if pin in cells[master]['outputs'] for net in nets]
            if done:
                found = set()
                for net in outs:
                    if net in output_ports:
                        found.add(TOP)
                    for load in loads[net]:
                        found |= owners[load] or set()
                owners[index] = frozenset(found)
                continue
            if index in visiting:
                continue
            visiting.add(index)
            stack.append((index, True))
            for net in outs:
                for load in loads[net]:
                    if owners[load] is None and load not in visiting:
                        stack.append((load, False))

    for index in range(len(instances)):
        if owners[index] is None:
            reach(index)

    totals = defaultdict(lambda: [0, 0, 0, 0.0])
    for index, (master, name, pins) in enumerate(instances):
        if master.startswith('RM_'):
            key = MACROS
        elif len(owners[index]) == 1:
            key = next(iter(owners[index]))
        elif not owners[index]:
            key = TOP
        else:
            key = SHARED
        entry = totals[key]
        entry[0] += 1
        entry[1] += 1 if master.startswith(BUFFER_PREFIX) else 0
        entry[2] += 1 if cells[master]['flop'] else 0
        entry[3] += cells[master]['area']

    order = {module: index for index, module in enumerate(UNIT_ORDER)}
    tail = {TOP: 1, SHARED: 2, MACROS: 3}
    rows = sorted(totals.items(), key=lambda item: (tail.get(item[0], 0), order.get(item[0][1], 0),
                                                     natural(item[0][0])))
    logic = [sum(entry[i] for key, entry in totals.items() if key != MACROS) for i in range(4)]
    everything = [sum(entry[i] for entry in totals.values()) for i in range(4)]

    with open(arguments.csv, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['instance', 'module', 'cells', 'buffers', 'flops', 'area_um2'])
        for (instance, module), (count, buffers, flops, area) in rows:
            writer.writerow([instance, module, count, buffers, flops, f'{area:.1f}'])
        writer.writerow(['logic', '', *logic[:3], f'{logic[3]:.1f}'])
        writer.writerow(['all', '', *everything[:3], f'{everything[3]:.1f}'])

    table = [('Instance', 'Module', 'Cells', 'Buffers', 'Flip-flops', 'Area (um2)')]
    for (instance, module), (count, buffers, flops, area) in rows:
        table.append((instance, module, str(count), str(buffers), str(flops), f'{area:,.0f}'))
    table.append(('standard cells', '', str(logic[0]), str(logic[1]), str(logic[2]), f'{logic[3]:,.0f}'))
    table.append(('with SRAMs', '', str(everything[0]), str(everything[1]), str(everything[2]),
                  f'{everything[3]:,.0f}'))
    widths = [max(len(row[column]) for row in table) for column in range(6)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(arguments.rst, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


if __name__ == '__main__':
    main()
