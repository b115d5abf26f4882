#!/usr/bin/env python3
"""Timing, slew, fan-out and wire length of the residual broadcast and the code history on a routed layout."""

import argparse
import os
import re
import statistics
import subprocess
import sys

# register groups by the name prefix of their flip-flops
GROUPS = {
    'broadcast': 'u_regen.residual*',
    'history': 'u_code_gen.chain*',
}

# For each register of a group, the buffers, inverters and delay cells behind its output are followed
# to the logic they feed. One line is printed for every register and one for every net of its tree.
# The wire lengths are read from the DEF afterwards.
TIMING_SCRIPT = r'''
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(UNIT_DEF)
read_spef $::env(UNIT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {cell} {
  return [expr {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0}]
}

proc slew_of {pin} {
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

proc least {old new} {
  if {$old eq "none" || ($new ne "none" && $new < $old)} {
    return $new
  }
  return $old
}

proc slack_of {pin kind} {
  set slack [get_property $pin $kind]
  return [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : $slack}]
}

# Slacks are read at the logic that the tree feeds, so that the scan inputs (SCD), whose hold is
# timed in every mode, are counted apart from the function.
set limit [expr {[info exists ::max_transition] ? $::max_transition : 1.5}]
foreach {group pattern} $::env(UNIT_GROUPS) {
  set function_pins($group) {}
  foreach cell [get_cells $pattern] {
    if {![is_register $cell]} {
      continue
    }
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set hold_in none
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set hold_in [slack_of $pin slack_min]
      }
    }
    set sinks 0
    set repeaters 0
    set over 0
    set setup none
    set hold none
    set scan_hold none
    set worst_slew [slew_of $output]
    set worst_pin [get_full_name $output]
    set xs {}
    set ys {}
    set pending [list $output]
    while {[llength $pending] > 0} {
      set driver [lindex $pending end]
      set pending [lreplace $pending end end]
      set net [get_nets -of_objects $driver]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      puts "NET\t$group\t$name\t[get_full_name $net]\t[llength $loads]"
      foreach load $loads {
        set slew [slew_of $load]
        if {$slew > $limit} {
          incr over
        }
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $load]
        }
        set load_cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $load_cell ref_name]]} {
          incr repeaters
          lappend pending [get_pins -of_objects $load_cell -filter "direction == output"]
          continue
        }
        if {[get_property $load lib_pin_name] in {SCD SCE}} {
          set scan_hold [least $scan_hold [slack_of $load slack_min]]
          continue
        }
        incr sinks
        lappend function_pins($group) $load
        set setup [least $setup [slack_of $load slack_max]]
        set hold [least $hold [slack_of $load slack_min]]
        set box [[sta::sta_to_db_inst $load_cell] getBBox]
        lappend xs [expr {[$box xMin] / double($dbu)}]
        lappend ys [expr {[$box yMin] / double($dbu)}]
      }
    }
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set span 0.0
    if {[llength $xs] > 0} {
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    puts [join [list REG $group $name $setup $hold $hold_in $scan_hold $worst_slew $worst_pin $over $sinks \
      $repeaters [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $span] "\t"]
  }
}

# the worst functional paths of each group, and every slew over the limit in the design
foreach {group pattern} $::env(UNIT_GROUPS) {
  puts "PATHS $group max"
  report_checks -through $function_pins($group) -path_delay max -fields {slew capacitance fanout} -digits 3
  puts "PATHS $group min"
  report_checks -through $function_pins($group) -path_delay min -fields {slew capacitance fanout} -digits 3
}
puts "WORST setup [worst_slack -max] hold [worst_slack -min]"
puts "PATHS slew limit $limit"
report_check_types -max_slew -violators
'''


def wire_lengths(layout, names):
    """Routed length in um of the named nets, from the DEF's wiring."""
    wanted = {name.replace('\\', '') for name in names}
    lengths = {}
    units = 1000.0
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    with open(layout) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('NETS'):
                break
        name = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'END' and words[1:2] == ['NETS']:
                break
            if words[0] == '-':
                name = words[1].replace('\\', '')
                if name not in wanted:
                    name = None
                else:
                    lengths[name] = 0.0
                continue
            if name is None or words[0] not in ('+', 'NEW') or '(' not in line:
                continue
            last = None
            for x, y in point.findall(line):
                x = last[0] if x == '*' else float(x)
                y = last[1] if y == '*' else float(y)
                if last is not None:
                    lengths[name] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    missing = wanted - set(lengths)
    if missing:
        sys.exit('unit_paths: %d nets not in the DEF, such as %s' % (len(missing), sorted(missing)[0]))
    return lengths


def number(text):
    return None if text == 'none' else float(text)


def worst(values):
    values = [value for value in values if value is not None]
    return '%.3f' % min(values) if values else 'none'


def summary(registers, nets, group):
    rows = [row for row in registers if row['group'] == group]
    trees = [net for net in nets if net['group'] == group]
    if not rows:
        sys.exit('unit_paths: no register of %s found' % group)
    slowest = max(rows, key=lambda row: row['slew'])
    lengths = {}
    for net in trees:
        lengths[net['register']] = lengths.get(net['register'], 0.0) + net['length']
    return [
        ('registers', '%d' % len(rows)),
        ('logic loads a register, mean / most', '%.1f / %d' % (statistics.mean(row['sinks'] for row in rows),
                                                             max(row['sinks'] for row in rows))),
        ('buffers a register, mean / most', '%.1f / %d' % (statistics.mean(row['repeaters'] for row in rows),
                                                         max(row['repeaters'] for row in rows))),
        ('largest fan-out of one net', '%d' % max(net['fanout'] for net in trees)),
        ('wire a register, mean / most (um)', '%.0f / %.0f' % (statistics.mean(lengths.values()),
                                                            max(lengths.values()))),
        ('longest single net (um)', '%.0f' % max(net['length'] for net in trees)),
        ('spread of the loads, x + y, most (um)', '%.0f' % max(row['span'] for row in rows)),
        ('worst slew (ns)', '%.3f at %s' % (slowest['slew'], slowest['pin'])),
        ('pins over the slew limit, in trees', '%d in %d' % (sum(row['over'] for row in rows),
                                                             sum(1 for row in rows if row['over']))),
        ('worst setup slack at the logic fed (ns)', worst(row['setup'] for row in rows)),
        ('worst hold slack at the logic fed (ns)', worst(row['hold'] for row in rows)),
        ('worst hold slack at the registers\' own D (ns)', worst(row['hold_in'] for row in rows)),
        ('worst hold slack at scan inputs fed (ns)', worst(row['scan_hold'] for row in rows)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True, help='routed DEF')
    parser.add_argument('--spef', required=True, help='parasitics of the corner')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--lib', action='append', required=True, help='Liberty files of the corner')
    parser.add_argument('--out', required=True, help='folder for the log and the tables')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()
    for name in ('TECH_LEF', 'SC_LEF', 'ADDITIONAL_LEFS'):
        if not os.environ.get(name):
            sys.exit('unit_paths: %s is not set' % name)

    os.makedirs(arguments.out, exist_ok=True)
    script = os.path.join(arguments.out, 'unit_paths.tcl')
    with open(script, 'w') as handle:
        handle.write(TIMING_SCRIPT)
    environment = dict(os.environ, UNIT_DEF=arguments.layout, UNIT_SPEF=arguments.spef, UNIT_SDC=arguments.sdc,
                       LIB_FILES=' '.join(arguments.lib),
                       UNIT_GROUPS=' '.join('%s {%s}' % item for item in GROUPS.items()))
    log = os.path.join(arguments.out, 'unit_paths.log')
    with open(log, 'w') as handle:
        result = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', str(arguments.threads),
                                 '-exit', script], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit('unit_paths: openroad failed, see %s' % log)

    registers = []
    nets = []
    paths = []
    with open(log) as handle:
        lines = handle.read().splitlines()
    in_paths = False
    for line in lines:
        fields = line.split('\t')
        if fields[0] == 'REG' and len(fields) == 15:
            registers.append({'group': fields[1], 'name': fields[2], 'setup': number(fields[3]),
                              'hold': number(fields[4]), 'hold_in': number(fields[5]), 'scan_hold': number(fields[6]),
                              'slew': float(fields[7]), 'pin': fields[8], 'over': int(fields[9]),
                              'sinks': int(fields[10]), 'repeaters': int(fields[11]), 'x': float(fields[12]),
                              'y': float(fields[13]), 'span': float(fields[14])})
        elif fields[0] == 'NET' and len(fields) == 5:
            nets.append({'group': fields[1], 'register': fields[2], 'net': fields[3], 'fanout': int(fields[4])})
        elif line.startswith('PATHS '):
            in_paths = True
        if in_paths:
            paths.append(line)

    lengths = wire_lengths(arguments.layout, {net['net'] for net in nets})
    for net in nets:
        net['length'] = lengths.get(net['net'].replace('\\', ''), 0.0)

    with open(os.path.join(arguments.out, 'registers.tsv'), 'w') as handle:
        keys = ['group', 'name', 'setup', 'hold', 'hold_in', 'scan_hold', 'slew', 'pin', 'over', 'sinks', 'repeaters',
                'x', 'y', 'span']
        handle.write('\t'.join(keys) + '\n')
        for row in registers:
            handle.write('\t'.join(str(row[key]) for key in keys) + '\n')
    with open(os.path.join(arguments.out, 'paths.rpt'), 'w') as handle:
        handle.write('\n'.join(paths) + '\n')

    limit_index = next((index for index, line in enumerate(paths) if line.startswith('PATHS slew limit')), None)
    if limit_index is None:
        sys.exit('unit_paths: no slew report in %s' % log)
    violations = sum(1 for line in paths[limit_index:] if '(VIOLATED)' in line)
    print('pins over the slew limit of %s ns in the design: %d' % (paths[limit_index].split()[-1], violations))
    for line in lines:
        if line.startswith('WORST '):
            print('design worst slack, setup %s ns, hold %s ns' % (line.split()[2], line.split()[4]))
    for group in GROUPS:
        table = summary(registers, nets, group)
        width = max(len(label) for label, _ in table)
        print(group)
        for label, value in table:
            print('  %s  %s' % (label.ljust(width), value))


if __name__ == '__main__':
    main()
