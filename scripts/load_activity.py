#!/usr/bin/env python3
"""Register load activity and clock gate duty of the bench's workload run, from the RTL."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ACTIVITY = ROOT / "scripts" / "activity"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", required=True, help="build folder, outside the repository")
parser.add_argument("--rtl-list", help="file naming the RTL sources one a line, in compile order (default: design.json)")
parser.add_argument("--rst", required=True, help="reStructuredText table to write")
parser.add_argument("--csv", help="CSV to write (default: beside the table)")
parser.add_argument("--require", action="append", default=[], help="one more group or gate that must be reported")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()


def fail(message):
    print(f"load_activity: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# sources
design = json.loads((ROOT / "design.json").read_text())
if args.rtl_list:
    list_path = Path(args.rtl_list).resolve()
    rtl = []
    for line in list_path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            path = Path(line)
            rtl.append(path if path.is_absolute() else list_path.parent / path)
else:
    rtl = [ROOT / name for name in design["files"]]
bench = [ROOT / name for name in design["bench"]["files"]]
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
macros = [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
macros += [kit / f"{name}.v" for name in design["macros"]]
probe = [ROOT / "formal" / "sg13g2_slgcp_1.sv"]
probe += [ACTIVITY / name for name in
          ("pic_activity_counter.sv", "pic_activity_gate.sv", "pic_activity_probe.sv", "pic_activity_top.sv")]
sources = macros + rtl + bench + probe
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail("missing source " + ", ".join(missing))

# build
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
build_command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-DFUNCTIONAL", "--top-module", "pic_activity_top", "-Mdir", str(build / "obj")]
build_command += [str(path) for path in sources]
with open(build / "build.log", "w") as log:
    result = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"build failed, see {build / 'build.log'}")

# workload run, from the repository root where the cases lie
period = design["clocks"][0]["period_ns"]
run_command = [str(build / "obj" / "Vpic_activity_top"), "+test=workload", f"+period_ns={period}"]
with open(build / "workload.log", "w") as log:
    result = subprocess.run(run_command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)
lines = (build / "workload.log").read_text().splitlines()
if result.returncode != 0:
    fail(f"workload run exited with {result.returncode}, see {build / 'workload.log'}")
bench_lines = [line for line in lines if line.startswith("BENCH")]
if not bench_lines or bench_lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
    fail("the bench did not end with BENCH PASS")
figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", "\n".join(lines), re.M))

# counts
count_pattern = re.compile(
    r"^ACTIVITY (change|enable) (\S+) entries (\d+) bits (\d+) run cycles (\d+) events (\d+) entry_sum (\d+) "
    r"entry_max (\d+) span cycles (\d+) events (\d+) entry_sum (\d+) entry_max (\d+)$")
gate_pattern = re.compile(
    r"^ACTIVITY gate (\S+) run cycles (\d+) open (\d+) test_open (\d+) span cycles (\d+) open (\d+) "
    r"all open (\d+) pulses (\d+) run pulses (\d+) span pulses (\d+)$")


def short_name(path):
    name = re.sub(r"^pic_activity_top\.u_bench\.dut\.", "", path)
    name = re.sub(r"^pic_activity_top\.u_probe\.", "", name)
    name = name.replace("__", ".")
    name = re.sub(r"\.u_activity$", "", name)
    return name.replace(".u_activity_", ".")


groups = {}
gates = {}
for line in lines:
    if not line.startswith("ACTIVITY"):
        continue
    match = count_pattern.match(line)
    if match:
        values = [int(value) for value in match.groups()[2:]]
        groups[short_name(match.group(2))] = dict(
            kind=match.group(1), entries=values[0], bits=values[1], cycles=values[2], events=values[3],
            entry_sum=values[4], entry_max=values[5], span_cycles=values[6], span_events=values[7],
            span_entry_sum=values[8], span_entry_max=values[9])
        continue
    match = gate_pattern.match(line)
    if match:
        values = [int(value) for value in match.groups()[1:]]
        name = short_name(match.group(1))
        gates[name] = dict(cycles=values[0], open=values[1], test_open=values[2], span_cycles=values[3],
                           span_open=values[4], all_open=values[5], pulses=values[6], run_pulses=values[7],
                           span_pulses=values[8])
        if values[5] != values[6]:
            fail(f"gate {name} was open in {values[5]} cycles but gave {values[6]} pulses")
        continue
    fail(f"unparsed line: {line}")

# every group and gate of release 1.0 must be there
expected = ["u_code_gate", "u_symbol_gate"] + [f"g_lane[{lane}].u_lane_gate" for lane in range(16)]
for store in ("est_value", "est_present", "carry1", "carry1_valid", "carry2", "carry2_valid", "scan_pending",
              "scan_present", "entry", "estimate_write", "carry_write", "passed", "scan_clear", "term_pipeline",
              "segment_pipeline", "intake", "window_control", "output_scan", "u_term_scale.registers",
              "u_segment_product.registers", "u_term_arbiter.registers", "u_seg_arbiter.registers",
              "u_missing.registers", "u_late.registers", "u_stale.registers", "u_sym_drop.registers"):
    expected.append(f"u_symbol_unit.{store}")
for group in ("user", "finger", "finger_scan", "group_tables", "loader", "pass_slots", "dispatch", "window_control",
              "port_status"):
    expected.append(f"u_sequencer.{group}")
expected += ["u_code_gen.history", "u_code_gen.generators", "u_code_gen.code_port"]
for lane in range(16):
    for group in ("contexts", "term_queue", "regeneration", "despread", "segments"):
        expected.append(f"g_lane[{lane}].u_lane.{group}")
expected += [f"u_regen.{group}" for group in ("chip_pipeline", "prefix", "own_sums", "residual", "output")]
expected += ["u_sample_writer.front_end", "u_sample_writer.read"]
expected += args.require
absent = [name for name in expected if name not in groups and name not in gates]
if absent:
    fail("not reported: " + ", ".join(absent))

core = groups["u_symbol_unit.est_value"]
core_cycles = core["cycles"]
span_cycles = core["span_cycles"]
if core_cycles == 0 or span_cycles == 0:
    fail("no cycle was counted")
front_end = "u_sample_writer.front_end"


def share(count, total):
    return f"{100.0 * count / total:.3f}" if total else "n/a"


# table rows: group, bits, then shares over the run and over the windows' span
rows = []
for name, group in groups.items():
    entries = group["entries"]
    # the front end's counts are per fe_clk cycle, and its span is not marked on that clock
    run_total = group["cycles"]
    span_total = group["span_cycles"] if name != front_end else 0
    row = dict(name=name, kind="load enable" if group["kind"] == "enable" else "register group",
               bits=group["bits"] if group["kind"] == "change" else "",
               run=share(group["events"], run_total), span=share(group["span_events"], span_total),
               entry_mean="", entry_max="")
    if entries > 1:
        row["entry_mean"] = share(group["entry_sum"], entries * run_total)
        row["entry_max"] = share(group["entry_max"], run_total)
    rows.append(row)
for name, gate in gates.items():
    rows.append(dict(name=name, kind="clock gate", bits="", run=share(gate["run_pulses"], core_cycles),
                     span=share(gate["span_pulses"], span_cycles), entry_mean="", entry_max=""))

csv_path = Path(args.csv) if args.csv else Path(args.rst).with_suffix(".csv")
with open(csv_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["name", "kind", "bits", "run_percent", "span_percent", "entry_mean_percent", "entry_max_percent"])
    for row in rows:
        writer.writerow([row[key] for key in ("name", "kind", "bits", "run", "span", "entry_mean", "entry_max")])

header = ["group", "kind", "bits", "run %", "windows %", "entry mean %", "entry max %"]
table = [header] + [[str(row[key]) for key in ("name", "kind", "bits", "run", "span", "entry_mean", "entry_max")]
                    for row in rows]
widths = [max(len(cells[column]) for cells in table) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
for cells in table[1:]:
    text.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
text.append(rule)
Path(args.rst).write_text("\n".join(text) + "\n")

print(f"load_activity: workload BENCH PASS, window_cycles {figures.get('window_cycles', 'n/a')}, "
      f"{core_cycles} core cycles after reset release, {span_cycles} from the first window start to the last window end")
print(f"load_activity: {len(groups)} groups and enables, {len(gates)} clock gates, table {args.rst}, CSV {csv_path}")
