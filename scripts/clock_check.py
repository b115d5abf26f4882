#!/usr/bin/env python3
"""Insertion delay and skew of a clock over all its sinks, one timing corner at a time."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

# Each corner is timed in a timer run of its own, as the sign-off does, so that no latency of one
# corner mixes into the other. Arrivals are taken at rising edges, derates included.
TIMER_SCRIPT = """
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
set clock [get_clocks $::env(CHECK_CLOCK)]
set sinks 0
set drivers [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set on_clock 0
  foreach pin_clock [get_property $pin clocks] {
    if {[get_full_name $pin_clock] eq $::env(CHECK_CLOCK)} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name $driver] 1
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts "SINK [get_full_name $pin] $cell [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  incr sinks
}
puts "SINKS $sinks"
# Slew at every pin of the clock networks, walked from the clock ports through buffers, inverters
# and clock gates down to the register and SRAM clock pins.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set seen [dict create]
set queue {}
foreach name $::env(CHECK_CLOCK_PORTS) {
  puts "SLEW $name [get_property [get_ports $name] slew_max]"
  lappend queue [get_nets $name]
}
set pins 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    puts "SLEW [get_full_name $pin] [get_property $pin slew_max]"
    incr pins
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[dict exists $register_clock_pins [get_full_name $pin]] && ![get_property $cell is_clock_gate]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend queue $next
      }
    }
  }
}
puts "SLEW_PINS $pins"
if {$::env(CHECK_SPEF) ne ""} {
  puts "UNANNOTATED BEGIN"
  report_parasitic_annotation -report_unannotated
  puts "UNANNOTATED END"
  foreach driver [dict keys $drivers] {
    puts "LEAF_DRIVER $driver"
  }
}
"""


def corner_files(corner):
    name = f"{corner.upper()}_LIB_FILES"
    libs = os.environ.get(name, "").split()
    if not libs:
        raise RuntimeError(f"{name} is not set")
    return libs


def measure(args, corner, spef, sdc):
    for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "FLOW_HOME"):
        if not os.environ.get(name):
            raise RuntimeError(f"{name} is not set")
    timer = shutil.which(args.timer)
    if timer is None:
        raise RuntimeError(f"{args.timer} is not installed")
    environment = dict(os.environ)
    environment.update(CHECK_LIBS=" ".join(corner_files(corner)), CHECK_DEF=str(args.layout),
                       CHECK_SDC=str(sdc), CHECK_SPEF=spef or "", CHECK_CLOCK=args.clock,
                       CHECK_CLOCK_PORTS=" ".join(args.clock_ports))
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "clock_check.tcl"
        script.write_text(TIMER_SCRIPT)
        result = subprocess.run([timer, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 str(script)], env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
    if result.returncode != 0:
        raise RuntimeError(f"the timer stopped with {result.returncode}:\n{result.stderr[-2000:]}")
    sinks = []
    slews = []
    slew_count = None
    count = None
    unannotated = set()
    leaf_drivers = set()
    in_annotation = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["SINK"] and len(fields) == 5:
            sinks.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif fields[:1] == ["SLEW"] and len(fields) == 3:
            slews.append((fields[1].replace("\\", ""), float(fields[2])))
        elif fields[:1] == ["SLEW_PINS"]:
            slew_count = int(fields[1])
        elif fields[:1] == ["SINKS"]:
            count = int(fields[1])
        elif line == "UNANNOTATED BEGIN":
            in_annotation = True
        elif line == "UNANNOTATED END":
            in_annotation = False
        elif in_annotation and fields:
            unannotated.add(fields[0].replace("\\", ""))
        elif fields[:1] == ["LEAF_DRIVER"]:
            leaf_drivers.add(fields[1].replace("\\", ""))
    if slew_count is None or len(slews) != slew_count + len(args.clock_ports) or slew_count < len(sinks):
        raise RuntimeError(f"the clock network's slews were not all read ({len(slews)} lines)")
    if count is None or count != len(sinks) or not sinks:
        raise RuntimeError(f"no sinks of {args.clock} were read:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    # A clock net that the parasitics file misses would be timed without its wire.
    missing = sorted(unannotated & leaf_drivers)
    if missing:
        raise RuntimeError(f"{len(missing)} clock nets have no parasitics, such as {missing[0]}")
    return sinks, slews


def summarize(corner, sinks, args):
    # Skew is taken with on-chip variation, from the earliest early arrival to the latest late one,
    # without pessimism removal. The spread of late arrivals alone is shown beside it.
    late = sorted(sinks, key=lambda sink: sink[2])
    early = min(sinks, key=lambda sink: sink[3])
    insertion = late[-1][2]
    skew = late[-1][2] - early[3]
    spread = late[-1][2] - late[0][2]
    macros = [sink for sink in sinks if re.match(args.macro_pattern, sink[1])]
    registers = [sink for sink in sinks if not re.match(args.macro_pattern, sink[1])]
    register_mean = sum(sink[2] for sink in registers) / len(registers) if registers else 0.0
    print(f"{corner}: {len(sinks)} sinks of {args.clock}, {len(macros)} of them SRAM clock pins")
    print(f"  insertion {insertion:.3f} ns at {late[-1][0]}")
    print(f"  earliest {early[3]:.3f} ns early, at {early[0]}")
    print(f"  skew {skew:.3f} ns, late arrivals spread over {spread:.3f} ns")
    print(f"  register mean {register_mean:.3f} ns")
    failures = []
    for name, cell, arrival, _ in sorted(macros):
        advance = register_mean - arrival
        print(f"  {name} {arrival:.3f} ns, {advance:+.3f} ns ahead of the register mean")
        if advance > args.max_sram_advance:
            failures.append(f"{corner} {name} {advance:.3f} ns ahead, over {args.max_sram_advance} ns")
    if insertion > args.max_insertion:
        failures.append(f"{corner} insertion {insertion:.3f} ns over {args.max_insertion} ns")
    if skew > args.max_skew:
        failures.append(f"{corner} skew {skew:.3f} ns over {args.max_skew} ns")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=pathlib.Path, help="DEF of a layout with its clock tree")
    parser.add_argument("--corner", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--spef", nargs="*", default=[], help="one parasitics file per corner, in corner order")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--sdc", type=pathlib.Path, default=REPOSITORY / "constraints" / "pic_func.sdc")
    parser.add_argument("--other-sdc", type=pathlib.Path, nargs="*", default=[REPOSITORY / "constraints" / "pic_shift.sdc"],
                        help="constraints of the other modes, whose clock slews are read too")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "fe_clk"])
    parser.add_argument("--max-slew", type=float, default=1.5, help="the constraints' set_max_transition")
    parser.add_argument("--max-insertion", type=float, default=3.0)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--max-sram-advance", type=float, default=0.2)
    parser.add_argument("--macro-pattern", default="RM_IHPSG13_")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sinks", type=pathlib.Path, help="folder for a table of every sink's arrivals per corner")
    args = parser.parse_args()

    if args.spef and len(args.spef) != len(args.corner):
        parser.error("give one parasitics file for each corner")
    failures = []
    for index, corner in enumerate(args.corner):
        try:
            if not args.layout.is_file():
                raise RuntimeError(f"{args.layout} does not exist")
            spef = args.spef[index] if args.spef else None
            sinks, slews = measure(args, corner, spef, args.sdc)
            mode_slews = {"func": slews}
            for mode_sdc in args.other_sdc:
                mode_slews[mode_sdc.stem] = measure(args, corner, spef, mode_sdc)[1]
        except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
            print(f"{corner}: cannot measure: {error}", file=sys.stderr)
            return 2
        for mode, mode_slew in mode_slews.items():
            worst = max(mode_slew, key=lambda item: item[1])
            over = [item for item in mode_slew if item[1] > args.max_slew]
            print(f"{corner} {mode}: {len(mode_slew)} clock network pins, worst slew {worst[1]:.3f} ns at {worst[0]}")
            for name, slew in over[:20]:
                failures.append(f"{corner} {mode} slew {slew:.3f} ns at {name}, over {args.max_slew} ns")
            if len(over) > 20:
                failures.append(f"{corner} {mode} and {len(over) - 20} more clock pins over the slew limit")
        if args.sinks:
            args.sinks.mkdir(parents=True, exist_ok=True)
            with open(args.sinks / f"{corner}.tsv", "w") as table:
                table.write("pin\tcell\tlate_ns\tearly_ns\n")
                for name, cell, late, early in sinks:
                    table.write(f"{name}\t{cell}\t{late:.4f}\t{early:.4f}\n")
        failures += summarize(corner, sinks, args)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS insertion within {args.max_insertion} ns, skew within {args.max_skew} ns, "
          f"SRAM clocks at most {args.max_sram_advance} ns ahead, clock slews within {args.max_slew} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
