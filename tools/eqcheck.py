#!/usr/bin/env python3
"""Proves a netlist of pic equal to its RTL, to an earlier release's RTL, or to an earlier netlist, with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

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


def export_release(commit, inputs):
    """The RTL of an earlier commit, unpacked below the job; returns its sources in design order."""
    folder = os.path.join(inputs, 'release')
    os.makedirs(folder)
    archive = subprocess.run(['git', 'archive', '--format=tar', commit, 'rtl', 'design.json'], stdout=subprocess.PIPE)
    if archive.returncode != 0:
        sys.exit(f'eqcheck: no RTL at {commit}')
    if subprocess.run(['tar', '-x', '-C', folder], input=archive.stdout).returncode != 0:
        sys.exit(f'eqcheck: the RTL of {commit} was not unpacked')
    with open(os.path.join(folder, 'design.json')) as handle:
        files = json.load(handle)['files']
    print(f'golden: the RTL of {commit}, {len(files)} files')
    return [os.path.join(folder, name) for name in files]


def add_input_ports(path, ports):
    """The reference with inputs that it does not read, so that both designs have the same ports."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    for port in ports:
        if port in names:
            sys.exit(f'eqcheck: the reference already has a port {port}')
    declarations = ''.join(f'\n  input {port};\n  wire {port};' for port in ports)
    text = (text[:header.end(1)] + ''.join(f', {port}' for port in ports) + text[header.end(1):header.end()]
            + declarations + text[header.end():])
    with open(path, 'w') as handle:
        handle.write(text)


def cut_unread_registers(path, bits):
    """The reference without these register bits, which synthesis proved unread; their readers see x."""
    with open(path) as handle:
        text = handle.read()
    words = {}
    for bit in bits:
        word, index = re.fullmatch(r'(.+)\[(\d+)\]', bit).groups()
        words.setdefault(word, set()).add(int(index))
    for word, indexes in sorted(words.items()):
        net = ('\\' + word + ' ') if '.' in word else word
        declaration = re.search(r'^  wire \[(\d+):0\] ' + re.escape(net) + ';', text, re.M)
        cells = list(re.finditer(r'^  \\\$a?dff  #\((.*?)\n  \) \w+ \((.*?)\n  \);', text, re.M | re.S))
        cells = [cell for cell in cells if re.search(r'\.Q\(' + re.escape(net) + r'\)', cell.group(2))]
        if not declaration or len(cells) != 1:
            sys.exit(f'eqcheck: no single register of the reference drives {word}')
        width = int(declaration.group(1)) + 1
        kept = [index for index in range(width) if index not in indexes]
        if not kept or kept != list(range(kept[0], kept[-1] + 1)):
            sys.exit(f'eqcheck: the kept bits of {word} are not one range')
        low, high = kept[0], kept[-1]

        # narrower register
        cell = cells[0]
        parameters = re.sub(r'\.WIDTH\(32\'d\d+\)', f".WIDTH(32'd{len(kept)})", cell.group(1))
        value = re.search(r"\.ARST_VALUE\((\d+)'h([0-9a-fA-F]+)\)", parameters)
        if value:
            bits_value = (int(value.group(2), 16) >> low) & ((1 << len(kept)) - 1)
            parameters = parameters[:value.start()] + f".ARST_VALUE({len(kept)}'h{bits_value:x})" + parameters[value.end():]
        data = re.search(r'\.D\(([^()]*?)\)', cell.group(2))
        if not data or not re.fullmatch(r'\\?\S+ ?', data.group(1)):
            sys.exit(f'eqcheck: the register of {word} has no plain data net')
        stored = '\\' + word + '$stored '
        pins = cell.group(2).replace(data.group(0), f'.D({data.group(1)}[{high}:{low}])')
        pins = pins.replace(f'.Q({net})', f'.Q({stored})')
        text = text[:cell.start(1)] + parameters + text[cell.end(1):cell.start(2)] + pins + text[cell.end(2):]

        # readers see x in place of the dropped bits
        parts = [f'{stored}[{index - low}]' if index in kept else "1'hx" for index in range(width - 1, -1, -1)]
        declaration = re.search(r'^  wire \[(\d+):0\] ' + re.escape(net) + ';', text, re.M)
        text = (text[:declaration.end()] + f'\n  wire [{len(kept) - 1}:0] {stored};'
                + f'\n  assign {net} = {{ ' + ', '.join(parts) + ' };' + text[declaration.end():])
        print(f'golden: {word} bits ' + ', '.join(str(index) for index in sorted(indexes)) + ' dropped, read as x')
    with open(path, 'w') as handle:
        handle.write(text)


def synthesize_module(arguments, inputs):
    """The working RTL of one module synthesized alone, with the settings of the project's script."""
    folder = os.path.join(inputs, 'revised')
    rtl = os.path.join(folder, 'rtl')
    os.makedirs(rtl)
    sources = []
    for source in arguments.sources:
        shutil.copy(source, rtl)
        sources.append(os.path.join(rtl, os.path.basename(source)))

    # Only the top and the resets change, so every other setting stays that of the flow.
    with open(arguments.synth_script) as handle:
        script = handle.read()
    edits = [
        (r'^(read_rtl -top )pic( )', r'\g<1>' + arguments.module + r'\g<2>'),
        (r'^set_reset_inputs \{[^}]*\}', 'set_reset_inputs {' + ' '.join(arguments.reset) + '}'),
    ]
    for pattern, replacement in edits:
        script, count = re.subn(pattern, replacement, script, flags=re.M)
        if count != 1:
            sys.exit(f'eqcheck: {arguments.synth_script} has no single line for {pattern}')
    variant = os.path.join(folder, 'synth.tcl')
    with open(variant, 'w') as handle:
        handle.write(script)

    # module clocks at the design's periods
    with open(arguments.design) as handle:
        periods = {clock['port']: clock['period_ns'] for clock in json.load(handle)['clocks']}
    sdc = os.path.join(folder, 'clocks.sdc')
    with open(sdc, 'w') as handle:
        for clock in arguments.clock:
            handle.write(f'create_clock -name {clock} -period {periods[clock]} [get_ports {clock}]\n')

    out = os.path.join(folder, 'synth')
    command = [arguments.synthesis, variant, out, sdc] + sources
    print(' '.join(command))
    sys.stdout.flush()
    with open(os.path.join(folder, 'synth.log'), 'w') as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit(f'eqcheck: synthesis of {arguments.module} failed, see {folder}/synth.log')
    with open(os.path.join(out, 'registers.tsv')) as handle:
        rows = [line.rstrip('\n').split('\t') for line in handle if not line.startswith('#')]
    fates = {}
    for row in rows:
        fates[row[1], row[4]] = fates.get((row[1], row[4]), 0) + 1
    print(f'revised: {arguments.module} synthesized alone, registers by fate and polarity: '
          + ', '.join(f'{fate} {polarity} {count}' for (fate, polarity), count in sorted(fates.items())))
    unread = [row[0] for row in rows if row[1] == 'removed' and row[5] == 'unused']
    return os.path.join(out, 'pic.v'), os.path.join(out, 'stages'), fates, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='pic')
    parser.add_argument('--netlist')
    parser.add_argument('--golden', help='an earlier netlist to compare with, in place of the RTL')
    parser.add_argument('--golden-commit', help='compare with the RTL of this commit, in place of the sources')
    parser.add_argument('--gates-as-enables', action='store_true',
                        help='a clock gate may stand for the load enable of the registers behind it')
    parser.add_argument('--module', help='synthesize this module of the sources alone and pair its registers')
    parser.add_argument('--reset', action='append', default=[], help='reset input of the module')
    parser.add_argument('--tie', action='append', default=[],
                        help='NAME=VALUE: an input of the revised module only, held there and left unread in the golden')
    parser.add_argument('--synth-script', default='tools/synth.tcl')
    parser.add_argument('--cut-unread', action='store_true',
                        help='golden register bits that the netlist dropped as unread are read as x')
    parser.add_argument('--design', default='design.json')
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

    # A module alone: the sources are the revised RTL, which is synthesized here.
    fates = {}
    unread = []
    if arguments.module:
        if not arguments.golden_commit or arguments.golden or arguments.netlist or arguments.hints:
            sys.exit('eqcheck: --module takes --golden-commit and sources, and neither --golden, --netlist nor --hints')
        if not arguments.sources or not arguments.reset:
            sys.exit('eqcheck: --module needs the sources and the resets of the module')
        arguments.netlist, stages, fates, unread = synthesize_module(arguments, inputs)
        arguments.hints = [stages]
        arguments.top = arguments.module
        arguments.sources = []
    elif not arguments.netlist:
        sys.exit('eqcheck: no netlist')

    if arguments.golden_commit:
        if arguments.golden or arguments.sources:
            sys.exit('eqcheck: --golden-commit takes neither --golden nor sources')
        arguments.sources = export_release(arguments.golden_commit, inputs)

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
    ties = dict(item.split('=') for item in arguments.tie)
    if ties:
        add_input_ports(os.path.join(inputs, 'ref.v'), list(ties))
    # Bits that the netlist dropped as unread have no partner, yet the golden's logic still
    # reads them, which stops a proof by pairs. Read as x, which golden_x: free lets take any
    # value in any cycle, they are proved to be of no effect on any port or other register.
    if arguments.cut_unread:
        if not arguments.module:
            sys.exit('eqcheck: --cut-unread goes with --module')
        cut_unread_registers(os.path.join(inputs, 'ref.v'), unread)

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
    for item in arguments.const + arguments.tie:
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
    ]
    if arguments.module:
        # Register by register, with x of the golden held to its value. A kit without flip-flops
        # that set leaves a register that resets to 1 storing its complement, which only
        # polarity: either pairs, and that wants plain controls.
        lines += ['registers: paired', 'golden_x: free', 'controls: plain']
        if any(polarity == 'inverted' for _, polarity in fates):
            lines.append('polarity: either')
    else:
        lines += ['mode: replace', 'golden_x: ' + ('dont_care' if loose else 'free')]
    lines.append('clock: [' + ', '.join(f"'{clock}'" for clock in arguments.clock) + ']')
    # Two asynchronous clocks: the checker's pulse rule covers one clock only.
    if len(arguments.clock) > 1 or not arguments.module:
        lines.append('control_rule: off')
    if not arguments.golden:
        lines.append('coarse_cells: true')
    # A gate's latch is otherwise a register of its own that the golden lacks, which only
    # free registers allow. As an enable it no longer models the latch's timing.
    if arguments.gates_as_enables:
        lines.append('clock_gates: as_enables')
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
    if loose and not arguments.module:
        print('eqcheck: the reference has ' + ', '.join(loose) + ', so its x may take any value')

    # proof; only exit 0 is a pass
    print(f'{arguments.checker} --config job.yaml   (in {job})')
    sys.stdout.flush()
    start = time.monotonic()
    status = subprocess.call([arguments.checker, '--config', 'job.yaml'], cwd=job)
    seconds = time.monotonic() - start
    meaning = {0: 'equivalent', 1: 'not equivalent', 2: 'no answer', 3: 'the netlist was refused',
               4: 'the job, a library or the reference was refused', 5: 'the checker could not run'}
    print(f'eqcheck: exit {status}, {meaning.get(status, "unknown end")}, {seconds:.0f} s')
    report = os.path.join(job, 'report.json')
    if arguments.module and os.path.isfile(report):
        with open(report) as handle:
            facts = json.load(handle)
        registers = facts.get('registers', {})
        opened = facts.get('opened', [[], []])[1]
        print(f"eqcheck: {arguments.module}: {registers.get('paired', 0)} registers paired, "
              f"{len(opened)} clock gates read as enables, "
              f"{facts.get('comparison', {}).get('compare_points_compared', 0)} outputs compared")
        for assumption in facts.get('assumes', []):
            print(f'eqcheck: assumed: {assumption}')
    return status


if __name__ == '__main__':
    sys.exit(main())
