#!/usr/bin/env python3
"""Where each clock gate of a routed layout stands against the registers that it clocks."""

import argparse
import collections
import math
import re
import sys

GATE_CELL = 'sg13g2_slgcp_1'
CLOCK_BUFFER = re.compile(r'^(clkbuf_|clkload|sram_clock_delay_)')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK'}


def read_def(path):
    units = None
    places = {}
    masters = {}
    loads = collections.defaultdict(list)
    pins = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = int(match.group(1))
            if re.match(r'(COMPONENTS|NETS|PINS) ', line):
                section = line.split()[0]
                continue
            if line.startswith('END '):
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(line.strip() for line in statement)
            statement = []
            if section == 'COMPONENTS':
                match = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match:
                    name = match.group(1).replace('\\', '')
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)), int(match.group(4)))
            elif section == 'PINS':
                match = re.match(r'\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match:
                    pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == 'NETS':
                connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+ ROUTED')[0])
                drivers = [inst.replace('\\', '') for inst, pin in connections if pin in OUTPUT_PINS]
                sinks = [(inst.replace('\\', ''), pin) for inst, pin in connections
                         if pin not in OUTPUT_PINS and inst != 'PIN']
                for driver in drivers:
                    loads[driver].extend(sinks)
    if units is None or not places or not loads:
        sys.exit(f'gate_placement: {path} has no units, components or nets')
    return units, places, masters, loads, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--rst', required=True)
    arguments = parser.parse_args()
    units, places, masters, loads, pins = read_def(arguments.def_file)
    if 'clk' not in pins:
        sys.exit('gate_placement: no clk pin in the DEF')
    root = pins['clk']

    gates = sorted(name for name, master in masters.items() if master == GATE_CELL)
    if not gates:
        sys.exit('gate_placement: no clock gate in the DEF')
    rows = []
    for gate in gates:
        # registers and gates behind this gate, through its own tree buffers
        sinks = []
        pending = [gate]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, ()):
                if CLOCK_BUFFER.match(inst):
                    pending.append(inst)
                elif pin in ('CLK', 'A_CLK', 'B_CLK'):
                    sinks.append(inst)
        if not sinks:
            sys.exit(f'gate_placement: {gate} clocks nothing')
        xs = [places[sink][0] for sink in sinks]
        ys = [places[sink][1] for sink in sinks]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        spread = math.sqrt(sum((x - centre[0]) ** 2 + (y - centre[1]) ** 2 for x, y in zip(xs, ys)) / len(xs))
        place = places[gate]
        to_centre = math.hypot(place[0] - centre[0], place[1] - centre[1])
        to_root = math.hypot(place[0] - root[0], place[1] - root[1])
        rows.append((gate, len(sinks), to_centre / units, spread / units, to_root / units))

    def family(name):
        return re.sub(r'^g_lane\[\d+\]\.', 'g_lane[*].', re.sub(r'\.u_gate$', '', name))

    groups = collections.defaultdict(list)
    for row in rows:
        groups[family(row[0])].append(row)
    width = max(len(name) for name in groups)
    rule = '=' * width + '  =====  ======  ==========  =========  ==========='
    lines = [rule, f'{"gate":<{width}}  {"gates":>5}  {"sinks":>6}  {"to centre":>10}  {"spread":>9}  {"to clk pin":>11}', rule]
    for name in sorted(groups, key=lambda key: -max(row[1] for row in groups[key])):
        members = groups[name]
        count = len(members)
        sinks = sum(row[1] for row in members) / count
        to_centre = sum(row[2] for row in members) / count
        spread = sum(row[3] for row in members) / count
        to_root = sum(row[4] for row in members) / count
        lines.append(f'{name:<{width}}  {count:>5}  {sinks:>6.0f}  {to_centre:>7.0f} um  {spread:>6.0f} um  {to_root:>8.0f} um')
    lines.append(rule)
    lines.append('')
    lines.append('Sinks, distances and spreads are means over the gates of a row. "to centre" is the distance from the')
    lines.append('gate to the centroid of the registers that it clocks, "spread" their RMS distance from that centroid.')
    text = '\n'.join(lines) + '\n'
    with open(arguments.rst, 'w') as handle:
        handle.write(text)
    print(text)


if __name__ == '__main__':
    main()
