#!/usr/bin/env python3
"""Insertion delay, skew and slew of the test-control and reset trees, one corner and mode at a time."""

import argparse
import math
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

# Every pin of a tree, walked from its root net through buffers to the loads, with its late and
# early arrival and its slew. Arrivals count from the clock edge of the root's input delay.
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
read_spef $::env(CHECK_SPEF)
# The test controls are constants in both modes. In shift they are timed as if they switched with
# the clock, so that the tree's delay to every scan enable shows.
if {$::env(CHECK_LIFT) ne ""} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  set_input_delay 0 -clock [get_clocks clk] $controls
}
# The synchronizer's output reaches its bypass multiplexer directly or through buffers of timing repair.
proc reset_root {synchronizer} {
  foreach flop [get_cells -quiet "${synchronizer}.second*"] {
    set nets [list [get_nets -of_objects [get_pins -of_objects $flop -filter "direction==output"]]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_mux2* $master]} {
          return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
        if {[string match sg13g2_buf* $master]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
      }
    }
  }
  return ""
}
set roots [list scan_en [get_nets scan_en] test_mode [get_nets test_mode] \\
  core_reset [reset_root u_core_reset] front_end_reset [reset_root u_front_end_reset] \\
  hold_reset [reset_root u_hold_reset]]
foreach {tree root} $roots {
  if {$root eq ""} {
    puts "NOROOT $tree"
    continue
  }
  set queue [list [list $root 0]]
  set seen [dict create]
  set count 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
      set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
      set kind load
      if {[llength $outputs] == 1 && [llength $inputs] == 1} {
        set kind buffer
        lappend queue [list [get_nets -of_objects $outputs] [expr {$level + 1}]]
      }
      if {$level == 0} {
        set kind root_$kind
      }
      puts "PIN $tree $kind [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]"
      incr count
    }
  }
  puts "PINS $tree $count"
}
"""


def measure(args, corner, spef, sdc):
    for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", f"{corner.upper()}_LIB_FILES"):
        if not os.environ.get(name):
            raise RuntimeError(f"{name} is not set")
    timer = shutil.which(args.timer)
    if timer is None:
        raise RuntimeError(f"{args.timer} is not installed")
    environment = dict(os.environ)
    environment.update(CHECK_LIBS=os.environ[f"{corner.upper()}_LIB_FILES"], CHECK_DEF=str(args.layout),
                       CHECK_SDC=str(sdc), CHECK_SPEF=str(spef), CHECK_LIFT="1" if "shift" in sdc.stem else "")
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "control_trees.tcl"
        script.write_text(TIMER_SCRIPT)
        result = subprocess.run([timer, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 str(script)], env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
    if result.returncode != 0:
        raise RuntimeError(f"the timer stopped with {result.returncode}:\n{result.stderr[-2000:]}")
    trees = {}
    counts = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["PIN"] and len(fields) == 7:
            tree, kind, pin = fields[1], fields[2], fields[3].replace("\\", "")
            values = []
            for text in fields[4:]:
                try:
                    values.append(float(text))
                except ValueError:
                    raise RuntimeError(f"unreadable figure in: {line}")
            if not math.isfinite(values[2]):
                raise RuntimeError(f"no slew in: {line}")
            trees.setdefault(tree, []).append((kind, pin, *values))
        elif fields[:1] == ["PINS"]:
            counts[fields[1]] = int(fields[2])
        elif fields[:1] == ["NOROOT"]:
            raise RuntimeError(f"no root net of the {fields[1]} tree")
    for tree, count in counts.items():
        if count != len(trees.get(tree, [])) or count == 0:
            raise RuntimeError(f"the {tree} tree was not read in full")
    if set(counts) != {"scan_en", "test_mode", "core_reset", "front_end_reset", "hold_reset"}:
        raise RuntimeError(f"trees read: {sorted(counts)}\n{result.stderr[-2000:]}")
    return trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=pathlib.Path, help="routed DEF")
    parser.add_argument("--spef", nargs=2, required=True, help="parasitics of the slow and the fast corner")
    parser.add_argument("--modes", nargs="+", type=pathlib.Path,
                        default=[REPOSITORY / "constraints" / "pic_func.sdc", REPOSITORY / "constraints" / "pic_shift.sdc"])
    parser.add_argument("--max-slew", type=float, default=1.5, help="the constraints' set_max_transition")
    # an eighth of the 40 ns shift period, beside the port's own 4 ns budget
    parser.add_argument("--max-insertion", type=float, default=5.0,
                        help="the most insertion delay of the scan_en tree in shift, in ns")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    failures = []
    for corner, spef in zip(("slow", "fast"), args.spef):
        for sdc in args.modes:
            mode = sdc.stem.replace("pic_", "")
            try:
                if not args.layout.is_file():
                    raise RuntimeError(f"{args.layout} does not exist")
                trees = measure(args, corner, spef, sdc)
            except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
                print(f"{corner} {mode}: cannot measure: {error}", file=sys.stderr)
                return 2
            for tree, pins in sorted(trees.items()):
                loads = [pin for pin in pins if pin[0].endswith("load")]
                buffers = [pin for pin in pins if pin[0].endswith("buffer")]
                worst = max(pins, key=lambda pin: pin[4])
                line = f"{corner} {mode} {tree}: {len(loads)} loads, {len(buffers)} buffer inputs"
                # insertion and skew: the test controls in shift, the resets in func
                if (tree in ("scan_en", "test_mode")) == (mode == "shift"):
                    if not all(math.isfinite(value) for pin in pins for value in pin[2:4]):
                        print(f"{corner} {mode} {tree}: cannot measure: an arrival is not timed", file=sys.stderr)
                        return 2
                    start = min(pin[2] for pin in pins if pin[0].startswith("root"))
                    late = max(loads, key=lambda pin: pin[2])
                    early = min(loads, key=lambda pin: pin[3])
                    insertion = late[2] - start
                    line += f", insertion {insertion:.3f} ns, skew {late[2] - early[3]:.3f} ns"
                    if tree == "scan_en" and corner == "slow" and insertion > args.max_insertion:
                        failures.append(f"scan_en insertion {insertion:.3f} ns in shift, over {args.max_insertion} ns")
                line += f", worst slew {worst[4]:.3f} ns at {worst[1]}"
                print(line)
                if worst[4] > args.max_slew:
                    failures.append(f"{corner} {mode} {tree} slew {worst[4]:.3f} ns at {worst[1]}, over {args.max_slew} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS control tree slews within {args.max_slew} ns, scan_en within {args.max_insertion} ns in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
