#!/usr/bin/env python3
"""Proves a netlist of pic equal to its RTL, or to an earlier netlist, with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
MACROS = ['RM_IHPSG13_2P_512x16', 'RM_IHPSG13_1P_512x32', 'RM_IHPSG13_1P_256x16', 'RM_IHPSG13_1P_64x64']
LIBRARIES = [os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')] + [
    os.path.join(KIT, 'sg13g2_sram', 'lib', f'{macro}_c2_bm_bist_slow_1p08V_125C.lib') for macro in MACROS]

# findings of the reference under which an x of the RTL may take any value
LOOSE_FINDINGS = {'x', 'undriven', 'full_case', 'parallel_case'}


def remove_output_ports(text, ports):
    """The netlist with these outputs turned into plain wires."""
    for port in ports:
        header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
        names = [name.strip() for name in header.group(1).split(',')]
        if port not in names:
            sys.exit(f'eqcheck: the netlist has no port {port}')
        names.remove(port)
        text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]
        text, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                              r'\1wire\2' + port + ';', text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f'eqcheck: no output declaration of {port} in the netlist')
    return text


def write_reference(arguments, inputs):
    """The RTL as a word-level reference; returns the findings under which an x may take any value."""
    if not arguments.sources:
        sys.exit('eqcheck: no RTL sources to compare with')
    reference = os.path.join(inputs, 'ref.v')
    findings = os.path.join(inputs, 'ref.findings')
    # array bits named as synthesis names them (read_rtl -arrays bits), so that registers pair
    command = [arguments.synthesis, 'ref', '--top', arguments.top, '-o', reference, '--findings', findings,
               '--names', 'slang']
    for library in LIBRARIES:
        command += ['--lib', library]
    for port in arguments.remove_port:
        command += ['--remove-port', port]
    command += arguments.sources
    print(' '.join(command))
    sys.stdout.flush()
    if subprocess.call(command) != 0:
        sys.exit('eqcheck: the reference was not written')
    kinds = set()
    with open(findings) as handle:
        for line in handle:
            words = line.split()
            if words:
                kinds.add(words[0])
    if 'stop' in kinds:
        sys.exit('eqcheck: the reference stopped, see ' + findings)
    return sorted(kinds & LOOSE_FINDINGS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='pic')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--golden', help='an earlier netlist to compare with, in place of the RTL')
    parser.add_argument('--hints', action='append', default=[], help='folder of synthesis stages')
    parser.add_argument('--job', required=True, help='folder of the job, made anew')
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--const', action='append', default=[], help='NAME=VALUE held in both designs')
    parser.add_argument('--remove-port', action='append', default=[], help='output left out of both designs')
    parser.add_argument('--wall', type=int, default=1800, help='seconds that the proof may take')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--synthesis', default='gatesyn')
    parser.add_argument('--checker', default='eqcheck')
    parser.add_argument('sources', nargs='*')
    arguments = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder, so the job runs
    # in the real folder and its inputs lie one folder below.
    job = os.path.realpath(arguments.job)
    if os.path.isdir(job):
        shutil.rmtree(job)
    inputs = os.path.join(job, 'in')
    os.makedirs(inputs)

    if arguments.golden:
        with open(arguments.golden) as handle:
            text = handle.read()
        with open(os.path.join(inputs, 'golden.v'), 'w') as handle:
            handle.write(remove_output_ports(text, arguments.remove_port))
        golden = ['in/golden.v']
        loose = []
    else:
        golden = ['in/ref.v', 'in/ref.v.boxes']
        loose = write_reference(arguments, inputs)

    # netlist and hints
    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, 'netlist.v'), 'w') as handle:
        handle.write(remove_output_ports(text, arguments.remove_port))
    hints = []
    for index, folder in enumerate(arguments.hints):
        target = os.path.join(inputs, f'hints{index}')
        shutil.copytree(folder, target, symlinks=False)
        hints.append(f'in/hints{index}')

    # job
    constants = {}
    for item in arguments.const:
        name, value = item.split('=')
        constants[name] = int(value)
    boxes = [] if arguments.golden else ['in/ref.v.boxes']
    lines = [
        'input_paths:',
        '  - [' + ', '.join(f"'{path}'" for path in golden) + ']',
        '  - [' + ', '.join(f"'{path}'" for path in ['in/netlist.v'] + boxes) + ']',
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        'liberty_files: [' + ', '.join(f"'{library}'" for library in LIBRARIES) + ']',
        'mode: replace',
        'golden_x: ' + ('dont_care' if loose else 'free'),
        'clock: [' + ', '.join(f"'{clock}'" for clock in arguments.clock) + ']',
        # Two asynchronous clocks: the checker's pulse rule covers one clock only.
        'control_rule: off',
    ]
    if not arguments.golden:
        lines.append('coarse_cells: true')
    if constants:
        lines.append('constants: {' + ', '.join(f'{name}: {value}' for name, value in constants.items()) + '}')
    if hints:
        lines.append('hints: [' + ', '.join(f"'{hint}'" for hint in hints) + ']')
    lines += [
        f'budget_wall_s: {arguments.wall}',
        f'threads: {arguments.threads}',
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(job, 'job.yaml'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    if loose:
        print('eqcheck: the reference has ' + ', '.join(loose) + ', so its x may take any value')

    # proof; only exit 0 is a pass
    print(f'{arguments.checker} --config job.yaml   (in {job})')
    sys.stdout.flush()
    status = subprocess.call([arguments.checker, '--config', 'job.yaml'], cwd=job)
    meaning = {0: 'equivalent', 1: 'not equivalent', 2: 'no answer', 3: 'the netlist was refused',
               4: 'the job, a library or the reference was refused', 5: 'the checker could not run'}
    print(f'eqcheck: exit {status}, {meaning.get(status, "unknown end")}')
    return status


if __name__ == '__main__':
    sys.exit(main())
