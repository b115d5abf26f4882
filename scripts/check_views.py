#!/usr/bin/env python3
"""Reads a stepping's hand-off views back in OpenROAD and holds them to the RTL's top module."""

import argparse
import bisect
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

MODES = ["func", "shift"]
# corner: supply in volts, temperature in C, capacitance scale of the parasitics
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0, 1.12),
    "typ_1p20V_25C": (1.20, 25.0, 1.0),
    "fast_1p32V_m40C": (1.32, -40.0, 0.88),
}
# view set: hold uncertainty and transition limit of its constraints, in ns, and its name in messages.
# Stepping C and the compact derivative are closed at stepping B's limits.
STEPPINGS = {
    "a": (0.04, 1.5, "stepping A"),
    "b": (0.06, 1.0, "stepping B"),
    "c": (0.06, 1.0, "stepping C"),
    "compact": (0.06, 1.0, "the compact derivative"),
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
TIMEOUT = 1800

# Pins and obstructions of the abstract, and the ports of every Liberty file, as OpenROAD reads them.
VIEW_SCRIPT = """
read_lef [lindex $::env(CHECK_LEFS) 0]
read_lef $::env(CHECK_ABSTRACT)
set master [[ord::get_db] findMaster $::env(CHECK_TOP)]
if {$master eq "NULL"} {
  error "the abstract has no macro $::env(CHECK_TOP)"
}
puts "LEFSIZE [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts "LEFPIN [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName]\
 [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "LEFOBS [[$box getTechLayer] getName]"
}
foreach path $::env(CHECK_LIBS) {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $path
  foreach library [get_libs *] {
    if {[get_name $library] in $before} {
      continue
    }
    set cell [$library find_liberty_cell $::env(CHECK_TOP)]
    if {$cell eq "NULL"} {
      error "$path has no cell $::env(CHECK_TOP)"
    }
    puts "LIBRARY $path [get_name $library]"
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set direction [sta::liberty_port_direction $port]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          puts "LIBBIT $path [get_name $port] [get_name $member] [sta::liberty_port_direction $member]"
        }
        $members finish
        puts "LIBBUS $path [get_name $port] $direction"
      } else {
        puts "LIBPORT $path [get_name $port] $direction [$port is_pwr_gnd]"
      }
    }
    $ports finish
  }
}
"""

# The ports of a netlist, linked against the kit's cells and SRAMs.
NETLIST_SCRIPT = """
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
foreach term [[ord::get_db_block] getBTerms] {
  puts "NETPORT [$term getName] [$term getIoType] [$term getSigType]"
}
"""

DIRECTIONS = {
    "input": "input", "output": "output", "inout": "inout",
    "INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
    "bidirect": "inout", "tristate": "output",
}


class ToolError(Exception):
    pass


def run_tool(command, environment, label, work):
    work.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError as error:
        raise ToolError(f"{label}: {error}")
    except subprocess.TimeoutExpired:
        raise ToolError(f"{label}: no result after {TIMEOUT} s")
    (work / f"{label}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SCRIPT DONE" not in result.stdout:
        raise ToolError(f"{label} failed (see {work / (label + '.log')}): "
                        + " ".join((result.stdout + result.stderr).strip().splitlines()[-3:]))
    return result.stdout


def openroad(script, variables, label, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    path = work / f"{label}.tcl"
    path.write_text(script + '\nputs "SCRIPT DONE"\n')
    environment = dict(os.environ)
    environment.update(variables)
    return run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(path)],
                    environment, label, work)


def file_key(*paths):
    return tuple((str(pathlib.Path(path).resolve()), os.stat(path).st_size, os.stat(path).st_mtime_ns) for path in paths)


def rtl_ports(design, work):
    """{port: (direction, width, lowest index, scalar)} of the top module, elaborated by Yosys."""
    top = design["top"]
    files = [str(REPOSITORY / name) for name in design["files"]]
    libraries = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    output = work / "rtl_ports.json"
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang {' '.join(files)} --top {top}; select -module {top}; write_json -selected {output}"
    environment = dict(os.environ, TMPDIR="/tmp")
    work.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], env=environment, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise ToolError(f"RTL: {error}")
    if result.returncode != 0 or not output.is_file():
        raise ToolError("RTL: Yosys failed: " + " ".join((result.stdout + result.stderr).strip().splitlines()[-3:]))
    module = json.loads(output.read_text())["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        net = module["netnames"].get(name, {})
        width = len(port["bits"])
        ports[name] = (port["direction"], width, net.get("offset", 0), width == 1 and "offset" not in net)
    return ports


def rtl_bits(ports):
    bits = {}
    for name, (direction, width, lowest, scalar) in ports.items():
        if scalar:
            bits[name] = direction
        else:
            for index in range(lowest, lowest + width):
                bits[f"{name}[{index}]"] = direction
    return bits


def compare_bits(view, found, expected):
    """Differences between a view's port bits and the RTL's, one line each."""
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{view}: port {name} of the RTL is missing")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{view}: port {name} is not in the RTL")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            problems.append(f"{view}: port {name} is {found[name]}, the RTL's is {expected[name]}")
    return problems


def parse_liberty(text):
    """Liberty groups as nested dicts: {'kind', 'name', 'attributes', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        node = {"kind": kind, "name": name, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][key] = value
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, arguments[0] if arguments else ""))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(key, []).append(arguments)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{key}'")
        return node

    position = 0
    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    close = tokens.index(")")
    position = close + 2
    return group("library", tokens[2].strip('"'))


def walk(node, kind):
    for child in node["groups"]:
        if child["kind"] == kind:
            yield child
        yield from walk(child, kind)


def table_entries(table):
    values = []
    for row in table["attributes"].get("values", []):
        for entry in row:
            values += [float(number) for number in entry.split(",") if number.strip()]
    return values


def table_values(arc, names):
    values = []
    for table in arc["groups"]:
        if table["kind"] in names:
            values += table_entries(table)
    return values


def delay_tables(arc):
    """(related pin, table kind, index, values) of each delay table of an arc."""
    tables = []
    for table in arc["groups"]:
        if table["kind"] in ("cell_rise", "cell_fall"):
            index = (table["name"],) + tuple(str(table["attributes"].get(key)) for key in ("index_1", "index_2", "index_3"))
            tables.append((arc["attributes"].get("related_pin", ""), table["kind"], index, table_entries(table)))
    return tables


def liberty_figures(path):
    """Operating point, supplies and the delays that tell the corners apart."""
    library = parse_liberty(pathlib.Path(path).read_text())
    figures = {
        "library": library["name"],
        "voltage": float(library["attributes"].get("nom_voltage", "nan")),
        "temperature": float(library["attributes"].get("nom_temperature", "nan")),
        "voltage_map": {arguments[0]: float(arguments[1]) for arguments in library["attributes"].get("voltage_map", [])},
        "pg_pins": {},
        "clock_to_output": 0.0,
        "late": {},
        "early": {},
        "clock_tree": {},
        "pins": set(),
    }
    for cell in walk(library, "cell"):
        for pg_pin in walk(cell, "pg_pin"):
            figures["pg_pins"][pg_pin["name"]] = pg_pin["attributes"].get("pg_type", "")
        for pin in walk(cell, "pin"):
            figures["pins"].add(pin["name"])
            for arc in walk(pin, "timing"):
                kind = arc["attributes"].get("timing_type", "")
                if kind in ("rising_edge", "falling_edge"):
                    # The router writes each output's earliest times as a second group with an
                    # always-true sdf_cond. Every other clock-to-output group holds late times.
                    side = "early" if arc["attributes"].get("sdf_cond", "").replace(" ", "") == "1'b1" else "late"
                    tables = [table for table in delay_tables(arc) if table[3]]
                    figures[side].setdefault(pin["name"], []).extend(tables)
                    if side == "late":
                        figures["clock_to_output"] = max([figures["clock_to_output"]]
                                                         + [value for table in tables for value in table[3]])
                elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    delays = table_values(arc, {"cell_rise", "cell_fall"})
                    side = max if kind.startswith("max") else min
                    figures["clock_tree"].setdefault(pin["name"], {})[kind[:3]] = side(delays)
    return figures


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def early_problems(view, figures):
    """An output's early arcs must exist and lie at or below its late arcs, table by table."""
    problems = []
    missing = sorted(pin for pin in figures["late"] if not figures["early"].get(pin))
    if not figures["late"]:
        problems.append(f"{view}: no clock-to-output arcs")
    elif missing and len(missing) == len(figures["late"]):
        problems.append(f"{view}: no early group, though {len(missing)} outputs have clock-to-output arcs")
    elif missing:
        problems.append(f"{view}: no early group on {plural(len(missing), 'output')} with clock-to-output arcs "
                        f"({', '.join(missing[:4])}{', ...' if len(missing) > 4 else ''})")
    above = []
    alone = []
    for pin, tables in sorted(figures["early"].items()):
        late = figures["late"].get(pin, [])
        for related, kind, index, values in tables:
            partners = [table for table in late if table[:2] == (related, kind)]
            if not partners:
                alone.append(f"{kind} of {pin} from {related}")
                continue
            excess = []
            for _, _, late_index, late_values in partners:
                # Tables on one grid compare entry by entry, others by their smallest and largest entry.
                if late_index == index and len(late_values) == len(values):
                    excess.append(max(early - late for early, late in zip(values, late_values)))
                else:
                    excess.append(max(min(values) - min(late_values), max(values) - max(late_values)))
            if min(excess) > 1e-6:
                above.append((min(excess), pin, kind))
    if alone:
        problems.append(f"{view}: {plural(len(alone), 'early table')} without a late table to match ({alone[0]})")
    if above:
        worst = max(above)
        problems.append(f"{view}: early arcs exceed the late arcs on {plural(len({pin for _, pin, _ in above}), 'output')} "
                        f"(by up to {worst[0]:.3f} ns, {worst[2]} of {worst[1]})")
    return problems


def gds_top(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        return None, None
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Checker:
    def __init__(self, args, design, rtl):
        self.args = args
        self.top = design["top"]
        self.rtl = rtl
        self.expected = rtl_bits(rtl)
        self.cache = {}

    def names(self):
        top = self.top
        return {
            "gds": f"{top}.gds",
            "lef": f"{top}.lef",
            "netlist": f"{top}.v",
            "power_netlist": f"{top}_power.v",
            "libs": {(mode, corner): f"{top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS},
            "spefs": {corner: f"{top}_{corner}.spef" for corner in CORNERS},
            "sdcs": {mode: f"{top}_{mode}.sdc" for mode in MODES},
        }

    def digest(self, path):
        key = ("sha256",) + file_key(path)
        if key not in self.cache:
            self.cache[key] = sha256(path)
        return self.cache[key]

    def read_views(self, folder, work):
        names = self.names()
        libs = [folder / name for name in names["libs"].values()]
        key = ("views",) + file_key(folder / names["lef"], *libs)
        if key not in self.cache:
            self.cache[key] = openroad(VIEW_SCRIPT, {
                "CHECK_LEFS": " ".join(self.args.lef), "CHECK_ABSTRACT": str(folder / names["lef"]),
                "CHECK_LIBS": " ".join(str(path) for path in libs), "CHECK_TOP": self.top,
            }, "views", work, self.args.threads)
        return self.cache[key]

    def read_netlist(self, path, work, label):
        key = ("netlist",) + file_key(path)
        if key not in self.cache:
            self.cache[key] = openroad(NETLIST_SCRIPT, {
                "CHECK_LEFS": " ".join(self.args.lef), "CHECK_NETLIST": str(path), "CHECK_TOP": self.top,
            }, label, work, self.args.threads)
        return self.cache[key]

    def check(self, folder, work, quiet=False):
        """Problems found in the views of one folder; an empty list passes."""
        names = self.names()
        stepping = self.args.stepping
        problems = []
        report = []

        every = [names["gds"], names["lef"], names["netlist"], names["power_netlist"]]
        every += list(names["libs"].values()) + list(names["spefs"].values()) + list(names["sdcs"].values())
        missing = [name for name in every if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
        if missing:
            return [f"missing or empty: {name}" for name in missing], report

        # abstract and Liberty
        output = self.read_views(folder, work)
        lef_bits = {}
        supplies = {}
        layers = {}
        obstructions = set()
        die = None
        boxes = {}
        for line in output.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LEFSIZE":
                die = (float(words[1]), float(words[2]))
            elif words[0] == "LEFPIN":
                name, direction, use, layer = words[1:5]
                layers.setdefault(name, set()).add(layer)
                boxes.setdefault(name, []).append([float(value) for value in words[5:9]])
                if use in ("POWER", "GROUND"):
                    supplies[name] = use
                else:
                    lef_bits[name] = DIRECTIONS.get(direction, direction)
            elif words[0] == "LEFOBS":
                obstructions.add(words[1])
        problems += compare_bits("abstract", lef_bits, self.expected)
        if sorted(supplies.values()) != ["GROUND", "POWER"]:
            problems.append(f"abstract: supplies {supplies or 'none'}, not one power and one ground pin")
        for name in sorted(supplies):
            if layers[name] != {SUPPLY_LAYER}:
                problems.append(f"abstract: supply {name} on {sorted(layers[name])}, not on {SUPPLY_LAYER} alone")
        for name in sorted(lef_bits):
            if not layers[name] <= set(SIGNAL_LAYERS):
                problems.append(f"abstract: pin {name} on {sorted(layers[name])}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        if CHIP_LAYER in obstructions or any(CHIP_LAYER in layer for layer in layers.values()):
            problems.append(f"abstract: shapes on {CHIP_LAYER}, which belongs to the chip")

        libraries = {}
        lib_ports = {}
        for line in output.splitlines():
            words = line.split()
            if not words or words[0] not in ("LIBRARY", "LIBPORT", "LIBBIT", "LIBBUS"):
                continue
            path = words[1]
            ports = lib_ports.setdefault(path, {"bits": {}, "buses": {}, "supplies": set()})
            if words[0] == "LIBRARY":
                libraries[path] = words[2]
            elif words[0] == "LIBPORT":
                name, direction, is_supply = words[2], words[3], words[4] == "1"
                if is_supply:
                    ports["supplies"].add(name)
                else:
                    ports["bits"][name] = DIRECTIONS.get(direction, direction)
            elif words[0] == "LIBBIT":
                bus, member, direction = words[2:5]
                ports["bits"][member] = DIRECTIONS.get(direction, direction)
                ports["buses"].setdefault(bus, []).append(member)
        timing = {}
        for (mode, corner), name in names["libs"].items():
            path = str(folder / name)
            view = f"Liberty {name}"
            if path not in lib_ports:
                problems.append(f"{view}: OpenROAD read no cell {self.top}")
                continue
            ports = lib_ports[path]
            problems += compare_bits(view, ports["bits"], self.expected)
            for port, (direction, width, lowest, scalar) in self.rtl.items():
                if scalar:
                    continue
                members = ports["buses"].get(port)
                if members is None:
                    problems.append(f"{view}: {port} is no bus")
                elif len(members) != width:
                    problems.append(f"{view}: bus {port} has {len(members)} bits, the RTL's {width}")
            if ports["supplies"] != set(supplies):
                problems.append(f"{view}: supply pins {sorted(ports['supplies'])}, the abstract's {sorted(supplies)}")
            expected_library = f"{self.top}_{stepping}_{mode}_{corner}"
            if libraries.get(path) != expected_library:
                problems.append(f"{view}: library {libraries.get(path)}, not {expected_library}")
            figures = liberty_figures(path)
            voltage, temperature, _ = CORNERS[corner]
            if abs(figures["voltage"] - voltage) > 1e-6 or abs(figures["temperature"] - temperature) > 1e-6:
                problems.append(f"{view}: made at {figures['voltage']} V, {figures['temperature']} C, "
                                f"not at {voltage} V, {temperature} C")
            for name_, use in supplies.items():
                level = voltage if use == "POWER" else 0.0
                if abs(figures["voltage_map"].get(name_, float("nan")) - level) > 1e-6:
                    problems.append(f"{view}: supply {name_} not mapped to {level} V")
            # OpenROAD takes a bus's bits from its type, so a bit without a pin group shows only here.
            for bit in sorted(set(self.expected) - figures["pins"]):
                problems.append(f"{view}: no pin group for {bit}")
            problems += early_problems(view, figures)
            timing[mode, corner] = figures

        # The corners must differ as the libraries do. A view written with several corners loaded
        # carries the slow corner's clock-to-output delays into the others.
        order = list(CORNERS)
        for mode in MODES:
            for slower, faster in zip(order, order[1:]):
                if (mode, slower) in timing and (mode, faster) in timing:
                    late = timing[mode, slower]["clock_to_output"]
                    early = timing[mode, faster]["clock_to_output"]
                    if not early < late:
                        problems.append(f"Liberty {mode}: clock to output {early:.3f} ns at {faster}, "
                                        f"not below {late:.3f} ns at {slower}")
                    # The early arcs are held pin by pin, each by its smallest entry, the earliest time
                    # that a hold check can read from it. A maximum would look only at the longest path
                    # and a minimum over the model only at the shortest, so either would pass a model
                    # whose other outputs carry another corner's early times.
                    slow_early = timing[mode, slower]["early"]
                    fast_early = timing[mode, faster]["early"]
                    behind = []
                    for pin in sorted(set(slow_early) & set(fast_early)):
                        fast_minimum = min(value for table in fast_early[pin] for value in table[3])
                        slow_minimum = min(value for table in slow_early[pin] for value in table[3])
                        if not fast_minimum < slow_minimum:
                            behind.append((fast_minimum - slow_minimum, pin, fast_minimum, slow_minimum))
                    if behind:
                        _, pin, fast_minimum, slow_minimum = max(behind)
                        problems.append(f"Liberty {mode}: early clock to output of {plural(len(behind), 'output')} at {faster} "
                                        f"not below {slower}'s ({pin} {fast_minimum:.3f} ns against {slow_minimum:.3f} ns)")
            for corner in order:
                if (mode, corner) in timing:
                    figures = timing[mode, corner]
                    tree = " ".join(f"{pin} {values.get('min', 0):.3f} to {values.get('max', 0):.3f} ns"
                                    for pin, values in sorted(figures["clock_tree"].items()))
                    earliest = [value for tables in figures["early"].values() for table in tables for value in table[3]]
                    report.append(f"Liberty {mode} {corner}: clock tree {tree or 'none'}, clock to output "
                                  + (f"from {min(earliest):.3f} ns early " if earliest else "")
                                  + f"up to {figures['clock_to_output']:.3f} ns late")

        # netlists
        for key, label in (("netlist", "netlist"), ("power_netlist", "power_netlist")):
            output = self.read_netlist(folder / names[key], work, label)
            bits = {}
            netlist_supplies = set()
            for line in output.splitlines():
                words = line.split()
                if words and words[0] == "NETPORT":
                    if words[3] in ("POWER", "GROUND") or (key == "power_netlist" and words[1] in supplies):
                        netlist_supplies.add(words[1])
                    else:
                        bits[words[1]] = DIRECTIONS.get(words[2], words[2])
            problems += compare_bits(f"netlist {names[key]}", bits, self.expected)
            wanted = set(supplies) if key == "power_netlist" else set()
            if netlist_supplies != wanted:
                problems.append(f"netlist {names[key]}: supply ports {sorted(netlist_supplies)}, not {sorted(wanted)}")

        # parasitics
        for corner, name in names["spefs"].items():
            header = {}
            with open(folder / name) as handle:
                for line in handle:
                    if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                        break
                    words = line.split()
                    if words and words[0].startswith("*"):
                        header[words[0]] = words[1:]
            design = header.get("*DESIGN", [""])[0].strip('"')
            unit = header.get("*C_UNIT", [])
            scale = CORNERS[corner][2]
            if design != self.top:
                problems.append(f"parasitics {name}: design {design or 'none'}, not {self.top}")
            if len(unit) != 2 or unit[1] != "PF" or abs(float(unit[0]) - scale) > 1e-9:
                problems.append(f"parasitics {name}: *C_UNIT {' '.join(unit) or 'none'}, not {scale} PF")

        # constraints
        hold, transition, label = STEPPINGS[stepping]
        for mode, name in names["sdcs"].items():
            text = (folder / name).read_text()
            for clock in ("clk", "fe_clk"):
                if not re.search(rf"^create_clock -name {clock} -period [0-9.]+", text, re.M):
                    problems.append(f"constraints {name}: no clock {clock}")
                match = re.search(rf"^set_clock_uncertainty -hold ([0-9.]+) {clock}$", text, re.M)
                if not match or abs(float(match.group(1)) - hold) > 1e-6:
                    problems.append(f"constraints {name}: hold uncertainty of {clock} is not {label}'s {hold} ns")
            match = re.search(r"^set_max_transition ([0-9.]+) \[current_design\]", text, re.M)
            if not match or abs(float(match.group(1)) - transition) > 1e-6:
                problems.append(f"constraints {name}: max transition is not {label}'s {transition} ns")
            if "set_driving_cell" in text:
                problems.append(f"constraints {name}: has set_driving_cell, which the models were made without")

        # layout
        gds = folder / names["gds"]
        if self.args.gds_source and self.digest(gds) != self.digest(self.args.gds_source):
            problems.append(f"GDS {names['gds']}: differs from {self.args.gds_source}")
        key = ("gds",) + file_key(gds)
        if key not in self.cache:
            self.cache[key] = gds_top(gds)
        name, box = self.cache[key]
        if name != self.top:
            problems.append(f"GDS {names['gds']}: top cell {name}, not {self.top}")
        elif die and not (box[0] >= -1e-3 and box[1] >= -1e-3 and box[2] <= die[0] + 1e-3 and box[3] <= die[1] + 1e-3):
            problems.append(f"GDS {names['gds']}: extends to {box}, beyond the abstract's {die[0]} x {die[1]} um")

        if die:
            report.append(f"abstract: {die[0]} x {die[1]} um, supplies "
                          + ", ".join(f"{name} ({use.lower()})" for name, use in sorted(supplies.items()))
                          + f" on {SUPPLY_LAYER}, obstructions on {', '.join(sorted(obstructions))}")
            report += pin_table(lef_bits, layers, boxes, die)
        return problems, report


def pin_table(bits, layers, boxes, die):
    """Signal pins by edge and port, with their layers and their span along the edge."""
    groups = {}
    for name in bits:
        xs = [value for box in boxes[name] for value in (box[0], box[2])]
        ys = [value for box in boxes[name] for value in (box[1], box[3])]
        distances = {"west": min(xs), "east": die[0] - max(xs), "south": min(ys), "north": die[1] - max(ys)}
        edge = min(distances, key=distances.get)
        along = (min(xs) + max(xs)) / 2 if edge in ("south", "north") else (min(ys) + max(ys)) / 2
        entry = groups.setdefault((edge, name.split("[")[0]), [0, set(), along, along])
        entry[0] += 1
        entry[1] |= layers[name]
        entry[2] = min(entry[2], along)
        entry[3] = max(entry[3], along)
    lines = []
    for (edge, port), (count, used, low, high) in sorted(groups.items(), key=lambda item: (item[0][0], item[1][2])):
        lines.append(f"pins {edge:5s} {port:10s} {count:3d} on {'/'.join(sorted(used))}, {low:.1f} to {high:.1f} um")
    return lines


def output_arcs(text):
    """(pin, start, end, early) of every clock-to-output timing group in a Liberty text, as whole lines."""
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    arcs = []
    for match in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text, re.M):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        end = text.find("\n", end) + 1 or len(text)
        body = text[match.start():end]
        if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", body):
            continue
        owner = bisect.bisect_left(pins, (match.start(), "")) - 1
        early = re.search(r"sdf_cond\s*:\s*\"1'b1\"\s*;", body) is not None
        arcs.append((pins[owner][1] if owner >= 0 else "", match.start(), end, early))
    return arcs


def splice(text, replacements):
    """The text with each (start, end, new) span replaced."""
    for start, end, new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def borrow_early(text, source, prefix):
    """The text with every output's early groups taken from another model, which brings its
    table templates along under new names."""
    templates = re.findall(r"^([ \t]*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{.*?\n[ \t]*\}\n)", source, re.M | re.S)
    names = {name for _, name in templates}

    def rename(block):
        return re.sub(r"\(\s*(\w+)\s*\)", lambda match: f"({prefix}{match.group(1)})"
                      if match.group(1) in names else match.group(0), block)

    borrowed = {pin: rename(source[start:end]) for pin, start, end, early in output_arcs(source) if early}
    text = splice(text, [(start, end, borrowed[pin]) for pin, start, end, early in output_arcs(text)
                         if early and pin in borrowed])
    first = re.search(r"^[ \t]*lu_table_template", text, re.M)
    return text[:first.start()] + "".join(rename(block) for block, _ in templates) + text[first.start():]


def damage(folder, case, names, work):
    """A copy of the views with one view damaged: the rest are links to the good ones."""
    target = work / "cases" / case.replace(" ", "_")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in folder.iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())

    def edit(name, change):
        path = target / name
        text = (folder / name).read_text()
        changed = change(text)
        if changed == text:
            raise RuntimeError(f"self-test: the damage {case} changed nothing in {name}")
        path.unlink()
        path.write_text(changed)

    fast = names["libs"]["func", "fast_1p32V_m40C"]
    slow = names["libs"]["func", "slow_1p08V_125C"]
    typical = names["libs"]["shift", "typ_1p20V_25C"]
    if case == "abstract without est_ready":
        edit(names["lef"], lambda text: re.sub(r"  PIN est_ready\n.*?  END est_ready\n", "", text, flags=re.S))
    elif case == "abstract with reg_ack flipped":
        edit(names["lef"], lambda text: re.sub(r"(  PIN reg_ack\n\s*DIRECTION )OUTPUT", r"\1INPUT", text))
    elif case == "abstract on TopMetal2":
        edit(names["lef"], lambda text: text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", 1))
    elif case == "Liberty without sym_valid":
        edit(typical, lambda text: re.sub(r'\n( *)pin\("sym_valid"\) \{\n.*?\n\1\}\n', "\n", text, count=1, flags=re.S))
    elif case == "Liberty with res_data narrowed":
        edit(fast, lambda text: re.sub(r'(type \("res_data"\) \{\s*base_type : array;\s*data_type : bit;\s*)bit_width : 40;\s*bit_from : 39;',
                                       r"\1bit_width : 39;\n    bit_from : 38;", text, count=1))
    elif case == "Liberty without a res_data bit":
        edit(fast, lambda text: re.sub(r'\n( *)pin\("res_data\[0\]"\) \{\n.*?\n\1\}\n', "\n", text, count=1, flags=re.S))
    elif case == "Liberty with VDD as a signal":
        edit(slow, lambda text: re.sub(r'pg_pin\("VDD"\) \{.*?\}', 'pin("VDD") {\n      direction : input;\n    }',
                                       text, count=1, flags=re.S))
    elif case == "Liberty of mixed corners":
        # the fast model with the slow model's arcs, as a session with both corners loaded writes it
        source = (folder / slow).read_text()
        fast_text = (folder / fast).read_text()
        head = fast_text[:fast_text.index("  lu_table_template")]
        edit(fast, lambda text: head + source[source.index("  lu_table_template"):])
    elif case == "Liberty with the slow early arcs at fast":
        # only the early groups mixed, so that the late ones still pass the corner order
        source = (folder / slow).read_text()
        edit(fast, lambda text: borrow_early(text, source, "slow_"))
    elif case == "Liberty with the fast early arcs at typical":
        source = (folder / names["libs"]["shift", "fast_1p32V_m40C"]).read_text()
        edit(typical, lambda text: borrow_early(text, source, "fast_"))
    elif case == "Liberty with early and late arcs swapped":
        # the always-true condition moved from each early group to its late one
        def swap(text):
            replacements = []
            for pin, start, end, early in output_arcs(text):
                body = text[start:end]
                if early:
                    body = re.sub(r"\n[ \t]*sdf_cond\s*:\s*\"1'b1\"\s*;", "", body, count=1)
                else:
                    body = re.sub(r"(\n([ \t]*)timing_type\s*:\s*\w+_edge\s*;)", "\\1\n\\2sdf_cond : \"1'b1\";", body, count=1)
                replacements.append((start, end, body))
            return splice(text, replacements)
        edit(slow, swap)
    elif case == "Liberty without early arcs":
        edit(names["libs"]["shift", "slow_1p08V_125C"],
             lambda text: splice(text, [(start, end, "") for pin, start, end, early in output_arcs(text) if early]))
    elif case == "Liberty without clock-to-output arcs":
        edit(names["libs"]["func", "typ_1p20V_25C"],
             lambda text: splice(text, [(start, end, "") for pin, start, end, early in output_arcs(text)]))
    elif case == "netlist with reg_ack flipped":
        edit(names["netlist"], lambda text: re.sub(r"\boutput reg_ack;", "input reg_ack;", text, count=1))
    elif case == "parasitics at the wrong scale":
        spef = names["spefs"]["fast_1p32V_m40C"]
        (target / spef).unlink()
        with open(folder / spef) as source, open(target / spef, "w") as output:
            for line in source:
                output.write(re.sub(r"^\*C_UNIT \S+ PF", "*C_UNIT 1 PF", line))
    elif case == "constraints of the other stepping":
        other = "0.0600" if names["stepping"] == "a" else "0.0400"
        edit(names["sdcs"]["func"], lambda text: re.sub(r"(set_clock_uncertainty -hold )[0-9.]+", rf"\g<1>{other}", text))
    return target


# each damage, and a word that the failure must name
DAMAGES = [
    ("abstract without est_ready", "est_ready"),
    ("abstract with reg_ack flipped", "reg_ack"),
    ("abstract on TopMetal2", "TopMetal2"),
    ("Liberty without sym_valid", "sym_valid"),
    ("Liberty with res_data narrowed", "res_data"),
    ("Liberty without a res_data bit", "res_data[0]"),
    ("Liberty with VDD as a signal", "VDD"),
    ("Liberty of mixed corners", "clock to output"),
    ("Liberty with the slow early arcs at fast", "early clock to output"),
    ("Liberty with the fast early arcs at typical", "early clock to output"),
    ("Liberty with early and late arcs swapped", "early arcs exceed"),
    ("Liberty without early arcs", "no early group"),
    ("Liberty without clock-to-output arcs", "no clock-to-output arcs"),
    ("netlist with reg_ack flipped", "reg_ack"),
    ("parasitics at the wrong scale", "C_UNIT"),
    ("constraints of the other stepping", "hold uncertainty"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=pathlib.Path, help="folder of one stepping's views, or of the derivative's")
    parser.add_argument("--stepping", choices=sorted(STEPPINGS), required=True, help="a, b, c, or compact for the derivative")
    parser.add_argument("--design", type=pathlib.Path, default=REPOSITORY / "design.json")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and SRAMs'")
    parser.add_argument("--gds-source", type=pathlib.Path, help="the stepping's GDS, which the view must equal")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="folder for the tool runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="damage copies of the views and expect each to fail")
    args = parser.parse_args()
    if not args.lef:
        parser.error("give the technology LEF and the LEFs of the cells and SRAMs with --lef")

    try:
        design = json.loads(args.design.read_text())
        args.work.mkdir(parents=True, exist_ok=True)
        checker = Checker(args, design, rtl_ports(design, args.work))
        problems, report = checker.check(args.views, args.work / "views")
    except (ToolError, OSError, ValueError, KeyError, ImportError) as error:
        print(f"FAIL the views could not be checked: {error}")
        return 2

    if not args.self_test:
        for line in report:
            print(line)
        for problem in problems:
            print(f"FAIL {problem}")
        if problems:
            return 1
        print(f"PASS {STEPPINGS[args.stepping][2]}: abstract, {len(CORNERS) * len(MODES)} Liberty models and both "
              f"netlists have the {len(checker.expected)} port bits of the RTL's {checker.top}, with their directions "
              f"and bus widths; parasitics, constraints and GDS belong to the stepping")
        return 0

    # self-test: the good views pass, and each damaged copy fails for its damage
    failures = []
    if problems:
        failures.append(f"the undamaged views fail: {problems[0]}")
    names = checker.names()
    names["stepping"] = args.stepping
    for case, word in DAMAGES:
        try:
            folder = damage(args.views, case, names, args.work)
            found, _ = checker.check(folder, folder.with_name(folder.name + "_runs"))
        except (ToolError, OSError, ValueError, RuntimeError) as error:
            failures.append(f"{case}: the check could not run: {error}")
            continue
        caught = [problem for problem in found if word in problem]
        if caught:
            print(f"self-test {case}: fails as it should: {caught[0]}")
        else:
            failures.append(f"{case}: not caught" + (f" (found only: {found[0]})" if found else ""))
    for failure in failures:
        print(f"FAIL self-test {failure}")
    if failures:
        return 1
    print(f"PASS self-test: the views pass, and all {len(DAMAGES)} damaged copies fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
