#!/usr/bin/env python3
"""Proof of stepping C's STATUS.error on the patched RTL, or its self-test on planted faults."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

TASKS = ("seq", "sym", "port")

# every property of status_c_check.sv, by the task that proves it
PROPERTIES = {
    "seq": ["error_set", "error_cleared", "error_held", "error_reset", "late_counts",
            "abandoned_counts", "res_drop_counts", "res_drop_clear_wins", "late_saturated",
            "abandoned_saturated", "res_drop_saturated", "status_read", "id_read"],
    "port": ["no_late_on_write", "no_abandon_on_write"],
    "sym": ["sym_event_is_count", "sym_counts", "sym_clear_keeps", "sym_saturated",
            "sym_event_counts"],
}

RTL_FILES = ["pic_pkg.sv", "pic_sync.sv", "pic_clock_gate.sv", "pic_sram_1p_64x64.sv",
             "pic_round_robin.sv", "pic_term_scale.sv", "pic_segment_product.sv",
             "pic_status_counter.sv", "pic_sequencer.sv", "pic_symbol_unit.sv"]
FORMAL_FILES = ["status_c.sby", "status_c_check.sv", "sg13g2_slgcp_1.sv",
                "sram_1p_64x64_blackbox.sv"]

# (name, task, file, text, replacement, property that must fail)
FAULTS = [
    ("clear before event", "seq", "pic_sequencer.sv",
     "    end else if (status_event) begin\n      status_error <= 1'b1;\n"
     "    end else if (write_strobe && port_addr == 8'h02) begin\n      status_error <= 1'b0;\n",
     "    end else if (write_strobe && port_addr == 8'h02) begin\n      status_error <= 1'b0;\n"
     "    end else if (status_event) begin\n      status_error <= 1'b1;\n",
     "error_set"),
    ("SYM_DROP event left out", "seq", "pic_sequencer.sv",
     "assign status_event = window_drop || abandon || output_drop || sym_drop_event;",
     "assign status_event = window_drop || abandon || output_drop;",
     "error_set"),
    ("residual cut left out", "seq", "pic_sequencer.sv",
     "assign status_event = window_drop || abandon || output_drop || sym_drop_event;",
     "assign status_event = window_drop || abandon || sym_drop_event;",
     "error_set"),
    ("write to STATUS ignored", "seq", "pic_sequencer.sv",
     "    end else if (write_strobe && port_addr == 8'h02) begin\n      status_error <= 1'b0;\n",
     "    end else if (write_strobe && port_addr == 8'h02) begin\n      status_error <= status_error;\n",
     "error_cleared"),
    ("clear at another address", "seq", "pic_sequencer.sv",
     "    end else if (write_strobe && port_addr == 8'h02) begin\n      status_error <= 1'b0;\n",
     "    end else if (write_strobe && (port_addr == 8'h02 || port_addr == 8'h03)) begin\n      status_error <= 1'b0;\n",
     "error_held"),
    ("bit set to 1 by reset", "seq", "pic_sequencer.sv",
     "    if (!rst_n) begin\n      status_error <= 1'b0;\n",
     "    if (!rst_n) begin\n      status_error <= 1'b1;\n",
     "error_reset"),
    ("RES_DROP clear loses to its event", "seq", "pic_sequencer.sv",
     "        res_drop_count <= '0;\n",
     "        res_drop_count <= saturate_add(16'd0, 2'(window_drop) + 2'(output_drop));\n",
     "res_drop_clear_wins"),
    ("ABANDONED counts late windows", "seq", "pic_sequencer.sv",
     "abandoned_count <= saturate_add(abandoned_count, 2'(abandon));",
     "abandoned_count <= saturate_add(abandoned_count, 2'(window_drop));",
     "abandoned_counts"),
    ("LATE_WINDOW wraps at 0xFFFF", "seq", "pic_sequencer.sv",
     "late_window_count <= saturate_add(late_window_count, 2'(window_drop));",
     "late_window_count <= late_window_count + 16'(window_drop);",
     "late_saturated"),
    ("bit read at STATUS[2]", "seq", "pic_sequencer.sv",
     "{28'd0, status_error, 1'b0, hold,",
     "{28'd0, 1'b0, status_error, hold,",
     "status_read"),
    ("ID[15:8] left at 0x01", "seq", "pic_sequencer.sv",
     "{16'h5049, 8'h02, 8'(LANES)}",
     "{16'h5049, 8'h01, 8'(LANES)}",
     "id_read"),
    ("late window outside windows", "port", "pic_sequencer.sv",
     "assign window_drop = tick_use && (processing || tick_pending);",
     "assign window_drop = tick_use && (processing || tick_pending || port_state != PORT_IDLE);",
     "no_late_on_write"),
    ("abandon outside windows", "port", "pic_sequencer.sv",
     "assign abandon = hold && processing;",
     "assign abandon = hold && (processing || port_state != PORT_IDLE);",
     "no_abandon_on_write"),
    ("SYM_DROP event on every drop scan", "sym", "pic_symbol_unit.sv",
     "assign sym_drop_event = drop_step != 7'd0;",
     "assign sym_drop_event = drop_scan;",
     "sym_event_is_count"),
    ("SYM_DROP leaves 0xFFFF on an event", "sym", "pic_status_counter.sv",
     "count <= sum[16] ? 16'hffff : sum[15:0];",
     "count <= (base == 16'hffff) ? 16'd0 : sum[16] ? 16'hffff : sum[15:0];",
     "sym_saturated"),
    ("SYM_DROP misses single drops", "sym", "pic_status_counter.sv",
     "end else if (clear || step != '0) begin",
     "end else if (clear || step > 1) begin",
     "sym_event_counts"),
    ("SYM_DROP's base[15] stuck at 0 (the sign-off's survivor 13)", "sym", "pic_status_counter.sv",
     "assign base = clear ? 16'd0 : count;",
     "assign base = clear ? 16'd0 : {1'b0, count[14:0]};",
     "sym_counts"),
    ("SYM_DROP clear loses the cycle's count", "sym", "pic_status_counter.sv",
     "assign sum = {1'b0, base} + 17'(step);",
     "assign sum = {1'b0, base} + (clear ? 17'd0 : 17'(step));",
     "sym_clear_keeps"),
]


def prepare(work, rtl, formal, fault=None):
    """Copies the RTL and the proof's files into work/, with one fault planted if given."""
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "rtl"))
    for name in RTL_FILES:
        shutil.copyfile(os.path.join(rtl, name), os.path.join(work, "rtl", name))
    for name in FORMAL_FILES:
        shutil.copyfile(os.path.join(formal, name), os.path.join(work, name))
    if fault:
        _, _, path, text, replacement, _ = fault
        target = os.path.join(work, "rtl", path)
        source = open(target).read()
        count = source.count(text)
        if count != 1:
            raise RuntimeError(f"{path}: the fault's text stands {count} times, not once")
        open(target, "w").write(source.replace(text, replacement))


def run_task(work, task, timeout):
    """Runs one task; returns (status, failed properties, seconds, log)."""
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "status_c.sby", task], cwd=work, capture_output=True,
                                text=True, timeout=timeout)
        log = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        return "TIMEOUT", [], time.time() - start, log
    except OSError as error:
        return "ERROR", [], time.time() - start, f"sby could not start: {error}"
    seconds = time.time() - start
    done = re.search(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)[^)]*\)", log)
    status = done.group(1) if done else "ERROR"
    if status == "PASS" and code != 0:
        status = "ERROR"
    failed = sorted(set(re.findall(r"failed assertion \S*\.\\?u_status_c_\w+_check\.(\w+) at", log)))
    return status, failed, seconds, log


def model_properties(work, task):
    """Names of the properties that the task's model holds."""
    # the model that the task's engine reads: SMT-LIB for induction, the AIGER map for PDR
    model = os.path.join(work, f"status_c_{task}", "model")
    paths = [os.path.join(model, name) for name in ("design_smt2.smt2", "design_aiger.ywa")]
    paths = [path for path in paths if os.path.exists(path)]
    if not paths:
        return None
    text = open(paths[0]).read()
    return [name for name in PROPERTIES[task] if re.search(r"\b%s\b" % re.escape(name), text)]


def proof(args, lines):
    ok = True
    work = os.path.join(args.work, "proof")
    prepare(work, args.rtl, args.formal)
    for task in TASKS:
        status, failed, seconds, log = run_task(work, task, args.timeout)
        open(os.path.join(args.work, f"proof_{task}.log"), "w").write(log)
        present = model_properties(work, task)
        missing = [name for name in PROPERTIES[task] if present is None or name not in present]
        verdict = "PASS" if status == "PASS" and not missing else "FAIL"
        ok = ok and verdict == "PASS"
        lines.append(f"{verdict} task {task}: sby {status} in {seconds:.0f} s, "
                     f"{len(PROPERTIES[task]) - len(missing)} of {len(PROPERTIES[task])} properties in the model"
                     + (f", missing {' '.join(missing)}" if missing else "")
                     + (f", failed {' '.join(failed)}" if failed else ""))
    return ok


def run_fault(args, index, fault):
    """Plants one fault and runs its task; returns (caught, report line)."""
    name, task, _, _, _, expected = fault
    work = os.path.join(args.work, f"fault_{index:02d}")
    try:
        prepare(work, args.rtl, args.formal, fault)
    except (RuntimeError, OSError) as error:
        return False, f"FAIL fault {index} ({name}): not planted: {error}"
    status, failed, seconds, log = run_task(work, task, args.timeout)
    open(os.path.join(work, "sby.log"), "w").write(log)
    caught = status == "FAIL" and expected in failed
    return caught, (f"{'PASS' if caught else 'FAIL'} fault {index} ({name}): sby {status} in {seconds:.0f} s, "
                    f"failed {' '.join(failed) if failed else 'nothing'}; expected {expected}")


def self_test(args, lines):
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_fault(args, *item), enumerate(FAULTS)))
    lines.extend(line for _, line in results)
    return all(caught for caught, _ in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--formal", default="formal", help="folder of the proof's files")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each sby run")
    parser.add_argument("--jobs", type=int, default=4, help="faults run side by side in the self-test")
    args = parser.parse_args()

    if os.path.exists(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    lines = []
    try:
        ok = self_test(args, lines) if args.self_test else proof(args, lines)
    except (RuntimeError, OSError) as error:
        lines.append(f"FAIL could not run: {error}")
        ok = False
    kind = "self-test of the STATUS.error proof" if args.self_test else "STATUS.error proof"
    lines.append(f"{'PASS' if ok else 'FAIL'} {kind}")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
