#!/usr/bin/env python3
"""Run the lane miter against a mutated copy of the lane and pass only on a proof."""

import argparse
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
SOURCES = ["pic_pkg.sv", "pic_reset_sync.sv", "pic_lane.sv"]

# stuck-at mutants of the slot state block: the statement that locates each, and the expression
MUTANTS = {
    "walk": ("walk_skip && walk_slot == s[0]", "walk_slot == s[0]"),
    "finish": ("walk_last && term_slot == s[0]", "term_slot == s[0]"),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=str(ROOT / "build" / "formal"))
parser.add_argument("--revision", default="8cd2485", help="commit of the RTL, or 'work' for the working tree")
parser.add_argument("--mutant", choices=sorted(MUTANTS), default="walk")
parser.add_argument("--task", choices=["prove", "pdr", "outputs", "free", "cover"], default="prove")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

# RTL of the chosen revision
build = Path(args.build).resolve() / args.revision
rtl = build / "rtl"
rtl.mkdir(parents=True, exist_ok=True)
for name in SOURCES:
    if args.revision == "work":
        text = (ROOT / "rtl" / name).read_text()
    else:
        text = subprocess.run(["git", "show", f"{args.revision}:rtl/{name}"], cwd=ROOT,
                              check=True, capture_output=True, text=True).stdout
    (rtl / name).write_text(text)

# mutated copy
statement, expression = MUTANTS[args.mutant]
lines = (rtl / "pic_lane.sv").read_text().splitlines(keepends=True)
found = [n for n, line in enumerate(lines) if statement in line]
if len(found) != 1 or lines[found[0]].count(expression) != 1:
    sys.exit(f"pic_lane.sv: '{statement}' found on {len(found)} lines, expected one")
line_number = found[0] + 1
lines[found[0]] = lines[found[0]].replace(expression, "1'b1")

text = "".join(lines)
text, renamed = re.subn(r"^module pic_lane\b", "module pic_lane_mutant", text, flags=re.MULTILINE)
if renamed != 1:
    sys.exit("pic_lane.sv: module header not found")

mutant_dir = build / args.mutant
mutant_dir.mkdir(parents=True, exist_ok=True)
mutant = mutant_dir / "pic_lane_mutant.sv"
mutant.write_text(text)
print(f"mutant {args.mutant} of {args.revision}: pic_lane.sv:{line_number}: '{expression}' replaced by 1'b1")

# A lane with clock gates (release 1.1 on) gets its gate wrapper and a model of the kit's gate
# cell, and the run models every clock edge (multiclock), since the gates make clocks of their own.
job = FORMAL / "pic_lane_mutant.sby"
gated = "pic_clock_gate" in (rtl / "pic_lane.sv").read_text()
if gated:
    if args.revision == "work":
        text = (ROOT / "rtl" / "pic_clock_gate.sv").read_text()
    else:
        text = subprocess.run(["git", "show", f"{args.revision}:rtl/pic_clock_gate.sv"], cwd=ROOT,
                              check=True, capture_output=True, text=True).stdout
    (rtl / "pic_clock_gate.sv").write_text(text)
    text = job.read_text()
    text = text.replace("[options]\n", "[options]\nmulticlock on\n", 1)
    text, reads = re.subn(r"read_slang (.*?)pic_lane\.sv ",
                          r"read_slang -D LANE_TEST_ENABLE \1pic_clock_gate.sv sg13g2_slgcp_1.sv pic_lane.sv ", text)
    if reads != 3:
        sys.exit("pic_lane_mutant.sby: the read lines have changed")
    head, files = text.split("[files]\n")
    files = files.replace("pic_lane_miter.sv\n", f"pic_lane_miter.sv {FORMAL / 'pic_lane_miter.sv'}\n", 1)
    text = head + "[files]\n" + files
    text += f"pic_clock_gate.sv {rtl / 'pic_clock_gate.sv'}\nsg13g2_slgcp_1.sv {FORMAL / 'sg13g2_slgcp_1.sv'}\n"
    job = mutant_dir / "pic_lane_mutant_gated.sby"
    job.write_text(text)

# The solvers run at most four processes, and abc needs a short temporary path.
environment = dict(os.environ, PIC_LANE_RTL=str(rtl), PIC_LANE_MUTANT=str(mutant), TMPDIR="/tmp")
workdir = mutant_dir / args.task
shutil.rmtree(workdir, ignore_errors=True)
command = ["sby", "-f", "-j", "4", "-d", str(workdir), str(job), args.task]
print(" ".join(command))

# The run gets its own process group, so that a time-out also ends the solvers.
start = time.monotonic()
process = subprocess.Popen(command, cwd=job.parent, env=environment, start_new_session=True,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
try:
    output, _ = process.communicate(timeout=args.timeout)
except subprocess.TimeoutExpired:
    os.killpg(process.pid, signal.SIGTERM)
    process.communicate()
    sys.exit(f"no result within {args.timeout} s, which is a failure")
elapsed = time.monotonic() - start

for line in output.splitlines():
    if re.search(r"summary|Assert failed|induction|DONE|ERROR", line):
        print(line)

status_file = workdir / "status"
status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
print(f"{args.task} on mutant {args.mutant}: {status} in {elapsed:.0f} s")

# Only a proof passes. A bounded task or a cover that found nothing wrong is not one.
if status != "PASS" or process.returncode != 0:
    sys.exit(1)
if args.task in ("outputs", "free", "cover"):
    print("not a proof")
    sys.exit(3)
