#!/usr/bin/env python3
"""Times each port of a view set through its Liberty models and flat on the routed layout, and
compares the two."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

from check_views import CORNERS, MODES

TIMEOUT = 3600
# A model may be pessimistic by some tens of ps, where the timer that writes it reads a path
# differently from OpenROAD, but optimistic by a few ps at most.
OPTIMISM = 0.005
PESSIMISM = 0.050

# Interfaces of the block, by the base names of their ports. A port outside them forms a group of
# its own.
GROUPS = [
    ("front-end samples", ["fe_valid", "fe_data"]),
    ("rake estimates", ["est_valid", "est_data", "est_ready"]),
    ("cleaned residual", ["res_valid", "res_data", "res_ready"]),
    ("soft symbols", ["sym_valid", "sym_data", "sym_ready"]),
    ("register port", ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]),
    ("resets", ["rst_n", "fe_rst_n"]),
    ("test", ["scan_en", "test_mode", "scan_in", "scan_out"]),
]

# The same queries run on the flat block and on the model in its wrapper. Every input is launched
# at time 0 by each clock that it relates to, and every output is captured at the port with no
# external delay, so an input's slack is its required time and an output's arrival its
# clock-to-output time.
QUERY_SCRIPT = """
proc seconds {value} {
  return [format %.6e $value]
}

foreach {port clocks} $::env(COMPARE_INPUTS) {
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \\
                       -group_path_count 1 -endpoint_path_count 1] {
          set slack [$end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        puts "INPUT $port $clock $edge $side [expr {$worst eq "" ? "none" : [seconds $worst]}]"
      }
    }
  }
}

foreach {port clocks} $::env(COMPARE_OUTPUTS) {
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side \\
                       -group_path_count 1 -endpoint_path_count 1] {
          set arrival [$end data_arrival_time]
          if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
            set worst $arrival
          }
        }
        puts "OUTPUT $port $clock $edge $side [expr {$worst eq "" ? "none" : [seconds $worst]}]"
      }
    }
  }
}
"""

FLAT_SCRIPT = """
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(COMPARE_LEFS) {
  read_lef $lef
}
read_def $::env(COMPARE_DEF)
read_spef $::env(COMPARE_SPEF)
read_sdc $::env(COMPARE_SDC)
foreach term [[ord::get_db_block] getBTerms] {
  puts "PORT [$term getName] [$term getIoType] [$term getSigType]"
}
source $::env(COMPARE_QUERIES)
"""

MODEL_SCRIPT = """
read_liberty $::env(COMPARE_MODEL)
read_verilog $::env(COMPARE_WRAPPER)
link_design $::env(COMPARE_WRAPPER_TOP)
read_sdc $::env(COMPARE_SDC)
source $::env(COMPARE_QUERIES)
"""

LINE = re.compile(r"^(INPUT|OUTPUT) (\S+) (\S+) (rise|fall) (max|min) (none|-?[0-9.]+e[-+][0-9]+)$")
DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\]"
                   r"( -clock_fall)?( -min| -max)?( -add_delay)?( -reference_pin \[get_pins \{[^}]+\}\])?"
                   r" \[get_ports \{([^}]+)\}\]$")


class CompareError(Exception):
    pass


def run(command, variables, label, work):
    environment = dict(os.environ)
    environment.update(variables)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError as error:
        raise CompareError(f"{label}: {error}")
    except subprocess.TimeoutExpired:
        raise CompareError(f"{label}: no result after {TIMEOUT} s")
    (work / f"{label}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SCRIPT DONE" not in result.stdout:
        raise CompareError(f"{label} failed (see {work / (label + '.log')}): "
                           + " ".join((result.stdout + result.stderr).strip().splitlines()[-3:]))
    # a constraint that the timer could not apply
    for line in (result.stdout + result.stderr).splitlines():
        if re.search(r"warning", line, re.I) and ".sdc" in line:
            raise CompareError(f"{label}: {line.strip()}")
    return result.stdout


def script(work, name, text):
    path = work / name
    path.write_text(text + '\nputs "SCRIPT DONE"\n')
    return path


def statements(path):
    """The SDC's commands, each with its continuation lines joined."""
    lines = []
    pending = ""
    for line in path.read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = pending + line
        pending = ""
        if line.strip() and not line.lstrip().startswith("#"):
            lines.append(re.sub(r"\s+", " ", line.strip()))
    if pending:
        raise CompareError(f"{path}: ends inside a continued line")
    return lines


def read_constraints(path):
    """The mode's constraints without their port delays, the same without what names the block's
    inside, the clock of each input and output, and the ports whose bounds were given their clock
    latency."""
    flat, model = [], []
    clocks = {"input": {}, "output": {}}
    counted = []
    for line in statements(path):
        # A model times every arc from its clock pin and cannot leave the clock latency out of a bound
        # from a port, so such a bound is compared with the latency counted.
        if re.match(r"set_(max|min)_delay .*-ignore_clock_latency", line) and not re.search(r"\[get_(pins|cells|nets)\b", line):
            counted += re.findall(r"\[get_ports \{([^}]+)\}\]", line)
            line = re.sub(r" -ignore_clock_latency", "", line)
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise CompareError(f"{path}: unparsed line: {line[:160]}")
            direction, _, clock, falling, _, _, _, port = match.groups()
            if falling:
                raise CompareError(f"{path}: {port} is timed from a falling clock edge, which the comparison has no rule for")
            clocks[direction].setdefault(port, set()).add(clock)
            continue
        flat.append(line)
        if not re.search(r"\[get_(pins|cells|nets)\b", line) and not line.startswith("current_design"):
            model.append(line)
    if not any(line.startswith("create_clock") for line in flat):
        raise CompareError(f"{path}: no create_clock")
    return flat, model, clocks, sorted(set(counted))


def model_clocks(path):
    """{port: {clock port}} of the model's setup and hold arcs and of its clock-to-output arcs."""
    text = path.read_text()
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"([^"]+)"\s*\)\s*\{', text)]
    if not pins:
        raise CompareError(f"{path}: no pin groups")
    arcs = {"input": {}, "output": {}}
    starts = [start for start, _ in pins]
    for match in re.finditer(r'related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*(\w+)\s*;', text):
        kind = match.group(2)
        index = next(i for i in range(len(starts) - 1, -1, -1) if starts[i] < match.start())
        pin = pins[index][1]
        if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
            arcs["input"].setdefault(pin, set()).add(match.group(1))
        elif kind == "rising_edge":
            arcs["output"].setdefault(pin, set()).add(match.group(1))
        elif kind in ("min_pulse_width", "minimum_period"):
            continue
        else:
            raise CompareError(f"{path}: arc {kind} of {pin}, which the comparison has no rule for")
    return arcs


def library_header(path):
    head = path.read_text()[:4096]
    name = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", head, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not (name and voltage and temperature):
        raise CompareError(f"{path}: no library name, nom_voltage or nom_temperature in its header")
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


def wrapper(ports, top, cell):
    """A Verilog top that holds the model and gives it the block's ports under their own names."""
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise CompareError(f"bus {base} mixes directions")
        if index is not None:
            entry[1].append(index)
    declarations = []
    for base, (direction, indices) in sorted(buses.items()):
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        declarations.append(f"  {direction}{width} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    return (f"module {top} ({', '.join(sorted(buses))});\n" + "\n".join(declarations)
            + f"\n  {cell} u_block (\n{connections}\n  );\nendmodule\n")


def parse_queries(output, label):
    values = {}
    for line in output.splitlines():
        if not line.startswith(("INPUT ", "OUTPUT ")):
            continue
        match = LINE.match(line)
        if not match:
            raise CompareError(f"{label}: unparsed line: {line}")
        kind, port, clock, edge, side, value = match.groups()
        # An input's hold slack is its arrival, 0, less its required time.
        number = None if value == "none" else float(value) * 1e9
        if number is not None and kind == "INPUT" and side == "min":
            number = -number
        values[kind.lower(), port, clock, edge, side] = number
    return values


def group_of(port):
    base = port.split("[")[0]
    for name, members in GROUPS:
        if base in members:
            return name
    return base


def compare(args, mode, corner, work):
    """Rows of (group, port, clock, edge, figure, flat, model), the problems found, the ports whose bounds
    count the clock latency and the ports timed on neither side, for one mode at one corner."""
    views = args.views
    top = args.top
    problems = []
    model_path = views / f"{top}_{mode}_{corner}.lib"
    spef = views / f"{top}_{corner}.spef"
    sdc = views / f"{top}_{mode}.sdc"
    for path in [model_path, spef, sdc, args.def_file] + args.lef + args.libs[corner]:
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            raise CompareError(f"missing or empty: {path}")

    library, voltage, temperature = library_header(model_path)
    expected = f"{top}_{args.stepping}_{mode}_{corner}"
    if library != expected:
        problems.append(f"{model_path.name}: library {library}, not {expected}")
    if abs(voltage - CORNERS[corner][0]) > 1e-6 or abs(temperature - CORNERS[corner][1]) > 1e-6:
        problems.append(f"{model_path.name}: made at {voltage} V, {temperature} C, not at {CORNERS[corner][0]} V, "
                        f"{CORNERS[corner][1]} C")

    flat_lines, model_lines, sdc_clocks, counted = read_constraints(sdc)
    arcs = model_clocks(model_path)
    # Each input is launched by the clocks of its port budget, and by those of the model's arcs,
    # which for the resets come from their bounds alone.
    inputs = {port: set(sdc_clocks["input"].get(port, ())) | arcs["input"].get(port, set())
              for port in set(sdc_clocks["input"]) | set(arcs["input"])}
    outputs = {port: set(sdc_clocks["output"].get(port, ())) | arcs["output"].get(port, set())
               for port in set(sdc_clocks["output"]) | set(arcs["output"])}
    delays = []
    for direction, table in (("input", inputs), ("output", outputs)):
        for port, clocks in sorted(table.items()):
            for number, clock in enumerate(sorted(clocks)):
                add = " -add_delay" if number else ""
                delays.append(f"set_{direction}_delay 0 -clock [get_clocks {{{clock}}}]{add} [get_ports {{{port}}}]")
    (work / "flat.sdc").write_text("\n".join(flat_lines + delays) + "\n")
    (work / "model.sdc").write_text("\n".join(model_lines + delays) + "\n")
    queries = script(work, "queries.tcl", QUERY_SCRIPT)
    variables = {
        "COMPARE_QUERIES": str(queries),
        "COMPARE_INPUTS": " ".join(f"{{{port}}} {{{' '.join(sorted(clocks))}}}" for port, clocks in sorted(inputs.items())),
        "COMPARE_OUTPUTS": " ".join(f"{{{port}}} {{{' '.join(sorted(clocks))}}}" for port, clocks in sorted(outputs.items())),
    }

    flat_output = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                       str(script(work, "flat.tcl", FLAT_SCRIPT))],
                      dict(variables, COMPARE_LIBS=" ".join(args.libs[corner]), COMPARE_LEFS=" ".join(args.lef),
                           COMPARE_DEF=str(args.def_file), COMPARE_SPEF=str(spef), COMPARE_SDC=str(work / "flat.sdc")),
                      "flat", work)
    ports = {}
    for line in flat_output.splitlines():
        words = line.split()
        if words[:1] == ["PORT"]:
            if len(words) != 4:
                raise CompareError(f"flat: unparsed line: {line}")
            if words[3] not in ("POWER", "GROUND"):
                ports[words[1]] = words[2].lower()
    if not ports:
        raise CompareError("flat: the layout has no signal ports")
    for port in sorted(set(inputs) - set(ports)) + sorted(set(outputs) - set(ports)):
        problems.append(f"{port}: timed in the model or the constraints, but not a port of the layout")

    wrapper_top = f"{top}_model_wrapper"
    (work / "wrapper.v").write_text(wrapper(ports, wrapper_top, top))
    model_output = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                        str(script(work, "model.tcl", MODEL_SCRIPT))],
                       dict(variables, COMPARE_MODEL=str(model_path), COMPARE_WRAPPER=str(work / "wrapper.v"),
                            COMPARE_WRAPPER_TOP=wrapper_top, COMPARE_SDC=str(work / "model.sdc")),
                       "model", work)

    flat = parse_queries(flat_output, "flat")
    model = parse_queries(model_output, "model")
    expected_keys = {("input", port, clock, edge, side) for port, clocks in inputs.items() for clock in clocks
                     for edge in ("rise", "fall") for side in ("max", "min")}
    expected_keys |= {("output", port, clock, edge, side) for port, clocks in outputs.items() for clock in clocks
                      for edge in ("rise", "fall") for side in ("max", "min")}
    for label, values in (("flat", flat), ("model", model)):
        missing = expected_keys - set(values)
        if missing:
            raise CompareError(f"{label}: no figure for {len(missing)} queries, such as {sorted(missing)[0]}")

    figures = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "late", ("output", "min"): "early"}
    rows = []
    for key in sorted(expected_keys):
        kind, port, clock, edge, side = key
        figure = figures[kind, side]
        if flat[key] is None and model[key] is None:
            continue
        if flat[key] is None or model[key] is None:
            problems.append(f"{port} {figure} ({edge}, {clock}): timed only in the "
                            + ("model" if flat[key] is None else "flat block"))
            continue
        rows.append((group_of(port), port, clock, edge, figure, flat[key], model[key]))
    if not rows:
        problems.append("no port was timed on both sides")
    timed = {row[1] for row in rows}
    untimed = {}
    for port in ports:
        if port not in timed:
            base = port.split("[")[0]
            untimed[base] = untimed.get(base, 0) + 1
    return rows, problems, counted, untimed


# The sign of a difference, model minus flat, that makes the model optimistic: a later required time
# for setup, an earlier one for hold, an earlier late arrival and a later early one.
OPTIMISTIC = {"setup": 1, "hold": -1, "late": -1, "early": 1}


def table(rows):
    """Range of the differences, model minus flat, by port group and figure, and the worst optimism
    and pessimism of each figure over all ports."""
    figures = list(OPTIMISTIC)
    groups = [name for name, _ in GROUPS] + sorted({row[0] for row in rows} - {name for name, _ in GROUPS})
    ranges = {}
    worst = {}
    for group, port, clock, edge, figure, flat, model in rows:
        difference = model - flat
        for key in ((group, figure), ("all ports", figure)):
            low, high = ranges.get(key, (difference, difference))
            ranges[key] = (min(low, difference), max(high, difference))
        for side, amount in (("optimistic", OPTIMISTIC[figure] * difference), ("pessimistic", -OPTIMISTIC[figure] * difference)):
            if (figure, side) not in worst or amount > worst[figure, side][0]:
                worst[figure, side] = (amount, port, edge)
    lines = [f"{'group':18s} {'ports':>5s}  " + "".join(f"{figure:>18s}" for figure in figures)]
    for group in groups + ["all ports"]:
        count = len({row[1] for row in rows if group in (row[0], "all ports")})
        if not count:
            continue
        cells = ""
        for figure in figures:
            if (group, figure) in ranges:
                low, high = ranges[group, figure]
                cells += f"{low * 1000:+9.1f} {high * 1000:+7.1f}"
            else:
                cells += f"{'-':>18s}"
        lines.append(f"{group:18s} {count:5d}  " + cells)
    return lines, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=pathlib.Path, help="folder of one view set")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="routed layout of the view set")
    parser.add_argument("--stepping", required=True, help="view set in the library names (a, b, c or compact)")
    parser.add_argument("--top", default="pic")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and SRAMs'")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER:LIB",
                        help="a Liberty file of the cells or SRAMs at a corner")
    parser.add_argument("--mode", action="append", default=[], choices=MODES, help="modes to compare, all if none is given")
    parser.add_argument("--corner", action="append", default=[], help="corners to compare, each with --libs")
    parser.add_argument("--optimistic", type=float, default=OPTIMISM,
                        help="largest optimism of a model that passes, in ns")
    parser.add_argument("--pessimistic", type=float, default=PESSIMISM,
                        help="largest pessimism of a model that passes, in ns")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    libraries = {}
    for entry in args.libs:
        corner, _, path = entry.partition(":")
        if corner not in CORNERS or not path:
            parser.error(f"--libs {entry}: give CORNER:FILE with a corner of {', '.join(CORNERS)}")
        libraries.setdefault(corner, []).append(path)
    args.libs = libraries
    args.mode = args.mode or MODES
    for corner in args.corner:
        if corner not in libraries:
            parser.error(f"--corner {corner}: no --libs for it")
    if not args.corner or not args.lef:
        parser.error("give at least one --corner and the LEFs")

    failed = False
    summary = []
    for mode in args.mode:
        for corner in args.corner:
            work = args.work / f"{mode}_{corner}"
            work.mkdir(parents=True, exist_ok=True)
            title = f"{args.stepping} {mode} {corner}"
            try:
                rows, problems, counted, untimed = compare(args, mode, corner, work)
            except (CompareError, OSError) as error:
                print(f"FAIL {title}: the comparison could not run: {error}")
                failed = True
                summary.append((title, None, False))
                continue
            lines, worst = table(rows)
            print(f"{title}: {args.views / (args.top + '_' + mode + '_' + corner + '.lib')} against the layout "
                  f"{args.def_file}, model minus flat in ps, lowest and highest")
            for line in lines:
                print("  " + line)
            if counted:
                print(f"  the bounds from {', '.join(counted)} count the clock latency, as the model does")
            if untimed:
                print("  no arc and no flat path: " + ", ".join(f"{base} ({count})" if count > 1 else base
                                                            for base, count in sorted(untimed.items())))
            (work / "rows.tsv").write_text("".join(f"{group}\t{port}\t{clock}\t{edge}\t{figure}\t{flat:.6f}\t{model:.6f}\n"
                                                   for group, port, clock, edge, figure, flat, model in rows))
            for (figure, side), (amount, port, edge) in sorted(worst.items()):
                bound = args.optimistic if side == "optimistic" else args.pessimistic
                if amount > bound:
                    problems.append(f"{figure} {amount * 1000:.1f} ps {side} at {port} ({edge}), over {bound * 1000:.0f} ps")
            for problem in problems:
                print(f"FAIL {title}: {problem}")
            if problems:
                failed = True
            summary.append((title, worst, not problems))
    for title, worst, passed in summary:
        if worst is None:
            print(f"FAIL {title}: not compared")
            continue
        for side in ("optimistic", "pessimistic"):
            candidates = [(worst[figure, side][0], figure, worst[figure, side][1])
                          for figure in OPTIMISTIC if (figure, side) in worst]
            if candidates and max(candidates)[0] > 0:
                amount, figure, port = max(candidates)
                print(f"{title}: most {side} {amount * 1000:.1f} ps ({figure} of {port})")
            elif candidates:
                print(f"{title}: nowhere {side}")
        figures = []
        for figure in OPTIMISTIC:
            parts = [f"{worst[figure, side][0] * 1000:.1f} ps {side} ({worst[figure, side][1]})"
                     for side in ("optimistic", "pessimistic") if (figure, side) in worst and worst[figure, side][0] > 0]
            if (figure, "optimistic") not in worst:
                parts = ["not timed"]
            figures.append(f"{figure} " + (", ".join(parts) if parts else "equal"))
        print(f"{'PASS' if passed else 'FAIL'} {title}: " + "; ".join(figures))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
