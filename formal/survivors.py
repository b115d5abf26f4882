#!/usr/bin/env python3
"""Prove survivors 17, 102 and 110 of the RTL 1.1 draw equal to the RTL, and see their self-tests fail."""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
ROOT = FORMAL.parent
RTL_FILES = ["pic_pkg.sv", "pic_sync.sv", "pic_reset_sync.sv", "pic_clock_gate.sv",
             "pic_sram_1p_64x64.sv", "pic_sequencer.sv", "pic_lane.sv"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=str(ROOT / "build" / "formal_survivors"))
parser.add_argument("--timeout", type=int, default=960, help="seconds before a task is ended, beyond its job's own 900")
parser.add_argument("--jobs", type=int, default=4, help="tasks run at once, one solver each")
parser.add_argument("--survivor", choices=["17", "102", "110"], action="append")
args = parser.parse_args()


def edit(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"{where}: the text to mutate is found {text.count(old)} times, expected once")
    return text.replace(old, new)


build = Path(args.build).resolve()
rtl = build / "rtl"
shutil.rmtree(build, ignore_errors=True)
rtl.mkdir(parents=True)
for name in RTL_FILES:
    shutil.copy(ROOT / "rtl" / name, rtl / name)
sync = (rtl / "pic_sync.sv").read_text()
sequencer = (rtl / "pic_sequencer.sv").read_text()
lane = (rtl / "pic_lane.sv").read_text()
mutants = {}

# 17: the hold synchronizer's output loses its reset, so it loads its first stage at every
# edge, in reset too, as the sign-off's mutant does
text = edit(sync, "module pic_sync #(", "module pic_sync_mutant #(", "17")
text = edit(text, "      q <= '0;\n", "", "17")
unreset = edit(text, "      q <= first;\n", "", "17")
unreset = edit(unreset, "\nendmodule", "\n  // mutant: no reset\n  always_ff @(posedge clk) begin\n    q <= first;\n  end\n\nendmodule", "17")
stuck = edit(sync, "module pic_sync #(", "module pic_sync_mutant #(", "17 self-test")
stuck = edit(stuck, "      q <= first;\n", "      // self-test: stuck at 1\n      q <= 1'b1;\n", "17 self-test")
hold = edit(sequencer, "module pic_sequencer\n", "module pic_sequencer_mutant\n", "17")
hold = edit(hold, "  pic_sync #(\n    .WIDTH(1)\n  ) u_hold_sync (", "  pic_sync_mutant #(\n    .WIDTH(1)\n  ) u_hold_sync (", "17")
mutants["17"] = {"pic_sync_survivor.sv": unreset, "pic_sync_selftest.sv": stuck, "pic_sequencer_mutant.sv": hold}

# 110: candidate_first drops to 0 where the dispatch states IDLE and DONE hold it; the
# self-test drops it where RUN holds it for a stalled chip
renamed = edit(sequencer, "module pic_sequencer\n", "module pic_sequencer_mutant\n", "110")
text = edit(renamed, "        DISPATCH_IDLE: begin\n",
            "        DISPATCH_IDLE: begin\n          // mutant: not held\n          candidate_first <= 1'b0;\n", "110")
text = edit(text, "        default: begin\n        end\n      endcase\n\n      // drain, then release",
            "        default: begin\n          // mutant: not held\n          candidate_first <= 1'b0;\n        end\n      endcase\n\n"
            "      // drain, then release", "110")
stalled = edit(renamed, "              candidate_last <= dispatch_parity ? (candidate_chip == 7'd1) : (candidate_chip == 7'd126);\n"
               "            end\n          end\n        end\n",
               "              candidate_last <= dispatch_parity ? (candidate_chip == 7'd1) : (candidate_chip == 7'd126);\n"
               "            end\n          end else begin\n            // self-test: not held\n            candidate_first <= 1'b0;\n"
               "          end\n        end\n", "110 self-test")
mutants["110"] = {"pic_sequencer_survivor.sv": text, "pic_sequencer_selftest.sv": stalled}

# 102: slot 1's context_active loses its reset in lane 14, while clear and load still write
# it; slot 0 the same way as a second case, and the self-test holds slot 1 at 1
text = edit(lane, "module pic_lane\n", "module pic_lane_mutant\n", "102")
text = edit(text, "        context_active[s] <= load_active;\n", "", "102")
if text.count("        context_active[s] <= 1'b0;\n") != 2:
    sys.exit("102: the reset and clear of context_active have changed")
text = text.replace("        context_active[s] <= 1'b0;\n", "")


def slot_blocks(free, label, free_body=None):
    """context_active with the slot 'free' written outside the reset, and the other slot as in the RTL."""
    kept = 1 - free
    if free_body is None:
        free_body = (f"    if (clear) begin\n      context_active[{free}] <= 1'b0;\n"
                     f"    end else if (load_enable && load_slot == 1'b{free}) begin\n"
                     f"      context_active[{free}] <= load_active;\n    end\n")
    blocks = [f"""  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_active[{kept}] <= 1'b0;
    end else if (clear) begin
      context_active[{kept}] <= 1'b0;
    end else if (load_enable && load_slot == 1'b{kept}) begin
      context_active[{kept}] <= load_active;
    end
  end
""", f"""  always_ff @(posedge context_clk) begin
{free_body}  end
"""]
    return f"  // {label}\n" + "\n".join(blocks if free == 1 else blocks[::-1]) + "\n"


anchor = "  // Chip k starts a symbol of the finger"
unreset = edit(text, anchor, slot_blocks(1, "mutant: slot 1 without its reset") + anchor, "102")
slot0 = edit(text, anchor, slot_blocks(0, "mutant: slot 0 without its reset") + anchor, "102 slot 0")
stuck = edit(text, anchor, slot_blocks(1, "self-test: slot 1 stuck at 1", "    context_active[1] <= 1'b1;\n") + anchor,
             "102 self-test")
mutants["102"] = {"pic_lane_survivor.sv": unreset, "pic_lane_survivor_slot0.sv": slot0, "pic_lane_selftest.sv": stuck}

# The rest of the block's side of the two environments: the sequencer clears a lane before any
# chip reaches it (102), and the lane reads each first flag only with its valid (110). The second
# lane copy sees a free flag while the valid is low; the self-tests dispatch outside windows and
# read the candidate's first flag without its valid.
guarantees = {}
guarantees["pic_sequencer_unclear.sv"] = edit(
    sequencer, "  assign dispatch = candidate_valid && since_dispatch >= gap_needed && !stall_any && !stall_second && !abandon;",
    "  // self-test: dispatch outside windows\n  assign dispatch = !abandon;", "102 guarantee")
seen = """  // first flags as this copy sees them: free while the valid is low
  logic candidate_first_free;
  logic tap_first_free;
  logic accumulate_first_free;
  logic candidate_first_seen;
  logic tap_first_seen;
  logic accumulate_first_seen;

  assign candidate_first_seen = candidate_valid ? candidate_first : candidate_first_free;
  assign tap_first_seen = tap_valid ? tap_first : tap_first_free;
  assign accumulate_first_seen = accumulate_valid ? accumulate_first : accumulate_first_free;

"""


def first_free(text):
    text = edit(text, "module pic_lane\n", "module pic_lane_mutant\n", "110 guarantee")
    text = edit(text, "  logic candidate_start;\n", seen + "  logic candidate_start;\n", "110 guarantee")
    text = edit(text, "assign candidate_start = candidate_first ||", "assign candidate_start = candidate_first_seen ||",
                "110 guarantee")
    text = edit(text, "assign tap_start = tap_first ||", "assign tap_start = tap_first_seen ||", "110 guarantee")
    text = edit(text, "assign accumulate_start = accumulate_first ||", "assign accumulate_start = accumulate_first_seen ||",
                "110 guarantee")
    text = edit(text, "end else if (accumulate_first) begin", "end else if (accumulate_first_seen) begin", "110 guarantee")
    if re.search(r"\b(candidate|tap|accumulate)_first\b(?!_)", text.split(seen)[1]):
        sys.exit("110 guarantee: the lane reads a first flag in a place the copy does not cover")
    return text


fault = edit(lane, "assign decided_start = dispatch && candidate_use && candidate_start;",
             "// self-test: read without the valid\n  assign decided_start = dispatch && candidate_start;", "110 guarantee")
guarantees["pic_lane_first_free.sv"] = first_free(lane)
guarantees["pic_lane_first_fault.sv"] = fault
guarantees["pic_lane_first_fault_free.sv"] = first_free(fault)

# tasks, their jobs and the result each must give
TASKS = [
    ("17", "17", "proof", "PASS"),
    ("17", "17", "selftest", "FAIL"),
    ("110", "110", "gated", "PASS"),
    ("110", "110", "open", "PASS"),
    ("110", "110", "selftest", "FAIL"),
    ("110", "110", "unmasked", "FAIL"),
    ("110", "guarantees", "first", "PASS"),
    ("110", "guarantees", "first_selftest", "FAIL"),
    ("102", "102", "proof", "PASS"),
    ("102", "102", "slot0", "PASS"),
    ("102", "102", "selftest", "FAIL"),
    ("102", "102", "unassumed", "FAIL"),
    ("102", "guarantees", "clear", "PASS"),
    ("102", "guarantees", "clear_selftest", "FAIL"),
]
chosen = args.survivor or ["17", "110", "102"]
for survivor in chosen:
    folder = build / survivor
    folder.mkdir()
    for name, text in mutants[survivor].items():
        (folder / name).write_text(text)
(build / "guarantees").mkdir()
for name, text in guarantees.items():
    (build / "guarantees" / name).write_text(text)


def run(survivor, job_name, task):
    job = FORMAL / f"pic_survivor_{job_name}.sby"
    workdir = build / survivor / task
    environment = dict(os.environ, SURVIVOR_RTL=str(rtl), SURVIVOR_MUTANTS=str(build / survivor),
                       SURVIVOR_GUARANTEES=str(build / "guarantees"), TMPDIR="/tmp")
    command = ["sby", "-f", "-j", "1", "-d", str(workdir), str(job), task]
    start = time.monotonic()

    # Each run has its own process group, so that a time-out also ends its solver.
    process = subprocess.Popen(command, cwd=FORMAL, env=environment, start_new_session=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        output, _ = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        output += "\nno result in time\n"
    elapsed = time.monotonic() - start
    (build / survivor / f"{task}.log").write_text(output)
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return status, elapsed, output


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    runs = {(survivor, task): pool.submit(run, survivor, job_name, task)
            for survivor, job_name, task, _ in TASKS if survivor in chosen}

# A proof passes only as PASS, and a self-test or dropped assumption only as FAIL with a
# failed assertion; an error, time-out or unknown result fails either way.
failures = 0
for survivor, _, task, expected in TASKS:
    if survivor not in chosen:
        continue
    status, elapsed, output = runs[(survivor, task)].result()
    failed = re.findall(r"summary:\s+failed assertion \S+ at (\S+?):(\d+)\.\S*(?: step (\d+))?", output)
    verdict = "ok" if status == expected and (expected == "PASS" or failed) else "WRONG"
    print(f"{survivor:>4} {task:<14} expected {expected}, got {status} in {elapsed:.0f} s  {verdict}")
    for source, line, step in failed[:3]:
        lines = (FORMAL / Path(source).name).read_text().splitlines()
        print(f"       step {step}: {source}:{line}: {lines[int(line) - 1].strip()}")
    if verdict != "ok":
        failures += 1

if failures:
    sys.exit(f"{failures} of the survivor tasks did not give their result")
print("survivors 17, 110 and 102 proved, and every self-test failed")
