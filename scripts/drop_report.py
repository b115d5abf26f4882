#!/usr/bin/env python3
"""Worst static drop points of a sign-off run, with the current drawn around them and their feed points."""

import argparse
import bisect
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_by_unit import unit_of_name  # noqa: E402

FILL = re.compile(r'^sg13g2_(fill|decap)')
SRAM = re.compile(r'^RM_IHPSG13_')

# a terminal this close to a via stack, on the same rail, reads the voltage at the stack's foot
BESIDE_STACK_UM = 2.5


def fail(message):
    sys.exit(f'drop_report: {message}')


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def read_power(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'unexpected header in {path}: {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                rows[fields[0]] = (fields[1], float(fields[5]))
            except (IndexError, ValueError):
                fail(f'{path}:{number}: cannot parse {line.rstrip()!r}')
    if not rows:
        fail(f'{path} has no instance')
    return rows


def read_check_script(path):
    """Feed points, supply and instance powers that the drop check was given."""
    with open_text(path) as handle:
        text = handle.read()
    watts = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    sources = re.search(r'^set ::so::sources \[list (.*)\]$', text, re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    if not (watts and sources and volts):
        fail(f'{path} does not give the check\'s watts, sources and volts')
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    if not words or len(words) % 2:
        fail(f'{path}: cannot parse the watts list')
    power = {re.sub(r'\\(.)', r'\1', words[i]): float(words[i + 1]) for i in range(0, len(words), 2)}
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes:
        fail(f'{path}: cannot parse the sources list')
    # boxes in database units of 1 nm
    feeds = [((int(x1) + int(x2)) / 2000, (int(y1) + int(y2)) / 2000) for _, x1, y1, x2, y2 in boxes]
    return power, feeds, float(volts.group(1))


def read_check_log(path):
    with open_text(path) as handle:
        text = handle.read()
    figures = {}
    for key, label in (('total_w', 'Total power'), ('worst_v', 'Worstcase IR drop'), ('average_v', 'Average IR drop')):
        found = re.search(r'^' + label + r'\s*:\s*(\S+)', text, re.M)
        if not found:
            fail(f'{path} has no line "{label}"')
        figures[key] = float(found.group(1))
    return figures


def read_voltages(path):
    points = []
    with open_text(path) as handle:
        header = handle.readline().strip().split(',')
        if header != ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']:
            fail(f'unexpected header in {path}: {header}')
        for number, fields in enumerate(csv.reader(handle), 2):
            try:
                points.append((fields[0].replace('\\', ''), fields[2], float(fields[3]), float(fields[4]),
                               float(fields[5])))
            except (IndexError, ValueError):
                fail(f'{path}:{number}: cannot parse {fields}')
    if not points:
        fail(f'{path} has no point')
    return points


def read_stack_currents(path):
    """Current into each via stack at its Metal1 to Metal2 cut, by the stack's position."""
    stacks = {}
    with open_text(path) as handle:
        header = handle.readline().strip().split(',')
        if len(header) != 7 or header[-1] != 'Current':
            fail(f'unexpected header in {path}: {header}')
        for number, fields in enumerate(csv.reader(handle), 2):
            if len(fields) != 7:
                fail(f'{path}:{number}: cannot parse {fields}')
            layers = (fields[0], fields[3])
            if layers not in (('Metal1', 'Metal2'), ('Metal2', 'Metal1')):
                continue
            upper = 4 if fields[3] == 'Metal2' else 1
            try:
                key = (round(float(fields[upper]), 3), round(float(fields[upper + 1]), 3))
                stacks[key] = stacks.get(key, 0.0) + abs(float(fields[6]))
            except ValueError:
                fail(f'{path}:{number}: cannot parse {fields}')
    if not stacks:
        fail(f'{path} has no Metal1 to Metal2 via')
    return stacks


def read_rails(path, net):
    """Metal1 rails of the net, the x of the via stacks on each, and the count of instances."""
    rails = set()
    stacks = collections.defaultdict(list)
    units = None
    components = None
    current = None
    with open_text(path) as handle:
        inside = False
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if components is None and line.startswith('COMPONENTS '):
                components = int(line.split()[1])
            if line.startswith('SPECIALNETS'):
                inside = True
                continue
            if line.startswith('END SPECIALNETS'):
                break
            if not inside:
                continue
            name = re.match(r'\s*- (\S+)', line)
            if name:
                current = name.group(1)
                continue
            if current != net:
                continue
            rail = re.search(r'Metal1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \)', line)
            if rail:
                rails.add(int(rail.group(2)))
                continue
            via = re.search(r'Metal1 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via1_', line)
            if via:
                stacks[int(via.group(2))].append(int(via.group(1)))
    if units is None or not rails or not stacks:
        fail(f'{path} has no Metal1 rails or via stacks of {net}')
    rails = sorted(y / units for y in rails)
    stacks = {round(y / units, 3): sorted(round(x / units, 3) for x in xs) for y, xs in stacks.items()}
    return rails, stacks, components


def merged(values, within=10.0):
    """Rows or columns of feed points, whose boxes vary by a few um where a strap is cut."""
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= within:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [sum(group) / len(group) for group in groups]


class Grid:
    def __init__(self, rails, stacks, feeds):
        self.rails = rails
        self.stacks = stacks
        self.tolerance = min(b - a for a, b in zip(rails, rails[1:])) / 4 if len(rails) > 1 else 1.0
        self.feed_x = merged(x for x, _ in feeds)
        self.feed_y = merged(y for _, y in feeds)
        self.columns = collections.defaultdict(list)
        for x, y in feeds:
            self.columns[x].append(y)
        for ys in self.columns.values():
            ys.sort()
        self.column_x = sorted(self.columns)

    def rail(self, y):
        index = bisect.bisect_left(self.rails, y)
        near = min(self.rails[max(index - 1, 0):index + 1], key=lambda rail: abs(rail - y))
        return round(near, 3) if abs(near - y) <= self.tolerance else None

    def span(self, rail, x):
        xs = self.stacks.get(rail, [])
        index = bisect.bisect_right(xs, x)
        left = xs[index - 1] if index > 0 else None
        right = xs[index] if index < len(xs) else None
        return rail, left, right

    def cell(self, x, y):
        i = bisect.bisect_right(self.feed_x, x)
        j = bisect.bisect_right(self.feed_y, y)
        return (self.feed_x[i - 1] if i > 0 else None, self.feed_x[i] if i < len(self.feed_x) else None,
                self.feed_y[j - 1] if j > 0 else None, self.feed_y[j] if j < len(self.feed_y) else None)

    def nearest_feed(self, x, y):
        i = bisect.bisect_left(self.column_x, x)
        best = math.inf
        for column in self.column_x[max(i - 2, 0):i + 2]:
            ys = self.columns[column]
            j = bisect.bisect_left(ys, y)
            for row in ys[max(j - 1, 0):j + 1]:
                best = min(best, math.hypot(column - x, row - y))
        return best


def edge(value):
    return 'edge' if value is None else f'{value:.1f}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', required=True, help='folder of a sign-off run with ir/ and power/')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF of the layout that the run judged')
    parser.add_argument('--net', action='append', choices=['VDD', 'VSS'], help='default: both')
    parser.add_argument('--worst', type=int, default=5, help='distinct rail spans to list')
    parser.add_argument('--at', action='append', default=[], metavar='X,Y',
                        help='also report the span at this point, um')
    parser.add_argument('--label', required=True, help='the run, as documents name it')
    args = parser.parse_args()

    places = []
    for text in args.at:
        try:
            x, y = (float(value) for value in text.split(','))
        except ValueError:
            fail(f'--at wants X,Y in um, not {text!r}')
        places.append((x, y))

    power = read_power(os.path.join(args.run, 'power', 'instances.tsv'))
    total = sum(watts for _, watts in power.values())
    print(f'Static drop, {args.label}')
    print(f'workload power {total * 1e3:.2f} mW over {len(power)} instances')

    for net in args.net or ['VDD', 'VSS']:
        stem = os.path.join(args.run, 'ir', net)
        check_power, feeds, volts = read_check_script(stem + '.tcl')
        log = read_check_log(stem + '.log')
        points = read_voltages(stem + '.voltage.csv')
        stack_current = read_stack_currents(stem + '.current.csv')
        rails, stacks, components = read_rails(args.def_file, net)
        if components != len(power):
            fail(f'{args.def_file} places {components} instances and the run\'s power table has {len(power)}; '
                 'is it the run\'s layout?')
        grid = Grid(rails, stacks, feeds)
        supply = volts if net == 'VDD' else 0.0

        # the check's current against the workload's
        differing = sum(1 for name, (_, watts) in power.items()
                        if abs(watts - check_power.get(name, 0.0)) > 1e-6 * watts)
        extra = sum(1 for name in check_power if name not in power)
        print()
        print(f'{net}: the check gave {sum(check_power.values()) * 1e3:.2f} mW to {len(check_power)} instances, '
              f'{differing} differing from the workload table and {extra} not in it; its log reads '
              f'{log["total_w"] * 1e3:.1f} mW')
        print(f'{net}: worst {log["worst_v"] * 1e3:.3f} mV, average {log["average_v"] * 1e3:.3f} mV (log); '
              f'{len(feeds)} feed points, {len(grid.feed_x)} straps by {len(grid.feed_y)} chip straps')

        # terminals by rail span
        span_current = collections.Counter()
        span_members = collections.defaultdict(list)
        cell_current = collections.Counter()
        worst_of_span = {}
        on_rail = collections.defaultdict(list)
        seen = set()
        farthest = (0.0, None)
        for name, layer, x, y, voltage in points:
            if name not in power:
                fail(f'{stem}.voltage.csv names {name}, which the power table lacks')
            cell, watts = power[name]
            drop = abs(voltage - supply)
            if layer == 'Metal1' and not SRAM.match(cell):
                rail = grid.rail(y)
                if rail is None:
                    fail(f'{name} at ({x}, {y}) lies on no {net} rail of {args.def_file}; is it the run\'s layout?')
                key = grid.span(rail, x)
                on_rail[rail].append((x, drop))
            else:
                key = ('macro', name, None)
            best = worst_of_span.get(key)
            if best is None or drop > best[0] or (drop == best[0] and FILL.match(power[best[1]][0])):
                worst_of_span[key] = (drop, name, x, y)
            distance = grid.nearest_feed(x, y)
            if distance > farthest[0]:
                farthest = (distance, (x, y, drop))
            if name in seen:
                continue
            seen.add(name)
            span_current[key] += watts / volts
            span_members[key].append((watts / volts, name, cell))
            cell_current[grid.cell(x, y)] += watts / volts
        for values in on_rail.values():
            values.sort()

        def beside(rail, x):
            values = on_rail.get(rail, [])
            index = bisect.bisect_left(values, (x,))
            near = [value for value in values[max(index - 3, 0):index + 3] if abs(value[0] - x) <= BESIDE_STACK_UM]
            return min(near, key=lambda value: abs(value[0] - x))[1] if near else None

        # drop at a stack's foot against the stack's current, over the whole grid
        pairs = []
        for rail, xs in stacks.items():
            for x in xs:
                amps = stack_current.get((x, rail))
                drop = beside(rail, x)
                if amps is not None and drop is not None:
                    pairs.append((amps, drop))
        if len(pairs) < 100:
            fail(f'only {len(pairs)} via stacks of {net} have a current and a terminal beside them')
        count = len(pairs)
        mean_amps = sum(amps for amps, _ in pairs) / count
        mean_drop = sum(drop for _, drop in pairs) / count
        slope = (sum((amps - mean_amps) * (drop - mean_drop) for amps, drop in pairs)
                 / sum((amps - mean_amps) ** 2 for amps, _ in pairs))
        currents = sorted((amps for amps, _ in pairs), reverse=True)
        print(f'{net}: {count} via stacks with a terminal beside them; {currents[count // 2] * 1e6:.1f} uA at the '
              f'median, {currents[0] * 1e6:.1f} uA at most; drop at a stack\'s foot = '
              f'{(mean_drop - slope * mean_amps) * 1e3:.3f} mV + {slope:.1f} ohm x its current (fit)')
        distance, (x, y, drop) = farthest
        print(f'{net}: the point farthest from a feed point, ({x:.1f}, {y:.1f}) at {distance:.0f} um, '
              f'drops {drop * 1e3:.3f} mV')

        def report(title, key, drop, x, y):
            print(f'  {title}')
            print(f'    {drop * 1e3:.3f} mV ({100 * drop / volts:.4f}% of {volts:g} V) at ({x:.2f}, {y:.2f})')
            members = sorted(span_members.get(key, []), reverse=True)
            amps = span_current.get(key, 0.0)
            if key[0] == 'macro':
                print(f'    macro terminal, {amps * 1e6:.1f} uA')
            else:
                rail, left, right = key
                print(f'    rail y {rail:.2f} between stacks at x {edge(left)} and {edge(right)}: '
                      f'{amps * 1e6:.1f} uA in {len(members)} cells')
                for member_amps, member, cell in members[:4]:
                    group = unit_of_name(member, cell) or 'logic'
                    print(f'      {member_amps * 1e6:6.2f} uA  {cell:<17} {group}  {member}')
                for end in (left, right):
                    if end is not None and (end, rail) in stack_current:
                        foot = beside(rail, end)
                        foot = 'no terminal beside it' if foot is None else f'{foot * 1e3:.3f} mV beside it'
                        print(f'    stack at x {end:.2f}: {stack_current[(end, rail)] * 1e6:.1f} uA, {foot}')
            box = grid.cell(x, y)
            print(f'    nearest feed point {grid.nearest_feed(x, y):.0f} um; feed cell x {edge(box[0])} to '
                  f'{edge(box[1])}, y {edge(box[2])} to {edge(box[3])} draws {cell_current[box] * 1e3:.3f} mA '
                  f'({100 * cell_current[box] * volts / total:.2f}%)')

        ranked = sorted(worst_of_span.items(), key=lambda item: -item[1][0])
        for index, (key, (drop, name, x, y)) in enumerate(ranked[:args.worst], 1):
            report(f'{index}. {name} ({power[name][0]})', key, drop, x, y)
        for x, y in places:
            key = grid.span(round(min(grid.rails, key=lambda rail: abs(rail - y)), 3), x)
            if key not in worst_of_span:
                fail(f'no {net} terminal on the rail span at ({x:g}, {y:g})')
            drop, name, worst_x, worst_y = worst_of_span[key]
            report(f'span at ({x:g}, {y:g}), worst at {name} ({power[name][0]})', key, drop, worst_x, worst_y)
    return 0


if __name__ == '__main__':
    sys.exit(main())
