#!/usr/bin/env python3
# Registers behind the finger table's address and write data pins, which no asynchronous reset may reach
import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, constant, fail  # noqa: E402

MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
CHECKED = ("A_ADDR", "A_DIN")
LISTED = 12


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.clocks = set()
        self.asynchronous = set()
        self.sequential = False


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\[]+(?:\[[^\]]*\])?', text)


def liberty_groups(tokens, path):
    """Nested groups as (kind, arguments, attributes, children); attributes map to lists of values."""
    root = ("file", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        if position + 1 >= count:
            raise ValueError(f"{path}: file ends after '{token}'")
        following = tokens[position + 1]
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}") and \
                    not (position + 1 < count and tokens[position + 1] in (":", "(") and value):
                value.append(tokens[position])
                position += 1
            stack[-1][2].setdefault(token, []).append(" ".join(value).strip('"'))
        elif following == "(":
            try:
                close = tokens.index(")", position + 2)
            except ValueError:
                raise ValueError(f"{path}: '{token} (' is never closed") from None
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(token, []).append(" ".join(arguments))
        else:
            raise ValueError(f"{path}: cannot read '{token} {following}' at token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are never closed")
    return root


def descendants(group):
    for child in group[3]:
        yield child
        yield from descendants(child)


def bus_width(group, types):
    name = group[2].get("bus_type", [None])[-1]
    if name in types:
        return types[name]
    indices = []
    for child in group[3]:
        if child[0] == "pin" and child[1]:
            for bracket in re.findall(r"\[([\d:]+)\]", child[1][0]):
                indices += [int(number) for number in bracket.split(":")]
    return max(indices) + 1 if indices else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_groups(liberty_tokens(handle.read()), path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise ValueError(f"{path}: no library group")
        types = {}
        for group in libraries[0][3]:
            if group[0] == "type" and group[1] and "bit_width" in group[2]:
                types[group[1][0]] = int(group[2]["bit_width"][-1])
        for group in libraries[0][3]:
            if group[0] != "cell" or not group[1]:
                continue
            cell = Cell(group[1][0])
            for child in group[3]:
                if child[0] in ("pin", "bus") and child[1]:
                    name = child[1][0]
                    direction = child[2].get("direction", [None])[-1]
                    if direction is None:
                        raise ValueError(f"{path}: pin {cell.name}/{name} has no direction")
                    cell.directions[name] = direction
                    if child[0] == "bus":
                        cell.widths[name] = bus_width(child, types)
                        if cell.widths[name] is None:
                            raise ValueError(f"{path}: bus {cell.name}/{name} has no member pins")
                    if child[2].get("clock", ["false"])[-1] == "true":
                        cell.clocks.add(name)
                    if "function" in child[2]:
                        cell.functions[name] = child[2]["function"][-1]
            if "clock_gating_integrated_cell" in group[2]:
                cell.sequential = True
            for child in descendants(group):
                if child[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                    cell.sequential = True
                if child[0] in ("ff", "latch", "ff_bank", "latch_bank"):
                    for key in ("clear", "preset"):
                        for expression in child[2].get(key, []):
                            cell.asynchronous.update(re.findall(r"[A-Za-z_]\w*", expression))
                if child[0] in ("pin", "bus") and child[1]:
                    for timing in child[3]:
                        kind = timing[2].get("timing_type", [""])[-1] if timing[0] == "timing" else ""
                        if kind in ("clear", "preset"):
                            cell.asynchronous.update(timing[2].get("related_pin", [""])[-1].split())
                        elif kind.startswith(("recovery_", "removal_")):
                            cell.asynchronous.add(child[1][0])
            if cell.clocks:
                cell.sequential = True
            unknown = cell.asynchronous - set(cell.directions)
            if unknown:
                raise ValueError(f"{path}: {cell.name} names unknown asynchronous pins {' '.join(sorted(unknown))}")
            cells[cell.name] = cell
    if not cells:
        raise ValueError("the Liberty files hold no cell")
    return cells


# netlist

class GateNetlist(Netlist):
    """The shared netlist reader with pin directions from the Liberty files."""

    def __init__(self, path, cells):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.pins = {name: cell.directions for name, cell in cells.items()}
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.drivers = {}
        self.assigns = {}
        self.read()


def pin_bits(netlist, cells, instance, pin):
    """(bit name, net) of one pin of an instance, lowest bit first; the net is None where open."""
    cell = cells[netlist.cell(instance)]
    net = netlist.net(instance, pin)
    width = cell.widths.get(pin)
    if width is None:
        if isinstance(net, list):
            raise ValueError(f"{instance}: scalar pin {pin} has a concatenation")
        return [(pin, net)]
    if net is None:
        return [(f"{pin}[{bit}]", None) for bit in range(width)]
    if not isinstance(net, list) or len(net) != width:
        raise ValueError(f"{instance}: {pin} is {width} bits wide and its connection is not {width} single bits")
    return [(f"{pin}[{bit}]", net[width - 1 - bit]) for bit in range(width)]


class Cones:
    """Combinational fan-in of nets, back to registers, macros, ports and constants."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def leaf(self, net):
        """The start point that a net is, or None where a combinational cell drives it."""
        if net is None:
            return ("open", "unconnected pin")
        value = constant(net)
        if value is not None:
            return ("constant", value)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("open", f"net {net} has no driver")
        instance, pin = driver
        if instance == "":
            return ("port", pin)
        if instance == "=":
            return None
        cell = self.cells[self.netlist.cell(instance)]
        if cell.sequential:
            return ("register", instance, pin.split("[")[0])
        function = cell.functions.get(pin.split("[")[0])
        if function is None:
            raise ValueError(f"{instance} ({cell.name}) drives {net} from {pin}, which has no function and "
                             "is not a register")
        if function.strip() in ("0", "1"):
            return ("constant", function.strip())
        return None

    def inputs(self, net):
        instance, pin = self.netlist.drivers[net]
        if instance == "=":
            return [pin]
        cell = self.cells[self.netlist.cell(instance)]
        nets = []
        for name, direction in cell.directions.items():
            if direction != "input":
                continue
            for bit, source in pin_bits(self.netlist, self.cells, instance, name):
                if source is None:
                    raise ValueError(f"{instance} ({cell.name}) has its input {bit} open")
                nets.append(source)
        return nets

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            start = self.leaf(current)
            if start is not None:
                self.memo[current] = frozenset([start])
                continue
            sources = self.inputs(current)
            if expanded:
                open_nets.discard(current)
                found = set()
                for source in sources:
                    found |= self.memo[source]
                self.memo[current] = frozenset(found)
                continue
            open_nets.add(current)
            stack.append((current, True))
            for source in sources:
                if source in open_nets:
                    raise ValueError(f"combinational loop through {source}")
                if source not in self.memo:
                    stack.append((source, False))
        return self.memo[net]


def describe(start):
    if start[0] == "register":
        return f"{start[1]}/{start[2]}"
    if start[0] == "port":
        return f"port {start[1]}"
    return f"{start[0]} {start[1]}"


def bit_ranges(bits):
    """A_ADDR[0] A_ADDR[1] A_ADDR[2] A_DIN[7] as A_ADDR[0:2] A_DIN[7]."""
    by_bus = {}
    for bit in bits:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if match:
            by_bus.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            by_bus.setdefault(bit, [])
    parts = []
    for bus in sorted(by_bus):
        indices = sorted(by_bus[bus])
        if not indices:
            parts.append(bus)
            continue
        first = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{bus}[{first}]" if first == previous else f"{bus}[{previous}:{first}]")
            if index is not None:
                first = previous = index
    return " ".join(parts)


# the check

def check(netlist_path, lib_paths, macro_cell):
    """Lines of the report and the offending registers as {instance: (reached bits, reset text)}."""
    for path in lib_paths:
        if not os.path.isfile(path):
            raise ValueError(f"no Liberty file {path}")
    cells = read_liberty(lib_paths)
    if macro_cell not in cells:
        raise ValueError(f"the Liberty files have no {macro_cell}")
    netlist = GateNetlist(netlist_path, cells)
    cones = Cones(netlist, cells)

    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell == macro_cell)
    if len(macros) != 1:
        raise ValueError(f"{netlist_path} has {len(macros)} instances of {macro_cell}, not one")
    macro = macros[0]
    macro_pins = cells[macro_cell]
    for pin in CHECKED:
        if macro_pins.directions.get(pin) != "input":
            raise ValueError(f"{macro_cell} has no input {pin}")
    lines = [f"finger table {macro} ({macro_cell}) in {netlist.top}, {len(netlist.instances)} instances"]

    # fan-in of every data input of the macro
    reached = {}
    for pin, direction in macro_pins.directions.items():
        if direction != "input" or pin in macro_pins.clocks:
            continue
        for bit, net in pin_bits(netlist, cells, macro, pin):
            for start in cones.of(net):
                reached.setdefault(start, set()).add((pin, bit))

    opens = sorted(describe(start) + " at " + ", ".join(sorted(bit for _, bit in pins))
                   for start, pins in reached.items() if start[0] == "open")
    if opens:
        raise ValueError("the macro's inputs reach what is no register, port or constant: " + "; ".join(opens[:LISTED]))

    # asynchronous pins of each register found
    resets = {}
    for start in reached:
        if start[0] != "register":
            continue
        instance = start[1]
        cell = cells[netlist.cell(instance)]
        live = []
        for pin in sorted(cell.asynchronous):
            net = netlist.net(instance, pin)
            sources = cones.of(net) if net is not None else frozenset([("open", "unconnected pin")])
            if all(source[0] == "constant" for source in sources):
                continue
            live.append(f"{pin} from " + ", ".join(sorted(describe(source) for source in sources)[:3]))
        resets[instance] = live

    # Ports that feed an asynchronous pin through buffers alone are the resets. A path of theirs to
    # a checked pin that meets no register races the clock as a register's reset does.
    reset_ports = set()
    for name, (cell_name, connections) in netlist.instances.items():
        for pin in cells[cell_name].asynchronous:
            if pin in connections and not isinstance(connections[pin], list):
                net, _, kind, where = netlist.source(connections[pin])
                if kind == "port":
                    reset_ports.add(where)
    lines.append(f"reset ports: {', '.join(sorted(reset_ports)) or 'none'}")

    registers_by_pin = {}
    for start, pins in reached.items():
        for pin, bit in pins:
            registers_by_pin.setdefault(pin, {}).setdefault(start, set()).add(bit)

    offenders = {}
    groups = list(CHECKED) + [pin for pin, direction in macro_pins.directions.items()
                              if direction == "input" and pin not in CHECKED and pin not in macro_pins.clocks]
    for pin in groups:
        starts = registers_by_pin.get(pin, {})
        checked = pin in CHECKED
        asynchronous = sorted(start[1] for start in starts
                              if start[0] == "register" and cells[netlist.cell(start[1])].asynchronous)
        others = sorted(start[1] for start in starts
                        if start[0] == "register" and not cells[netlist.cell(start[1])].asynchronous)
        ports = sorted(start[1] for start in starts if start[0] == "port")
        constants = sorted(start[1] for start in starts if start[0] == "constant")
        live = [name for name in asynchronous if resets[name]]
        live_ports = [name for name in ports if name in reset_ports]
        width = len(pin_bits(netlist, cells, macro, pin))
        port_text = f" ({', '.join(ports[:4])}{', ...' if len(ports) > 4 else ''})" if ports else ""
        lines.append(f"{pin}, {width} bit{'s' if width != 1 else ''}{'' if checked else ', for information'}: "
                     f"{len(asynchronous)} registers with an asynchronous pin ({len(live)} live, "
                     f"{len(asynchronous) - len(live)} tied), {len(others)} registers and macros without one, "
                     f"{len(ports)} ports{port_text}, constants {'/'.join(constants) or 'none'}")
        for name in live:
            bits = set().union(*(bits for start, bits in starts.items() if start[0] == "register" and start[1] == name))
            if checked:
                entry = offenders.setdefault(name, [set(), f"{netlist.cell(name)}, " + "; ".join(resets[name])])
                entry[0] |= bits
            elif live.index(name) < LISTED:
                lines.append(f"  info {name} ({netlist.cell(name)}) reaches {bit_ranges(bits)}: {'; '.join(resets[name])}")
        if not checked and len(live) > LISTED:
            lines.append(f"  info and {len(live) - LISTED} more")
        for name in live_ports:
            if checked:
                entry = offenders.setdefault(f"port {name}", [set(), "a reset port, reaching the pin without a register"])
                entry[0] |= starts[("port", name)]
            else:
                lines.append(f"  info reset port {name} reaches {bit_ranges(starts[('port', name)])}")

    checked_registers = {start[1] for start, pins in reached.items()
                         if start[0] == "register" and any(pin in CHECKED for pin, _ in pins)}
    return lines, offenders, len(checked_registers), netlist, cells, reached, reset_ports


def report(netlist_path, lib_paths, macro_cell):
    lines, offenders, count, *_ = check(netlist_path, lib_paths, macro_cell)
    for line in lines:
        print(line)
    names = " and ".join(CHECKED)
    registers = [name for name in offenders if not name.startswith("port ")]
    ports = len(offenders) - len(registers)
    for name in sorted(offenders):
        bits, reset = offenders[name]
        print(f"FAIL {name} reaches {bit_ranges(bits)}: {reset}")
    if offenders:
        port_text = f", and {ports} reset ports reach them without a register" if ports else ""
        print(f"FAIL finger table pins: {len(registers)} of {count} registers behind {names} have a live "
              f"asynchronous reset or set{port_text}")
        return 1
    print(f"PASS finger table pins: {count} registers behind {names}, none with a live asynchronous reset or set, "
          "and no reset port")
    return 0


# self-test

def planted_copies(netlist_path, lib_paths, macro_cell, work):
    """Broken copies of a passing netlist, each with the names that its failure must give."""
    lines, offenders, count, netlist, cells, reached, reset_ports = check(netlist_path, lib_paths, macro_cell)
    if offenders:
        raise ValueError(f"{netlist_path} fails already ({len(offenders)} offenders), so no fault can be planted in it")

    # a live reset net, taken from a register outside the fan-in
    fan_in = {start[1] for start in reached if start[0] == "register"}
    cones = Cones(netlist, cells)
    donor = None
    for name in sorted(netlist.instances):
        cell = cells[netlist.cell(name)]
        if name in fan_in or not cell.asynchronous:
            continue
        for pin in sorted(cell.asynchronous):
            net = netlist.net(name, pin)
            if net is not None and any(source[0] in ("port", "register") for source in cones.of(net)):
                donor = (name, pin, netlist.text_of(name, pin))
                break
        if donor:
            break
    if donor is None:
        raise ValueError("no register has a live asynchronous pin to take a reset net from")

    # that net on the reset pin of a register behind each checked pin
    os.makedirs(work, exist_ok=True)
    copies = []
    victims = []
    for target in CHECKED:
        candidates = sorted((any(pin != target and pin in CHECKED for pin, _ in pins), start[1])
                            for start, pins in reached.items()
                            if start[0] == "register" and cells[netlist.cell(start[1])].asynchronous
                            and any(pin == target for pin, _ in pins) and start[1] not in victims)
        if not candidates:
            raise ValueError(f"no register with an asynchronous pin reaches {target}")
        victim = candidates[0][1]
        victims.append(victim)
        pin = sorted(cells[netlist.cell(victim)].asynchronous)[0]
        path = os.path.join(work, f"live_reset_{target.lower()}.v")
        with open(path, "w") as handle:
            handle.write(netlist.edit(victim, {pin: donor[2]}))
        copies.append((path, f"{victim}/{pin} on the reset net of {donor[0]}/{donor[1]}, behind {target}",
                       [victim, target]))

    # a reset port straight onto A_ADDR[0], the lowest bit and so the last of the concatenation
    macro = next(name for name, (cell, _) in netlist.instances.items() if cell == macro_cell)
    if not reset_ports:
        raise ValueError("no port drives an asynchronous pin, so no reset port can be planted")
    port = "rst_n" if "rst_n" in reset_ports else sorted(reset_ports)[0]
    connection = netlist.text_of(macro, "A_ADDR").strip()
    if not (connection.startswith("{") and connection.endswith("}")):
        raise ValueError(f"A_ADDR of {macro} is not a concatenation: {connection[:80]}")
    bits = [bit.strip() for bit in connection[1:-1].split(",")]
    path = os.path.join(work, "reset_port.v")
    with open(path, "w") as handle:
        handle.write(netlist.edit(macro, {"A_ADDR": "{ " + ", ".join(bits[:-1] + [port]) + " }"}))
    copies.append((path, f"port {port} connected to A_ADDR[0] of the finger table", [f"port {port}", "A_ADDR[0]"]))

    # an unknown cell behind A_ADDR[0]
    driver = netlist.drivers.get(pin_bits(netlist, cells, macro, "A_ADDR")[0][1])
    if not driver or driver[0] in ("", "="):
        raise ValueError("no cell drives A_ADDR[0], so no unknown cell can be planted there")
    gate = driver[0]
    master = netlist.cell(gate)
    begin, end = netlist.spans[gate]
    statement = netlist.text[begin:end].replace(master, master + "_unknown", 1)
    path = os.path.join(work, "unknown_cell.v")
    with open(path, "w") as handle:
        handle.write(netlist.text[:begin] + statement + netlist.text[end:])
    copies.append((path, f"{gate} made an instance of {master}_unknown, which no Liberty file has", [gate]))

    # no finger table
    other = "RM_IHPSG13_1P_256x16_c2_bm_bist"
    path = os.path.join(work, "no_macro.v")
    with open(path, "w") as handle:
        handle.write(re.sub(r"\b%s\b" % re.escape(macro_cell), other, netlist.text))
    copies.append((path, f"the finger table made an instance of {other}", [macro_cell]))
    return lines, count, copies


def self_test(netlist_path, lib_paths, macro_cell, work):
    lines, count, copies = planted_copies(netlist_path, lib_paths, macro_cell, work)
    print(lines[0])
    print(f"self-test base: PASS with {count} registers behind {' and '.join(CHECKED)}")
    caught = 0
    for path, what, names in copies:
        command = [sys.executable, os.path.abspath(__file__), path, "--macro", macro_cell]
        for lib in lib_paths:
            command += ["--lib", lib]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        named = all(any(name in line for line in failures) for name in names)
        passed = any(line.startswith("PASS") for line in result.stdout.splitlines())
        verdict = "caught" if result.returncode == 1 and failures and named and not passed else "MISSED"
        caught += verdict == "caught"
        print(f"self-test {os.path.basename(path)}: {what}: exit {result.returncode}, {verdict}")
        for line in failures[:3]:
            print(f"  {line}")
    if caught != len(copies):
        print(f"FAIL finger table pins self-test: {len(copies) - caught} of {len(copies)} planted faults missed")
        return 1
    print(f"PASS finger table pins self-test: {caught} of {len(copies)} planted faults fail the check")
    return 0


def main():
    parser = argparse.ArgumentParser(description="no live asynchronous reset behind the finger table's address and data")
    parser.add_argument("netlist", help="flat gate-level netlist of the block")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells and macros")
    parser.add_argument("--macro", default=MACRO, help="cell of the finger table")
    parser.add_argument("--self-test", action="store_true",
                        help="plant faults in copies of a passing netlist, each of which must fail")
    parser.add_argument("--work", default="build/finger_table_self_test", help="folder of the self-test's copies")
    args = parser.parse_args()

    if not args.lib:
        fail("finger table pins: no Liberty file given")
    if not os.path.isfile(args.netlist):
        fail(f"finger table pins: no netlist {args.netlist}")
    try:
        if args.self_test:
            sys.exit(self_test(args.netlist, args.lib, args.macro, args.work))
        sys.exit(report(args.netlist, args.lib, args.macro))
    except (OSError, ValueError, KeyError, IndexError, RecursionError) as error:
        fail(f"finger table pins: cannot check {args.netlist}: {error}")


if __name__ == "__main__":
    main()
