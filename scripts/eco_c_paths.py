#!/usr/bin/env python3
"""Slack of stepping C's changed paths on stepping B's layout and on stepping C's, by mode and corner."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

# One timer session for each layout, mode and corner, as the sign-off times them. For each pin the
# worst path's slack and startpoint are printed.
TIMER_SCRIPT = """
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
foreach name $::env(CHECK_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "PIN $name none"
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "PATH $name $delay unconstrained -"
      continue
    }
    set path [lindex $paths 0]
    puts "PATH $name $delay [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]"
  }
}
"""


def environment_list(name):
    value = os.environ.get(name, "").split()
    if not value:
        sys.exit(f"eco-c paths: {name} is not set")
    return value


def measure(layout, spef, sdc, corner, pins, threads):
    environment = dict(os.environ)
    environment.update(CHECK_LIBS=" ".join(environment_list(f"{corner.upper()}_LIB_FILES")), CHECK_DEF=str(layout),
                       CHECK_SPEF=str(spef), CHECK_SDC=str(sdc), CHECK_PINS=" ".join(pins))
    for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
        environment_list(name)
    timer = shutil.which("openroad")
    if timer is None:
        sys.exit("eco-c paths: openroad is not installed")
    script = pathlib.Path(os.environ.get("TMPDIR", "/tmp")) / f"eco_c_paths_{os.getpid()}.tcl"
    script.write_text(TIMER_SCRIPT)
    try:
        result = subprocess.run([timer, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                                env=environment, capture_output=True, text=True, timeout=1800)
    finally:
        script.unlink(missing_ok=True)
    if result.returncode != 0:
        sys.exit(f"eco-c paths: the timer stopped with {result.returncode}:\n{result.stderr[-2000:]}")
    found = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["PATH"] and len(fields) == 5:
            found[(fields[1], fields[2])] = (fields[3], fields[4])
        elif fields[:1] == ["PIN"]:
            found[(fields[1], "max")] = found[(fields[1], "min")] = ("absent", "-")
    found = {(name.replace("\\", ""), delay): value for (name, delay), value in found.items()}
    missing = [pin for pin in pins if (pin.replace("\\", ""), "max") not in found]
    if missing:
        sys.exit(f"eco-c paths: no reading for {missing[0]}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--choices", required=True, type=pathlib.Path, help="choices.tsv of the ECO's edit")
    parser.add_argument("--before", nargs=3, required=True, metavar=("DEF", "SLOW_SPEF", "FAST_SPEF"))
    parser.add_argument("--after", nargs=3, required=True, metavar=("DEF", "SLOW_SPEF", "FAST_SPEF"))
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    choices = {}
    changed = []
    for line in arguments.choices.read_text().splitlines():
        key, value = line.split("\t")
        if key == "changed_register":
            changed.append(value)
        else:
            choices[key] = value
    def pin(instance, name):
        return instance + "/" + name

    register = choices["register"]
    # Tcl reads the names as a list, so the timer sees them without the database's escapes.
    rows = [(f"{name} D", pin(name, "D"), "func") for name in changed]
    rows += [(f"{register} D (new register)", pin(register, "D"), "func"),
             (f"{register} SCD (scan, from {choices['hop_previous']})", pin(register, "SCD"), "shift"),
             (f"{choices['hop_next']} SCD (scan)", pin(choices["hop_next"], "SCD"), "shift")]
    lines = ["| path end | mode | setup slow, B | setup slow, C | hold fast, B | hold fast, C | worst start in C |",
             "|---|---|---|---|---|---|---|"]
    readings = {}
    # setup at the slow corner and hold at the fast one; scan shift at 40 ns is judged on hold alone
    sessions = (("func", arguments.sdc[0], "slow"), ("func", arguments.sdc[0], "fast"), ("shift", arguments.sdc[1], "fast"))
    for label, (layout, slow, fast) in (("B", arguments.before), ("C", arguments.after)):
        for mode, sdc, corner in sessions:
            pins = [item[1] for item in rows if item[2] == mode]
            readings[(label, mode, corner)] = measure(layout, spef=slow if corner == "slow" else fast, sdc=sdc,
                                                      corner=corner, pins=pins, threads=arguments.threads)
    for title, name, mode in rows:
        key = name.replace("\\", "")
        setup_b, setup_c, start = "-", "-", "-"
        if ("C", mode, "slow") in readings:
            setup_b = readings[("B", mode, "slow")][(key, "max")][0]
            setup_c, start = readings[("C", mode, "slow")][(key, "max")]
        hold_b = readings[("B", mode, "fast")][(key, "min")][0]
        hold_c, hold_start = readings[("C", mode, "fast")][(key, "min")]
        lines.append(f"| {title} | {mode} | {setup_b} | {setup_c} | {hold_b} | {hold_c} | {start}; hold {hold_start} |")
    text = "\n".join(lines) + "\n"
    arguments.report.write_text(text)
    print(text, end="")
    failing = [line for line in lines[2:] if re.search(r"\| -\d", line)]
    if failing:
        print(f"eco-c paths: {len(failing)} path ends with negative slack")
        sys.exit(1)


if __name__ == "__main__":
    main()
