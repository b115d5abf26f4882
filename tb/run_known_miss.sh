#!/bin/sh
# Runs the listed known miss; exits 0 only while the testbench still reports it as a failure.
set -u
cd "$(dirname "$0")/.."

test_name=stage2_source
case_folder=tests/cases/$test_name
work=build/bench/known_miss

echo "KNOWN MISS $test_name: stage 2 regenerates every symbol from its stage-1 estimate, which the present design does not do"

for file in samples.hex stimulus.txt expect_res.hex expect_sym.hex case.txt; do
  if [ ! -f "$case_folder/$file" ]; then
    echo "KNOWN MISS $test_name: $case_folder/$file is missing, so the miss is not shown"
    exit 1
  fi
done

design=${DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "KNOWN MISS $test_name: $design is missing, so the miss is not shown"
  exit 1
fi
mkdir -p "$work"

# sources and clock period as the sign-off reads them, with the kit's models of the macros
# and of the clock gate cell
python3 - "$design" "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref" >"$work/settings" 2>&1 <<'EOF' || { cat "$work/settings"; exit 1; }
import json, os, sys
design = json.load(open(sys.argv[1]))
kit = sys.argv[2]
bench = design["bench"]
models = []
if design.get("macros"):
    models += [kit + "/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               kit + "/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [kit + "/sg13g2_sram/verilog/%s.v" % macro for macro in design["macros"]]
models += [kit + "/sg13g2_stdcell/verilog/sg13g2_udp.v", kit + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
for model in models:
    if not os.path.isfile(model):
        sys.exit("model %s is missing" % model)
files = design["files"] + models + bench["files"]
include = design.get("inc") or []
include += bench.get("inc") or []
print("files='%s'" % " ".join(files))
print("include='%s'" % " ".join("-I" + folder for folder in include))
print("top=%s" % bench["top"])
print("period=%s" % design["clocks"][0]["period_ns"])
EOF
. "./$work/settings"

# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs 4 --top-module "$top" \
    $include $files --Mdir "$work" -o bench >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "KNOWN MISS $test_name: the testbench did not build, so the miss is not shown"
  exit 1
fi

"$work/bench" "+test=$test_name" "+period_ns=$period" >"$work/run.log" 2>&1
grep -E "^(ERROR|BENCH|FIGURE)" "$work/run.log" | head -40

# a case that cannot be read or a hang is not the known miss
if grep -q -E "cannot open|not understood|watchdog|never acknowledged|ran out" "$work/run.log"; then
  echo "KNOWN MISS $test_name: the run failed for another reason"
  exit 1
fi
if grep -q "BENCH FAIL" "$work/run.log" && ! grep -q "^BENCH PASS" "$work/run.log"; then
  echo "KNOWN MISS $test_name: still failing, as listed"
  exit 0
fi
echo "KNOWN MISS $test_name: the run did not fail; the design may now meet it, so take it off the list"
exit 1
