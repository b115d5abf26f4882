#!/usr/bin/env python3
# Four-state simulation of the layout's netlist: control outputs known after each reset
import argparse
import os
import re
import shlex
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import Netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "gate", "gate_reset_bench.sv")
CONTROL_OUTPUTS = ("est_ready", "res_valid", "sym_valid", "reg_ack")
CORE_RESET_STAGE = re.compile(r"(^|\.)u_core_reset\.second\$")


def register_driving(netlist, port):
    net, inversions, kind, where = netlist.source(port)
    if kind != "cell" or not netlist.is_flop(where[0]):
        raise ValueError(f"{port} does not come from a flop through buffers ({kind} {where})")
    return where[0]


def broken_copy(netlist, path, mode):
    """A copy in which one flop has no reset and holds its own output, so it stays unknown."""
    if mode == "output":
        flop = register_driving(netlist, "reg_ack")
        what = f"{flop}, which drives reg_ack, holds itself without reset"
    else:
        matches = [name for name in netlist.instances if CORE_RESET_STAGE.search(name)]
        if len(matches) != 1:
            raise ValueError(f"core reset synchronizer's second stage not found ({len(matches)} matches)")
        flop = matches[0]
        what = f"{flop}, the core reset synchronizer's output stage, holds itself without reset"
    output = netlist.text_of(flop, "Q")
    changes = {"D": output, "RESET_B": "1'b1"}
    if "SCD" in netlist.pins[netlist.cell(flop)]:
        changes["SCD"] = output
    with open(path, "w") as handle:
        handle.write(netlist.edit(flop, changes))
    return what


def simulate(simulator, work, netlist_path, models, cycles, timeout, name, bench=BENCH):
    os.makedirs(work, exist_ok=True)
    top = os.path.join(work, "top.sv")
    with open(top, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\nmodule pic_gate_tb;\n\n"
                     f"  gate_reset_bench #(\n    .FIRST_RUN_CYCLES({cycles[0]}),\n    .RUN_CYCLES({cycles[1]})\n"
                     "  ) bench ();\n\nendmodule\n")
    file_list = os.path.join(work, "files.f")
    gate_netlist.write_file_list(file_list, models + [os.path.abspath(netlist_path), bench, top])
    code, seconds, log = gate_netlist.run_simulator(simulator, file_list, os.path.join(work, "sim.log"), timeout)
    for line in log.splitlines():
        if line.startswith("GATE"):
            print(f"{name}: {line}")
    passed = code == 0 and re.search(r"^GATE PASS", log, re.M) and not re.search(r"^GATE FAIL", log, re.M)
    unknown = {port: int(count) for port, count in re.findall(r"^GATE (\w+) unknown in (\d+) cycles", log, re.M)}
    print(f"{name}: simulator exit {code} after {seconds:.1f} s ({os.path.join(work, 'sim.log')})")
    return bool(passed), unknown, seconds


def main():
    parser = argparse.ArgumentParser(description="control outputs after reset, four-state")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="simulator command line, to which a file list is appended")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--work", default="build/gatesim/reset")
    parser.add_argument("--first-cycles", type=int, default=23000,
                        help="clk cycles after both resets, enough for the restart and a first window")
    parser.add_argument("--cycles", type=int, default=300, help="clk cycles after each reset alone")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bench", default=BENCH, help="reset bench, a patched copy for a stepping of its own")
    parser.add_argument("--self-test", action="store_true",
                        help="the check must fail on copies with an unknown output flop and an unknown reset")
    args = parser.parse_args()

    simulator = shlex.split(args.simulator)
    if not simulator:
        gate_netlist.fail("no simulator command")
    for model in args.models:
        if not os.path.isfile(model):
            gate_netlist.fail(f"no model {model}")
    if not os.path.isfile(args.bench):
        gate_netlist.fail(f"no bench {args.bench}")
    bench = os.path.abspath(args.bench)
    try:
        netlist = Netlist(args.netlist, args.models)
    except (OSError, ValueError) as error:
        gate_netlist.fail(str(error))
    cycles = (args.first_cycles, args.cycles)
    missing = [port for port in CONTROL_OUTPUTS if port not in netlist.ports]
    if missing:
        gate_netlist.fail(f"{args.netlist} has no port {' '.join(missing)}")

    if args.self_test:
        caught = []
        for mode in ("output", "reset-sync"):
            work = os.path.join(args.work, mode)
            os.makedirs(work, exist_ok=True)
            broken_path = os.path.join(work, "broken.v")
            print(f"self-test {mode}: {broken_copy(netlist, broken_path, mode)}")
            passed, unknown, seconds = simulate(simulator, work, broken_path, args.models, cycles, args.timeout,
                                                f"broken {mode}", bench)
            target = ["reg_ack"] if mode == "output" else list(CONTROL_OUTPUTS)
            if not passed and any(unknown.get(port, 0) > 0 for port in target):
                caught.append(mode)
        if len(caught) != 2:
            gate_netlist.fail(f"self-test: only {', '.join(caught) or 'none'} of output, reset-sync caught")
        print("PASS gate reset self-test: an unknown output flop and an unknown core reset both fail")
        return

    passed, unknown, seconds = simulate(simulator, os.path.join(args.work, "run"), args.netlist, args.models,
                                        cycles, args.timeout, "reset", bench)
    if not passed:
        gate_netlist.fail(f"control outputs after reset on {args.netlist}")
    print(f"PASS gate reset: {', '.join(CONTROL_OUTPUTS)} known after both resets, rst_n alone and fe_rst_n alone, "
          f"and the reads of ID, CTRL and STATUS after each release ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
