#!/usr/bin/env python3
# Scan chains of the layout's netlist, traced and then flushed in the simulator
import argparse
import glob
import os
import re
import shlex
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import CLOCK_GATE, Netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "gate", "scan_shift_bench.sv")
CHAIN_CLOCKS = ["clk"] * 7 + ["fe_clk"]
SCAN_ENABLE = "scan_en"
SYNCHRONIZERS = ("pic_sync", "pic_reset_sync")
# A scan flop with this prefix whose clock pin a tie cell holds is a spare, off every chain.
SPARE_PREFIX = "spare_"


def synchronizer_instances():
    """Instance names of the synchronizer wrappers in the RTL."""
    names = set()
    pattern = re.compile(r"\b(%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % "|".join(SYNCHRONIZERS))
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        names.update(match.group(2) for match in pattern.finditer(text))
    if not names:
        raise ValueError("no synchronizer instances found in the RTL")
    return names


def first_stage(name, synchronizers):
    return any(re.search(r"(^|\.)%s\.first(\[\d+\])?\$" % re.escape(inst), name) for inst in synchronizers)


def clock_source(netlist, net, cache):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    inversions = 0
    gates = []
    seen = []
    while True:
        if net in cache:
            port, more, gates_more = cache[net]
            result = (port, inversions + more, gates + gates_more)
            break
        seen.append((net, inversions, list(gates)))
        net, count, kind, where = netlist.source(net)
        inversions += count
        if kind == "port":
            result = (where, inversions, gates)
            break
        if kind == "cell" and CLOCK_GATE.match(netlist.cell(where[0])):
            gates.append(where[0])
            net = netlist.net(where[0], "CLK")
            continue
        result = (f"{kind} {where or ''} at {net}".strip(), inversions, gates)
        break
    port, total, all_gates = result
    for name, count, gates_before in seen:
        cache[name] = (port, total - count, all_gates[len(gates_before):])
    return result


def is_spare(netlist, name):
    """A flop named as a spare whose clock is a constant."""
    if not name.startswith(SPARE_PREFIX):
        return False
    clock = netlist.net(name, "CLK")
    return clock is not None and netlist.source(clock)[2] == "constant"


def trace(netlist, chain_clocks, spares=None):
    """Every chain from its scan output back to its scan input, with the faults found.

    Spare flops found off the chains are added to the list spares, where one is given."""
    synchronizers = synchronizer_instances()
    faults = []
    chains = []
    clock_cache = {}
    owner = {}
    gate_checked = {}
    for index, expected_clock in enumerate(chain_clocks):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        chain = {"index": index, "flops": [], "inversions": 0, "clock": None, "ok": False}
        chains.append(chain)
        if scan_out not in netlist.ports or scan_in not in netlist.ports:
            faults.append(f"chain {index}: no port {scan_out} or {scan_in}")
            continue
        net = scan_out
        while True:
            net, count, kind, where = netlist.source(net)
            chain["inversions"] += count
            if kind == "port" and where == scan_in:
                chain["ok"] = True
                break
            if kind == "cell" and netlist.is_scan_flop(where[0]) and where[1] in ("Q", "Q_N"):
                flop = where[0]
                if flop in owner:
                    faults.append(f"chain {index}: {flop} is already in chain {owner[flop]}")
                    break
                owner[flop] = index
                chain["flops"].append(flop)
                chain["inversions"] += where[1] == "Q_N"
                net = netlist.net(flop, "SCD")
                if net is None:
                    faults.append(f"chain {index}: {flop} has no scan input")
                    break
                continue
            position = len(chain["flops"])
            faults.append(f"chain {index} broken {position} flops before {scan_out}: "
                          f"net {net} comes from {kind} {where if where is not None else ''}".rstrip())
            break
        chain["flops"].reverse()
        if not chain["ok"]:
            continue
        if not chain["flops"]:
            faults.append(f"chain {index}: no flop between {scan_in} and {scan_out}")
            continue

        # clock, scan enable and clock gates of every flop
        clocks = {}
        for flop in chain["flops"]:
            port, inversions, gates = clock_source(netlist, netlist.net(flop, "CLK"), clock_cache)
            clocks.setdefault((port, inversions % 2), []).append(flop)
            enable, count, kind, where = netlist.source(netlist.net(flop, "SCE"))
            if kind != "port" or where != SCAN_ENABLE or count % 2:
                faults.append(f"chain {index}: scan enable of {flop} comes from {kind} {where}")
            for gate in gates:
                if gate not in gate_checked:
                    enable, count, kind, where = netlist.source(netlist.net(gate, "SCE"))
                    gate_checked[gate] = kind == "port" and where == SCAN_ENABLE and count % 2 == 0
                    if not gate_checked[gate]:
                        faults.append(f"clock gate {gate} is not opened by {SCAN_ENABLE} (test enable from {kind} {where})")
        ordered = sorted(clocks.items(), key=lambda item: -len(item[1]))
        (port, inverted), members = ordered[0]
        chain["clock"] = port + (" inverted" if inverted else "")
        if len(ordered) > 1:
            for (other, other_inverted), flops in ordered[1:]:
                faults.append(f"chain {index}: {len(flops)} flops on {other}{' inverted' if other_inverted else ''} "
                              f"among {len(members)} on {chain['clock']} (first {flops[0]})")
        if chain["clock"] != expected_clock:
            faults.append(f"chain {index}: clock {chain['clock']}, expected {expected_clock}")
        if first_stage(chain["flops"][-1], synchronizers):
            faults.append(f"chain {index} ends on a synchronizer's first stage, {chain['flops'][-1]}")

    # what follows each synchronizer's first stage on its chain
    stages = []
    for chain in chains:
        flops = chain["flops"]
        stages += [(flop, flops[position + 1]) for position, flop in enumerate(flops[:-1])
                   if first_stage(flop, synchronizers)]

    if not stages and not any(first_stage(flop, synchronizers) for chain in chains for flop in chain["flops"]):
        faults.append(f"no synchronizer first stage ({', '.join(sorted(synchronizers))}) found on any chain")

    # every flop is scanned and on some chain, spares aside
    for name in netlist.instances:
        if netlist.is_flop(name) and name not in owner and is_spare(netlist, name):
            if spares is not None:
                spares.append(name)
        elif netlist.is_flop(name) and not netlist.is_scan_flop(name):
            faults.append(f"flop {name} ({netlist.cell(name)}) is not a scan flop")
        elif netlist.is_scan_flop(name) and name not in owner:
            faults.append(f"scan flop {name} is on no chain")
    return chains, faults, stages


def report(chains, faults, stages, limit=20):
    print("| chain | clock | length | inversions | first flop | last flop |")
    print("|---|---|---|---|---|---|")
    for chain in chains:
        flops = chain["flops"]
        print(f"| {chain['index']} | {chain['clock'] or '-'} | {len(flops)} | {chain['inversions']} | "
              f"{flops[0] if flops else '-'} | {flops[-1] if flops else '-'} |")
    for first, following in stages:
        print(f"synchronizer stage {first} is followed by {following}")
    for fault in faults[:limit]:
        print(f"fault: {fault}")
    if len(faults) > limit:
        print(f"fault: ... and {len(faults) - limit} more")


def broken_copy(netlist, chains, path, mode):
    """A copy of the netlist with one flop in the middle of the longest chain cut from its predecessor."""
    chain = max(chains, key=lambda chain: len(chain["flops"]))
    flops = chain["flops"]
    middle = len(flops) // 2
    victim = flops[middle]
    if mode == "tie":
        new_net = "1'b0"
        what = f"scan input of {victim} (chain {chain['index']}, position {middle + 1}) tied low"
    else:
        # the flop skips its predecessor, so the chain is one flop short
        source = flops[middle - 2]
        new_net = netlist.text_of(source, "Q")
        what = (f"scan input of {victim} (chain {chain['index']}, position {middle + 1}) "
                f"taken from {source}, two flops back")
    with open(path, "w") as handle:
        handle.write(netlist.edit(victim, {"SCD": new_net}))
    return what, chain["index"]


def spare_self_test(netlist, chains, path, models):
    """A spare flop added off the chains must pass the trace with its clock tied and fail it on a clock net."""
    flop = chains[0]["flops"][0]
    cell = netlist.cell(flop)
    clock = netlist.text_of(flop, "CLK")
    pins = [pin for pin, direction in netlist.pins[cell].items() if direction == "input"]
    name = f"{SPARE_PREFIX}self_test_flop"
    faults = {}
    for case, clock_net in (("on a tie cell", f"{SPARE_PREFIX}self_test_low"), (f"on the clock net of {flop}", clock)):
        connections = ", ".join(f".{pin}({clock_net if pin == 'CLK' else SPARE_PREFIX + 'self_test_low'})"
                                for pin in pins)
        added = (f"  sg13g2_tielo {SPARE_PREFIX}self_test_tie (.L_LO({SPARE_PREFIX}self_test_low));\n"
                 f"  {cell} {name} ({connections});\n")
        end = netlist.text.rindex("endmodule")
        with open(path, "w") as handle:
            handle.write(netlist.text[:end] + added + netlist.text[end:])
        found = trace(Netlist(path, models), CHAIN_CLOCKS)[1]
        faults[case] = [fault for fault in found if name in fault]
        print(f"self-test: spare {name} ({cell}) with its clock {case}: "
              f"{faults[case][0] if faults[case] else 'no fault'}")
    tied, clocked = faults.values()
    if tied or not clocked:
        gate_netlist.fail("self-test: the spare rule did not tell a tied clock from a clock net")
    print("PASS scan shift self-test: a spare flop on a clock net fails the trace, with its clock tied it passes")


def write_bench(path, netlist_path, chains, cycles, seed, models):
    lengths = ", ".join(f"16'd{len(chain['flops'])}" for chain in reversed(chains))
    inverted = "".join(str(chain["inversions"] % 2) for chain in reversed(chains))
    front_end = "".join("1" if (chain["clock"] or "").startswith("fe_clk") else "0" for chain in reversed(chains))
    top = os.path.join(os.path.dirname(path), "top.sv")
    with open(top, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("module pic_gate_tb;\n\n")
        handle.write(f"  scan_shift_bench #(\n    .CHAINS({len(chains)}),\n    .LENGTHS({{{lengths}}}),\n"
                     f"    .INVERTED({len(chains)}'b{inverted}),\n    .ON_FRONT_END({len(chains)}'b{front_end}),\n"
                     f"    .CYCLES({cycles}),\n    .SEED({seed})\n  ) bench ();\n\nendmodule\n")
    gate_netlist.write_file_list(path, models + [os.path.abspath(netlist_path), BENCH, top])


def simulate(simulator, work, netlist_path, chains, cycles, seed, models, timeout, name):
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    write_bench(file_list, netlist_path, chains, cycles, seed, models)
    code, seconds, log = gate_netlist.run_simulator(simulator, file_list, os.path.join(work, "sim.log"), timeout)
    for line in log.splitlines():
        if line.startswith("GATE"):
            print(f"{name}: {line}")
    passed = code == 0 and re.search(r"^GATE PASS", log, re.M) and not re.search(r"^GATE FAIL", log, re.M)
    errors = {int(index): int(mismatches) + int(unknown) for index, mismatches, unknown in
              re.findall(r"^GATE chain (\d+) length \d+: \d+ bits checked, (\d+) mismatches, (\d+) unknown", log, re.M)}
    print(f"{name}: simulator exit {code} after {seconds:.1f} s ({os.path.join(work, 'sim.log')})")
    return bool(passed) and len(errors) == len(chains), errors, seconds


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and flush")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="simulator command line, to which a file list is appended")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--work", default="build/gatesim/scan")
    parser.add_argument("--margin", type=int, default=64, help="shifts beyond twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--self-test", action="store_true", help="the flush must fail on a copy with one chain cut")
    parser.add_argument("--break", dest="break_mode", choices=("skip", "tie"), default="skip")
    args = parser.parse_args()

    simulator = shlex.split(args.simulator)
    if not simulator:
        gate_netlist.fail("no simulator command")
    for model in args.models:
        if not os.path.isfile(model):
            gate_netlist.fail(f"no model {model}")
    spares = []
    try:
        netlist = Netlist(args.netlist, args.models)
        chains, faults, stages = trace(netlist, CHAIN_CLOCKS, spares)
    except (OSError, ValueError) as error:
        gate_netlist.fail(f"scan trace: {error}")
    report(chains, faults, stages)
    print(f"scan trace: {len(spares)} spare flops ({SPARE_PREFIX}*) with tied clocks, off the chains")
    if faults:
        gate_netlist.fail(f"scan trace of {args.netlist}: {len(faults)} faults")
    cycles = 2 * max(len(chain["flops"]) for chain in chains) + args.margin
    print(f"scan trace: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops, "
          f"flush of {cycles} shifts")

    if args.self_test:
        os.makedirs(args.work, exist_ok=True)
        spare_self_test(netlist, chains, os.path.join(args.work, "spare.v"), args.models)
        broken_path = os.path.join(args.work, "broken.v")
        what, broken_index = broken_copy(netlist, chains, broken_path, args.break_mode)
        print(f"self-test: {what}")
        broken_faults = trace(Netlist(broken_path, args.models), CHAIN_CLOCKS)[1]
        print(f"self-test: trace of the broken copy finds {len(broken_faults)} faults"
              + (f", first: {broken_faults[0]}" if broken_faults else ""))
        passed, errors, seconds = simulate(simulator, os.path.join(args.work, "broken"), broken_path, chains, cycles,
                                           args.seed, args.models, args.timeout, "broken flush")
        if passed or not broken_faults or not errors.get(broken_index):
            gate_netlist.fail("self-test: the broken chain was not caught by both the trace and the flush")
        print(f"PASS scan shift self-test: the cut chain fails the trace and the flush ({seconds:.0f} s)")
        return

    passed, errors, seconds = simulate(simulator, os.path.join(args.work, "flush"), args.netlist, chains, cycles,
                                       args.seed, args.models, args.timeout, "flush")
    if not passed:
        gate_netlist.fail(f"scan flush of {args.netlist}")
    print(f"PASS scan shift: {len(chains)} chains, lengths "
          f"{' '.join(str(len(chain['flops'])) for chain in chains)}, {cycles} shifts in {seconds:.0f} s")


if __name__ == "__main__":
    main()
