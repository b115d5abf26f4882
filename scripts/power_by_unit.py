#!/usr/bin/env python3
"""Workload power of a routed layout by unit and by register group, from the sign-off's instance table."""

import argparse
import collections
import re
import sys

UNITS = [
    ('sample writer', r'u_sample_writer\.'),
    ('code generators', r'u_code_gen\.'),
    ('lanes', r'g_lane\[\d+\]\.u_lane\.'),
    ('symbol unit', r'u_symbol_unit\.'),
    ('regeneration', r'u_regen\.'),
    ('sequencer', r'u_sequencer\.'),
    ('reset synchronizers', r'u_(core|front_end|hold)_reset\.'),
]
CLOCK_GATE = re.compile(r'(^|\.)u_\w*gate\.u_gate$')
CLOCK_TREE = re.compile(r'^(clkbuf_|clkload|sram_clock_delay_)')
CONTROL_TREE = re.compile(r'^(scan_en|test_mode|core_reset|front_end_reset|fe_reset|hold_reset)\w*_tree_')
SRAM = re.compile(r'^RM_IHPSG13_')
FILL = re.compile(r'^sg13g2_(fill|decap|antennanp)')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}

# register groups of the symbol unit's stores and of the units named in the job
GROUPS = [
    ('clock gates', r'(.*\.)?u_\w+_gate\.u_gate$'),
    ('symbol unit, estimate store', r'u_symbol_unit\.(est_value|est_present)\['),
    ('symbol unit, stage-1 carry store', r'u_symbol_unit\.(carry1|carry1_valid)\['),
    ('symbol unit, stage-2 carry store', r'u_symbol_unit\.(carry2|carry2_valid)\['),
    ('symbol unit, scan flags', r'u_symbol_unit\.(scan_pending|scan_present)\['),
    ('symbol unit, other registers', r'u_symbol_unit\.'),
    ('lanes, contexts', r'g_lane\[\d+\]\.u_lane\.context_'),
    ('lanes, term queue', r'g_lane\[\d+\]\.u_lane\.(queue|queue_\w+)\b'),
    ('lanes, segments', r'g_lane\[\d+\]\.u_lane\.(seg_|spare_)'),
    ('lanes, other registers', r'g_lane\[\d+\]\.u_lane\.'),
    ('code generators, history', r'u_code_gen\.g_chain\['),
    ('code generators, other registers', r'u_code_gen\.'),
    ('sequencer, user and finger registers', r'u_sequencer\.(user_|finger_)'),
    ('sequencer, other registers', r'u_sequencer\.'),
    ('regeneration, registers', r'u_regen\.'),
    ('sample writer, registers', r'u_sample_writer\.'),
]


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit(f'power_by_unit: unexpected header in {path}: {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit(f'power_by_unit: {path}:{number}: cannot parse {line!r}')
            rows[fields[0]] = (fields[1], float(fields[5]))
    if not rows:
        sys.exit(f'power_by_unit: {path} has no instance')
    return rows


def read_def_nets(path):
    """Loads of each driver and drivers of each load, by instance."""
    loads = collections.defaultdict(set)
    drivers_of = collections.defaultdict(set)
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(statement)
            statement = []
            pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text)
            drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS]
            sinks = [inst for inst, pin in pins if pin not in OUTPUT_PINS and inst != 'PIN']
            for driver in drivers:
                loads[driver.replace('\\', '')].update(sink.replace('\\', '') for sink in sinks)
            for sink in sinks:
                drivers_of[sink.replace('\\', '')].update(driver.replace('\\', '') for driver in drivers)
    if not loads:
        sys.exit(f'power_by_unit: no nets read from {path}')
    return loads, drivers_of


def unit_of_name(name, cell):
    if CLOCK_GATE.search(name):
        return 'clock gates'
    if CLOCK_TREE.match(name):
        return 'clock tree'
    if CONTROL_TREE.match(name):
        return 'control and reset trees'
    if SRAM.match(cell):
        return 'SRAMs'
    if FILL.match(cell):
        return 'fill, tie and antenna cells'
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True, help='power/instances.tsv of a sign-off run')
    parser.add_argument('--def', dest='def_file', required=True, help='the routed DEF of the same layout')
    parser.add_argument('--label', required=True, help='the run that made the instance table')
    parser.add_argument('--rst', required=True)
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    loads, drivers_of = read_def_nets(arguments.def_file)

    # Named cells carry their unit; a gate or buffer takes the unit of what it drives.
    unit = {}
    for name, (cell, _) in rows.items():
        found = unit_of_name(name, cell)
        if found is not None:
            unit[name] = found
        elif cell.startswith('sg13g2_tie'):
            unit[name] = 'fill, tie and antenna cells'
    pending = [name for name in rows if name not in unit]
    for _ in range(64):
        changed = False
        left = []
        for name in pending:
            reached = {unit[sink] for sink in loads.get(name, ()) if sink in unit}
            reached.discard('fill, tie and antenna cells')
            if len(reached) == 1:
                unit[name] = reached.pop()
                changed = True
            elif len(reached) > 1:
                unit[name] = 'between units'
                changed = True
            else:
                left.append(name)
        pending = left
        if not changed:
            break
    for name in pending:
        unit[name] = 'unattributed'

    by_unit = collections.Counter()
    count_by_unit = collections.Counter()
    lanes = collections.Counter()
    for name, (cell, watts) in rows.items():
        by_unit[unit[name]] += watts
        count_by_unit[unit[name]] += 1
        lane = re.match(r'g_lane\[(\d+)\]\.', name)
        if lane and unit[name] == 'lanes':
            lanes[int(lane.group(1))] += watts

    # register groups: the flip-flops and clock gates of each, by name
    by_group = collections.Counter()
    count_by_group = collections.Counter()
    for name, (cell, watts) in rows.items():
        if not (re.match(r'sg13g2_s?df|sg13g2_slgcp', cell)):
            continue
        for group, pattern in GROUPS:
            if re.match(pattern, name):
                by_group[group] += watts
                count_by_group[group] += 1
                break

    # clock tree buffers by the gate whose branch they serve, if any
    branch_power = collections.Counter()
    branch_count = collections.Counter()
    for name, (cell, watts) in rows.items():
        if unit[name] != 'clock tree':
            continue
        current = name
        branch = 'ungated, clk and fe_clk'
        for _ in range(64):
            upstream = drivers_of.get(current, set())
            if len(upstream) != 1:
                break
            current = next(iter(upstream))
            if CLOCK_GATE.search(current):
                branch = re.sub(r'\.u_gate$', '', current)
                branch = re.sub(r'^g_lane\[\d+\]\.', 'g_lane[*].', branch)
                break
            if not CLOCK_TREE.match(current):
                break
        branch_power[branch] += watts
        branch_count[branch] += 1

    total = sum(watts for _, watts in rows.values())
    lines = [f'Workload power by unit, {arguments.label}', '']
    width = max(len(name) for name in list(by_unit) + ['unit'])
    rule = '=' * width + '  ========  ========  ======'
    lines += [rule, f'{"unit":<{width}}  {"cells":>8}  {"mW":>8}  {"share":>6}', rule]
    for name, watts in sorted(by_unit.items(), key=lambda item: -item[1]):
        lines.append(f'{name:<{width}}  {count_by_unit[name]:>8}  {watts * 1e3:>8.2f}  {100 * watts / total:>5.1f}%')
    lines += [rule, f'{"total":<{width}}  {len(rows):>8}  {total * 1e3:>8.2f}  {100.0:>5.1f}%', rule, '']
    if lanes:
        values = [lanes[lane] * 1e3 for lane in sorted(lanes)]
        lines.append(f'Each lane: {min(values):.2f} to {max(values):.2f} mW, {sum(values) / len(values):.2f} mW on average.')
        lines.append('')
    width = max(len(name) for name, _ in GROUPS)
    rule = '=' * width + '  ========  ========  ========'
    lines += [rule, f'{"register group (flip-flops and gates)":<{width}}  {"cells":>8}  {"mW":>8}  {"uW/cell":>8}', rule]
    for group, _ in GROUPS:
        if count_by_group[group]:
            watts = by_group[group]
            lines.append(f'{group:<{width}}  {count_by_group[group]:>8}  {watts * 1e3:>8.2f}  '
                         f'{watts * 1e6 / count_by_group[group]:>8.2f}')
    lines += [rule, '']
    width = max(len(name) for name in list(branch_power) + ['clock tree branch'])
    rule = '=' * width + '  ========  ========'
    lines += [rule, f'{"clock tree branch":<{width}}  {"buffers":>8}  {"mW":>8}', rule]
    for branch, watts in sorted(branch_power.items(), key=lambda item: -item[1]):
        lines.append(f'{branch:<{width}}  {branch_count[branch]:>8}  {watts * 1e3:>8.2f}')
    lines += [rule, '']
    text = '\n'.join(lines)
    with open(arguments.rst, 'w') as handle:
        handle.write(text)
    print(text)
    if by_unit.get('unattributed', 0) > 0.02 * total:
        sys.exit('power_by_unit: over 2% of the power is on cells that reach no unit')


if __name__ == '__main__':
    main()
