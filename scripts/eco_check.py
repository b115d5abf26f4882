#!/usr/bin/env python3
"""Stepping B's own checks on the ECO's layout, against stepping A's routed layout."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CHECKS = ("moved", "frozen", "hold", "setup", "clock")

# the sign-off's capacitance scale at each corner
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}

# Hold repair names each cell it adds hold<number>, as scripts/hold_share.py counts for stepping A.
# Delay cells serve hold alone, so every one that the ECO adds or makes by resizing counts too.
HOLD_PREFIX = "hold"
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")

# A flip-flop with this prefix whose clock pin a tie cell holds is a spare, not a new register.
SPARE_PREFIX = "spare_"
TIE_MASTER = re.compile(r"^sg13g2_tie(lo|hi)$")
SEQUENTIAL_GROUP = re.compile(r"\b(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\b")

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# One timer session for each layout, mode and corner, as the sign-off times them, so that no
# latency of one corner mixes into another.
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
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Drivers without parasitics count only where their net has a load: the two-port SRAMs' write
# ports leave their read data open.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "UNANNOTATED $name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {$loads > 0} {
    puts "UNANNOTATED $name"
  }
}
puts "SETUP_WNS [format %.4f [worst_slack -max]]"
puts "SETUP_TNS [format %.4f [total_negative_slack -max]]"
puts "SETUP_VIOLATIONS [sta::endpoint_violation_count max]"
puts "HOLD_WNS [format %.4f [worst_slack -min]]"
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(CHECK_PATHS)
"""


class CheckError(Exception):
    """A check that cannot run."""


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self):
        if self.path:
            self.path.parent.mkdir(parents=True, exist_ok=True)
            self.path.write_text("\n".join(self.lines) + "\n")


def environment_list(name):
    value = os.environ.get(name, "").split()
    if not value:
        raise CheckError(f"{name} is not set (make exports it)")
    return value


def read_lef(paths):
    """Size, class and signal pin count of every cell."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "signals": 0}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["signals"] += 1
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    cells[macro]["signals"] -= 1
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


def sequential_cells(paths):
    """Names of the flip-flops, latches and clock gates of the Liberty files."""
    found = set()
    for path in paths:
        text = pathlib.Path(path).read_text()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        index = 0
        for match in SEQUENTIAL_GROUP.finditer(text):
            while index + 1 < len(starts) and starts[index + 1][0] < match.start():
                index += 1
            if starts and starts[index][0] < match.start():
                found.add(starts[index][1])
    if not found:
        raise CheckError("the Liberty files name no flip-flop")
    return found


def read_components(path):
    """Every component of a DEF: name to (master, x, y, orientation), in database units."""
    components = {}
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                break
        else:
            raise CheckError(f"{path} has no COMPONENTS section")
        statement = ""
        ended = False
        for line in text:
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            statement = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else (None, None, None)
            components[name.replace("\\", "")] = (master,) + location
    if not ended or not components:
        raise CheckError(f"{path} has no complete COMPONENTS section")
    return components


def read_clock_ties(path, components, prefix):
    """The spare flip-flops of a DEF whose clock pin is on a net that only a tie cell drives."""
    flops = {name for name, (master, *_) in components.items() if name.startswith(prefix)}
    tied = set()
    section = False
    header = None
    with open(path) as text:
        for line in text:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return tied
            stripped = line.lstrip()
            if stripped.startswith("- "):
                header = stripped
            elif header is not None:
                header += " " + stripped
            else:
                continue
            cut = re.search(r"(^|\s)\+\s|;", header)
            if cut is None:
                continue
            connections = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(header[:cut.start()])]
            header = None
            clocked = [inst for inst, pin in connections if pin == "CLK" and inst in flops]
            if not clocked:
                continue
            drivers = [inst for inst, pin in connections if inst in components and TIE_MASTER.match(components[inst][0])]
            others = [inst for inst, pin in connections if inst not in drivers and inst not in flops]
            if len(drivers) == 1 and not others:
                tied.update(clocked)
    raise CheckError(f"{path} has no complete NETS section")


class Layouts:
    """Stepping A's and the ECO's components, with the cells' views."""

    def __init__(self, args):
        self.lef = read_lef(environment_list("TECH_LEF") + environment_list("SC_LEF") + environment_list("ADDITIONAL_LEFS"))
        self.sequential = sequential_cells(args.liberty or environment_list("SLOW_LIB_FILES"))
        self.start = read_components(args.start_def)
        self.final = read_components(args.layout)
        self.prefix = args.spare_prefix
        self.spares = read_clock_ties(args.layout, self.final, self.prefix)
        # spares of the start layout, which a later metal-only change may put to use
        self.start_spares = read_clock_ties(args.start_def, self.start, self.prefix)
        self.new_registers = set(args.new_register or [])
        for components, path in ((self.start, args.start_def), (self.final, args.layout)):
            for name, (master, *_) in components.items():
                if master not in self.lef or self.lef[master]["size"] is None:
                    raise CheckError(f"{path}: no LEF size for {master} of {name}")

    def is_fill(self, master):
        return self.lef[master]["signals"] == 0

    def is_macro(self, master):
        return self.lef[master]["class"].startswith("BLOCK")

    def area(self, master):
        width, height = self.lef[master]["size"]
        return width * height


def check_moved(layouts, limit, report):
    """At most the limit's share of stepping A's instances moved or gone; fill cells aside."""
    counted = {name: cell for name, cell in layouts.start.items() if not layouts.is_fill(cell[0])}
    final = layouts.final
    gone = sorted(name for name in counted if name not in final)
    moved = sorted(name for name, cell in counted.items() if name in final and final[name][1:] != cell[1:])
    resized = sorted(name for name, cell in counted.items() if name in final and final[name][0] != cell[0])
    added = [name for name, cell in final.items() if name not in layouts.start and not layouts.is_fill(cell[0])]
    fill_before = sum(1 for cell in layouts.start.values() if layouts.is_fill(cell[0]))
    fill_after = sum(1 for cell in final.values() if layouts.is_fill(cell[0]))
    share = 100.0 * (len(moved) + len(gone)) / len(counted)
    report.say(f"moved: {len(counted)} instances of stepping A, fill cells aside")
    report.say(f"  moved {len(moved)}, gone {len(gone)}, resized in place {len([n for n in resized if n not in moved])}")
    report.say(f"  added {len(added)} instances ({sum(layouts.area(final[n][0]) for n in added):.1f} um2), "
               f"fill cells {fill_before} before and {fill_after} after")
    for name in (moved + gone)[:10]:
        before = counted[name]
        after = final.get(name)
        report.say(f"  {name} {before[0]} at {before[1:]} -> {after[1:] if after else 'gone'}")
    passed = share <= limit
    report.say(f"{'PASS' if passed else 'FAIL'} moved {share:.3f}% of instances against at most {limit:g}%")
    return passed


def check_frozen(layouts, report):
    """No flip-flop, latch, clock gate or SRAM moved, resized, renamed, removed or added.

    A new flip-flop with the spare prefix and a clock pin held by a tie cell is a spare and counts
    apart. With its clock on anything else it is a new register.
    """
    def frozen(master):
        return master in layouts.sequential or layouts.is_macro(master)

    start = {name: cell for name, cell in layouts.start.items() if frozen(cell[0])}
    final = {name: cell for name, cell in layouts.final.items() if frozen(cell[0])}
    spares = sorted(name for name in final if name not in start and name in layouts.spares)
    final = {name: cell for name, cell in final.items() if name not in layouts.spares or name in start}
    faults = []
    for name, cell in sorted(start.items()):
        after = layouts.final.get(name)
        if after is None:
            faults.append(f"{name} ({cell[0]}) is gone or renamed")
        elif after[0] != cell[0]:
            faults.append(f"{name} resized from {cell[0]} to {after[0]}")
        elif after[1:] != cell[1:]:
            faults.append(f"{name} ({cell[0]}) moved from {cell[1:]} to {after[1:]}")
    for name, cell in sorted(final.items()):
        if name not in start:
            faults.append(f"{name} ({cell[0]}) is new")
    # A spare flip-flop of the start layout whose clock has left its tie cell is a new register,
    # and only the listed ones may be.
    joined = sorted(name for name in layouts.start_spares if name in layouts.final and name not in layouts.spares)
    for name in joined:
        if name not in layouts.new_registers:
            faults.append(f"{name}: a spare of the start layout with its clock off its tie cell, not a listed new register")
    for name in sorted(layouts.new_registers):
        if name not in joined:
            faults.append(f"{name} is listed as a new register but is no spare of the start layout clocked now")
    macros = sum(1 for cell in start.values() if layouts.is_macro(cell[0]))
    report.say(f"frozen: {len(start) - macros} flip-flops, latches and clock gates and {macros} SRAMs in stepping A, "
               f"{len(final)} frozen cells in the ECO's layout")
    report.say(f"  {len(spares)} spare flip-flops ({layouts.prefix}*) with their clock pins on tie cells, counted apart")
    if layouts.start_spares:
        report.say(f"  {len(layouts.start_spares)} spare flip-flops with tied clocks in the start layout, "
                   f"{len(joined)} of them clocked now ({', '.join(joined) or 'none'}), "
                   f"listed as new registers: {', '.join(sorted(layouts.new_registers)) or 'none'}")
    for fault in faults[:20]:
        report.say(f"  {fault}")
    if len(faults) > 20:
        report.say(f"  and {len(faults) - 20} more")
    passed = not faults and len(start) > 0
    report.say(f"{'PASS' if passed else 'FAIL'} frozen cells: {len(faults)} changed")
    return passed


def check_hold(layouts, prefix, limit, report):
    """Hold cells under the limit's share of the standard-cell area.

    The hold cells are those that scripts/hold_share.py counts for stepping A (named by hold
    repair), and those that the ECO added for hold: new cells named by hold repair or of a delay
    master, and cells of stepping A that it resized into delay cells.
    """
    start = layouts.start
    total = 0.0
    kept = []
    added = []
    resized = []
    other = []
    for name, (master, *_) in layouts.final.items():
        if layouts.is_macro(master) or layouts.is_fill(master):
            continue
        total += layouts.area(master)
        before = start.get(name)
        delay = DELAY_MASTER.match(master) is not None
        if before is None:
            if name.startswith(prefix) or delay:
                added.append(name)
            else:
                other.append(name)
        elif name.startswith(prefix):
            kept.append(name)
        elif delay and not DELAY_MASTER.match(before[0]):
            resized.append(name)
    if total == 0.0:
        raise CheckError("the ECO's layout has no standard cells")

    def area(names):
        return sum(layouts.area(layouts.final[name][0]) for name in names)

    hold = area(kept) + area(added) + area(resized)
    share = 100.0 * hold / total
    report.say(f"hold: {total:.1f} um2 of standard cells in the ECO's layout")
    report.say(f"  stepping A's hold cells kept: {len(kept)}, {area(kept):.1f} um2")
    report.say(f"  added by the ECO for hold: {len(added)}, {area(added):.1f} um2")
    report.say(f"  resized by the ECO into delay cells: {len(resized)}, {area(resized):.1f} um2")
    report.say(f"  other cells added by the ECO: {len(other)}, {area(other):.1f} um2")
    masters = {}
    for name in added + resized:
        master = layouts.final[name][0]
        masters[master] = masters.get(master, 0) + 1
    for master in sorted(masters):
        report.say(f"    {master} {masters[master]}")
    passed = share < limit
    report.say(f"{'PASS' if passed else 'FAIL'} hold cells {share:.2f}% of the cell area against under {limit:g}%")
    return passed


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        with open(path, "rb") as content:
            for block in iter(lambda: content.read(1 << 24), b""):
                hasher.update(block)
    return hasher.hexdigest()


def scaled_spef(source, corner, work, scale=None):
    """A copy of the parasitics with its *C_UNIT scaled as the sign-off does at the corner."""
    scale = CORNER_SCALE[corner] if scale is None else scale
    source = pathlib.Path(source)
    if not source.is_file():
        raise CheckError(f"{source} does not exist")
    target = work / f"{corner}.spef"
    work.mkdir(parents=True, exist_ok=True)
    found = False
    with open(source) as text, open(target, "w") as copy:
        for line in text:
            match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)", line)
            if match:
                copy.write(f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n")
                found = True
                break
            copy.write(line)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
        if not found:
            raise CheckError(f"{source} has no *C_UNIT line in its header")
        shutil.copyfileobj(text, copy, 1 << 24)
    return target


def run_timer(layout, spef, sdc, corner, work, args):
    """Setup and hold figures of one mode and corner."""
    libs = environment_list(f"{corner.upper()}_LIB_FILES")
    environment_list("TECH_LEF")
    environment_list("SC_LEF")
    environment_list("ADDITIONAL_LEFS")
    timer = shutil.which(args.timer)
    if timer is None:
        raise CheckError(f"{args.timer} is not installed")
    work.mkdir(parents=True, exist_ok=True)
    script = work / "timer.tcl"
    script.write_text(TIMER_SCRIPT)
    environment = dict(os.environ)
    environment.update(CHECK_LIBS=" ".join(libs), CHECK_DEF=str(layout), CHECK_SPEF=str(spef),
                       CHECK_SDC=str(sdc), CHECK_PATHS=str(work / "setup_paths.rpt"))
    try:
        result = subprocess.run([timer, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                                env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran past {args.timeout} s on {layout}")
    (work / "timer.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"the timer stopped with {result.returncode} (see {work / 'timer.log'})")
    figures = {}
    unannotated = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "UNANNOTATED":
            unannotated.append(fields[1])
        elif len(fields) == 2 and fields[0] in ("SETUP_WNS", "SETUP_TNS", "SETUP_VIOLATIONS", "HOLD_WNS"):
            figures[fields[0].lower()] = float(fields[1])
    if len(figures) != 4:
        raise CheckError(f"the timer gave no slack (see {work / 'timer.log'})")
    figures["unannotated"] = len(unannotated)
    figures["unannotated_example"] = unannotated[0] if unannotated else ""
    return figures


def timing(layout, spef_source, label, args, report, corners, sdcs, scale=None):
    """{(mode, corner): figures} of one layout, reused while its inputs are unchanged."""
    results = {}
    for corner in corners:
        spef = None
        for sdc in sdcs:
            mode = pathlib.Path(sdc).stem
            work = args.work / label / f"{mode}_{corner}"
            key = digest([layout, spef_source, sdc, REPOSITORY / "constraints" / "pic_func.sdc",
                          REPOSITORY / "constraints" / "pic_shift.sdc", "/opt/signoff/sdc.tcl"],
                         TIMER_SCRIPT + " ".join(environment_list(f"{corner.upper()}_LIB_FILES")) + str(scale))
            cache = work / "figures.json"
            if cache.is_file():
                stored = json.loads(cache.read_text())
                if stored.get("key") == key:
                    results[(mode, corner)] = stored["figures"]
                    report.say(f"  {label} {mode} {corner}: figures of an earlier run on the same files")
                    continue
            if spef is None:
                spef = scaled_spef(spef_source, corner, args.work / label / "parasitics", scale)
            report.say(f"  {label} {mode} {corner}: timing {layout}")
            figures = run_timer(layout, spef, sdc, corner, work, args)
            cache.write_text(json.dumps({"key": key, "figures": figures}))
            results[(mode, corner)] = figures
        if spef is not None:
            spef.unlink()
    return results


def check_setup(args, report, corners=("slow", "fast"), sdcs=None, spef=None, scale=None, compare=True, label="eco"):
    """Setup met in every mode at both corners, with the change from stepping A's slack."""
    sdcs = sdcs or args.sdc
    report.say("setup: every mode at the slow and the fast corner, capacitance scaled as the sign-off does")
    final = timing(args.layout, spef or args.spef, label, args, report, corners, sdcs, scale)
    start = timing(args.start_def, args.start_spef, "start", args, report, corners, sdcs) if compare else {}
    report.say(f"  {'mode':<12} {'corner':<6} {'A setup':>9} {'B setup':>9} {'change':>8} {'B TNS':>9} "
               f"{'B fails':>7} {'A hold':>8} {'B hold':>8}")
    passed = True
    for (mode, corner), figures in final.items():
        before = start.get((mode, corner))
        if before:
            start_setup = f"{before['setup_wns']:9.3f}"
            change = f"{figures['setup_wns'] - before['setup_wns']:+8.3f}"
            start_hold = f"{before['hold_wns']:8.3f}"
        else:
            start_setup, change, start_hold = f"{'-':>9}", f"{'-':>8}", f"{'-':>8}"
        report.say(f"  {mode:<12} {corner:<6} {start_setup} {figures['setup_wns']:9.3f} {change} "
                   f"{figures['setup_tns']:9.3f} {int(figures['setup_violations']):7d} {start_hold} "
                   f"{figures['hold_wns']:8.3f}")
        if figures["unannotated"]:
            report.say(f"  {mode} {corner}: {figures['unannotated']} nets have no parasitics, "
                       f"such as {figures['unannotated_example']}")
            passed = False
        if figures["setup_wns"] < 0.0:
            passed = False
    missing = sum(int(figures["unannotated"]) for figures in final.values())
    report.say(f"{'PASS' if passed else 'FAIL'} setup in {len(final)} modes and corners "
               f"(worst {min(figures['setup_wns'] for figures in final.values()):.3f} ns), "
               + ("every loaded net with parasitics" if not missing else f"{missing} loaded nets without parasitics"))
    return passed


def check_clock(args, report, layout=None, corners=("slow", "fast"), other_modes=True, label="clock"):
    """The clock tree's insertion delay, skew, SRAM clock advance and clock slews, by scripts/clock_check.py."""
    layout = layout or args.layout
    spefs = [scaled_spef(args.spef, corner, args.work / label / "parasitics") for corner in corners]
    command = [sys.executable, str(REPOSITORY / "scripts" / "clock_check.py"), str(layout),
               "--corner", *corners, "--spef", *[str(spef) for spef in spefs],
               "--sdc", str(args.sdc[0]), "--other-sdc", *([str(sdc) for sdc in args.sdc[1:]] if other_modes else []),
               "--max-slew", str(args.max_slew), "--threads", str(args.threads),
               "--sinks", str(args.work / label / "clock_sinks")]
    report.say("clock: " + " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=4 * args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("the clock check ran out of time")
    finally:
        for spef in spefs:
            spef.unlink(missing_ok=True)
    for line in (result.stdout + result.stderr).splitlines():
        report.say(f"  {line}")
    if result.returncode not in (0, 1):
        raise CheckError(f"the clock check could not measure (exit {result.returncode})")
    passed = result.returncode == 0
    report.say(f"{'PASS' if passed else 'FAIL'} clock tree as for stepping A")
    return passed


def broken_layout(source, target, change):
    """A copy of a DEF in which change(name, master, line) may rewrite each component line."""
    inside = False
    with open(source) as text, open(target, "w") as copy:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    line = change(match.group(1).replace("\\", ""), match.group(2), line)
            copy.write(line)
    return target


def clock_on_clock_net(source, target, flop):
    """A copy of a DEF with the flop's clock pin moved from its net onto the first clock net."""
    pin = f"( {flop} CLK )"
    section = False
    removed = added = False
    with open(source) as text, open(target, "w") as copy:
        for line in text:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif section:
                if not removed and pin in line:
                    line = line.replace(" " + pin, "", 1)
                    removed = True
                elif not added and "+ USE CLOCK" in line and line.lstrip().startswith("- "):
                    name = line.split()[1]
                    line = line.replace(f"- {name} ", f"- {name} {pin} ", 1)
                    added = True
            copy.write(line)
    if not (removed and added):
        raise CheckError(f"could not move {pin} onto a clock net")
    return target


def shift_location(line, dx):
    match = PLACEMENT.search(line)
    return line[:match.start(2)] + str(int(match.group(2)) + dx) + line[match.end(2):]


def spef_without_net(source, target):
    """A copy of the parasitics without the first net that has a driver and a load."""
    removed = None
    names = {}
    with open(source) as text, open(target, "w") as copy:
        section = []
        for line in text:
            if removed is None and (section or line.startswith("*D_NET")):
                section.append(line)
                if not line.startswith("*END"):
                    continue
                directions = [entry.split()[2] for entry in section
                              if entry.startswith(("*I ", "*P ")) and len(entry.split()) > 2]
                if "O" in directions and "I" in directions:
                    removed = section[0].split()[1]
                else:
                    copy.writelines(section)
                section = []
                continue
            if removed is None:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            copy.write(line)
    if removed is None:
        raise CheckError(f"{source} has no net with a driver and a load")
    return target, names.get(removed, removed)


def self_test(args, report):
    """Each check on a broken copy of the ECO's layout, where it must fail."""
    layouts = Layouts(args)
    work = args.work / "self_test"
    work.mkdir(parents=True, exist_ok=True)
    broken = work / "broken.def"
    final = layouts.final
    logic = sorted(name for name, cell in final.items()
                   if not layouts.is_fill(cell[0]) and name in layouts.start and cell[1] is not None
                   and cell[0] not in layouts.sequential and not layouts.is_macro(cell[0]))
    flops = sorted(name for name, cell in final.items() if cell[0] in layouts.sequential and name in layouts.start)
    sram = sorted(name for name, cell in final.items() if layouts.is_macro(cell[0]))[0]
    counted = sum(1 for cell in layouts.start.values() if not layouts.is_fill(cell[0]))
    site = 480

    # logic cells one site to the east, half a percent more of the instances than the limit
    step = max(1, int(len(logic) / (counted * (args.max_moved + 0.5) / 100.0)))
    shifted = set(logic[::step])
    flop = flops[len(flops) // 2]
    delay_area = layouts.area("sg13g2_dlygate4sd3_1")
    standard = sum(layouts.area(cell[0]) for cell in final.values()
                   if not layouts.is_fill(cell[0]) and not layouts.is_macro(cell[0]))
    extra = int(standard * (args.max_hold + 1.0) / 100.0 / delay_area) + 1
    resized = {"sg13g2_sdfrbpq_1": "sg13g2_sdfrbpq_2", "sg13g2_sdfrbpq_2": "sg13g2_sdfrbpq_1"}

    def hold_cells(name, master, line):
        if name == logic[0]:
            added = "".join(f"    - {args.hold_prefix}_self_test_{index} sg13g2_dlygate4sd3_1 + PLACED ( 11520 11340 ) N ;\n"
                            for index in range(extra))
            return line + added
        return line

    cases = [
        ("moved", f"{len(shifted)} logic cells moved by one site",
         lambda name, master, line: shift_location(line, site) if name in shifted else line),
        ("frozen", f"flip-flop {flop} moved by one site",
         lambda name, master, line: shift_location(line, site) if name == flop else line),
        ("frozen", f"flip-flop {flop} resized",
         lambda name, master, line: line.replace(f" {master} ", f" {resized.get(master, 'sg13g2_sdfrbp_2')} ", 1)
         if name == flop else line),
        ("frozen", f"flip-flop {flop} renamed",
         lambda name, master, line: line.replace(" - ", " - renamed_", 1) if name == flop else line),
        ("frozen", f"SRAM {sram} moved by one site",
         lambda name, master, line: shift_location(line, site) if name == sram else line),
        ("hold", f"{extra} delay cells added by hold repair", hold_cells),
        ("clock", "every clock buffer cut to the smallest buffer",
         lambda name, master, line: line.replace(f" {master} ", " sg13g2_buf_1 ", 1)
         if name.startswith("clkbuf") else line),
    ]
    # a spare flip-flop whose clock pin is taken off its tie cell and put on a clock net
    spares = sorted(layouts.spares)
    if spares:
        spare = spares[len(spares) // 2]
        cases.append(("frozen", f"spare flip-flop {spare} with its clock on a clock net", spare))
    else:
        report.say("  the layout has no spare flip-flop with a tied clock")
        cases.append(("frozen", "spare flip-flop with its clock on a clock net", None))
    results = []
    for check, what, change in cases:
        report.say(f"=== self-test {check}: {what}")
        try:
            if isinstance(change, str) or change is None:
                if change is None:
                    raise CheckError("no spare flip-flop to break")
                clock_on_clock_net(args.layout, broken, change)
            else:
                broken_layout(args.layout, broken, change)
            if check == "clock":
                passed = check_clock(args, report, layout=broken, corners=("slow",), other_modes=False,
                                     label="self_test_clock")
            else:
                broken_layouts = Layouts.__new__(Layouts)
                broken_layouts.__dict__.update(layouts.__dict__)
                broken_layouts.final = read_components(broken)
                if isinstance(change, str):
                    broken_layouts.spares = read_clock_ties(broken, broken_layouts.final, layouts.prefix)
                if check == "moved":
                    passed = check_moved(broken_layouts, args.max_moved, report)
                elif check == "frozen":
                    passed = check_frozen(broken_layouts, report)
                else:
                    passed = check_hold(broken_layouts, args.hold_prefix, args.max_hold, report)
        except CheckError as error:
            report.say(f"  cannot run: {error}")
            passed = None
        results.append((check, what, passed is False))
    broken.unlink(missing_ok=True)

    # wires three times as heavy as the ECO's, which no layout that meets setup survives
    report.say("=== self-test setup: the ECO's parasitics with three times their capacitance")
    try:
        passed = check_setup(args, report, corners=("slow",), sdcs=args.sdc[:1], scale=3.0, compare=False,
                             label="self_test_setup")
    except CheckError as error:
        report.say(f"  cannot run: {error}")
        passed = None
    results.append(("setup", "three times the capacitance", passed is False))

    # a loaded net left out of the parasitics
    report.say("=== self-test setup: the ECO's parasitics without one loaded net")
    try:
        spef, net = spef_without_net(args.spef, work / "missing_net.spef")
        report.say(f"  {net} left out")
        passed = check_setup(args, report, corners=("slow",), sdcs=args.sdc[:1], spef=spef, compare=False,
                             label="self_test_annotation")
        spef.unlink()
    except CheckError as error:
        report.say(f"  cannot run: {error}")
        passed = None
    results.append(("setup", "a loaded net without parasitics", passed is False))

    report.say("self-test results:")
    for check, what, failed in results:
        report.say(f"  {check}: {what}: {'failed as it must' if failed else 'DID NOT FAIL'}")
    passed = all(failed for _, _, failed in results)
    report.say(f"{'PASS' if passed else 'FAIL'} self-test, {len(results)} broken inputs")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=pathlib.Path, help="the ECO's routed DEF")
    parser.add_argument("--start-def", type=pathlib.Path, required=True, help="stepping A's routed DEF")
    parser.add_argument("--spef", type=pathlib.Path, required=True, help="the ECO's parasitics")
    parser.add_argument("--start-spef", type=pathlib.Path, required=True, help="stepping A's parasitics")
    parser.add_argument("--sdc", type=pathlib.Path, nargs="+", required=True,
                        help="stepping B's constraints of each mode, the functional mode first")
    parser.add_argument("--liberty", nargs="*", help="Liberty files that define the flip-flops (default SLOW_LIB_FILES)")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks to run, with commas between them")
    parser.add_argument("--max-moved", type=float, default=3.0, help="percent of instances")
    parser.add_argument("--max-hold", type=float, default=8.0, help="percent of the standard-cell area")
    parser.add_argument("--max-slew", type=float, default=1.0, help="stepping B's set_max_transition")
    parser.add_argument("--hold-prefix", default=HOLD_PREFIX)
    parser.add_argument("--spare-prefix", default=SPARE_PREFIX)
    parser.add_argument("--new-register", action="append",
                        help="a spare flip-flop of the start layout that the change clocks as a new register (repeatable)")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one timer run")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "pic_b" / "eco_check")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true", help="run each check on a broken copy of the layout instead")
    args = parser.parse_args()
    args.work = args.work.resolve()
    report = Report(args.report)

    if args.self_test:
        try:
            passed = self_test(args, report)
        except CheckError as error:
            report.say(f"FAIL self-test cannot run: {error}")
            passed = False
        report.write()
        return 0 if passed else 1

    only = args.only.split(",")
    unknown = [check for check in only if check not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")
    results = {}
    layouts = None
    for check in only:
        try:
            if check in ("moved", "frozen", "hold") and layouts is None:
                layouts = Layouts(args)
            if check == "moved":
                results[check] = check_moved(layouts, args.max_moved, report)
            elif check == "frozen":
                results[check] = check_frozen(layouts, report)
            elif check == "hold":
                results[check] = check_hold(layouts, args.hold_prefix, args.max_hold, report)
            elif check == "setup":
                results[check] = check_setup(args, report)
            else:
                results[check] = check_clock(args, report)
        except (CheckError, OSError) as error:
            report.say(f"FAIL {check} cannot run: {error}")
            results[check] = False
        report.say()
    failed = [check for check, passed in results.items() if not passed]
    report.say(f"{len(results) - len(failed)} passed, {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else ""))
    report.write()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
