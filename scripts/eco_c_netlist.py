"""Flat gate-level netlists, the kit's cell functions and bit-parallel simulation on random register values."""

import collections
import random
import re
import zlib

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.state = None
        self.kind = "comb"


def function_tree(text):
    """A Liberty function as a nested tuple: ('pin', name), ('const', 0|1), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = expression()
            take()
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def conjunction():
        tree = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = conjunction()
        while peek() == "^":
            take()
            tree = ("xor", tree, conjunction())
        return tree

    def expression():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    return expression()


def parse_function(text):
    """A Liberty function as Python code over the dict v and the mask M."""
    def render(tree):
        kind = tree[0]
        if kind == "pin":
            return f"v[{tree[1]!r}]"
        if kind == "const":
            return "M" if tree[1] else "0"
        if kind == "not":
            return f"(M ^ {render(tree[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({render(tree[1])} {operator} {render(tree[2])})"
    return render(function_tree(text))


def read_liberty(paths):
    """Cells of the Liberty files: pins, output functions and flip-flop next states."""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);", text):
            if match.group(1):
                group = match.group(1)
                argument = match.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell and group in ("pin", "bus") and stack[:-1] == ["library", "cell"]:
                    pin = argument
                elif cell and group == "ff" and stack[:-1] == ["library", "cell"]:
                    cell.kind = "ff"
                    cell.state = [name.strip() for name in argument.split(",")]
                elif cell and group in ("latch", "statetable") and stack[:-1] == ["library", "cell"]:
                    cell.kind = "latch"
            elif match.group(0) == "}":
                group = stack.pop() if stack else None
                if group == "cell" and len(stack) == 1:
                    cell = None
                elif group in ("pin", "bus") and stack == ["library", "cell"]:
                    pin = None
            else:
                key = match.group(3)
                value = match.group(4).strip().strip('"')
                if cell is None:
                    continue
                if stack == ["library", "cell", "pin"] and pin is not None:
                    if key == "direction":
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.setdefault(pin, None)
                    elif key == "function":
                        cell.outputs[pin] = value
                elif stack == ["library", "cell", "ff"] and key == "next_state":
                    cell.next_state = value
    for cell in cells.values():
        cell.code = {}
        for pin, function in cell.outputs.items():
            if function and cell.kind == "comb":
                cell.code[pin] = compile(parse_function(function), cell.name + "/" + pin, "eval")
        if cell.kind == "ff":
            cell.next_code = compile(parse_function(cell.next_state), cell.name + "/next", "eval")
    return cells


# Verilog

class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []

    @staticmethod
    def macro_output(cells, master, pin):
        return pin.endswith("DOUT")


def expand(tokens, vectors):
    """Nets of one connection, most significant bit first; None for a constant or an open pin."""
    if not tokens:
        return []
    if tokens[0] == "{":
        nets = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                nets += expand(part, vectors)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        nets += expand(part, vectors)
        return nets
    name = tokens[0]
    if "'" in name:
        width = int(name.split("'")[0])
        base = name.split("'")[1][0].lower()
        digits = name.split("'")[1][1:].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [("const", (value >> bit) & 1) for bit in reversed(range(width))]
    if name.startswith("\\"):
        name = name[1:]
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_verilog(path):
    """The first module of a flat netlist: ports by bit and instances with their pins' nets."""
    netlist = Netlist()
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(re.sub(r"(?m)^\s*//.*$", " ", text))
    vectors = {}
    position = 0
    length = len(tokens)
    assigns = []
    while position < length:
        token = tokens[position]
        if token == "module":
            netlist.name = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "wire", "inout"):
            end = position
            while tokens[end] != ";":
                end += 1
            words = tokens[position + 1:end]
            bounds = None
            if words and words[0] == "[":
                bounds = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if bounds:
                    vectors[name] = bounds
                    step = -1 if bounds[0] >= bounds[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
                else:
                    bits = [name]
                if token == "input":
                    netlist.inputs += bits
                elif token == "output":
                    netlist.outputs += bits
            position = end + 1
            continue
        if token == "assign":
            end = position
            while tokens[end] != ";":
                end += 1
            equal = tokens.index("=", position)
            assigns.append((tokens[position + 1:equal], tokens[equal + 1:end]))
            position = end + 1
            continue
        # an instance: MASTER [#(...)] NAME ( .PIN(expr), ... );
        master = token
        position += 1
        if tokens[position] == "#":
            depth = 0
            while True:
                depth += tokens[position] == "("
                depth -= tokens[position] == ")"
                position += 1
                if depth == 0 and tokens[position - 1] == ")":
                    break
        instance = tokens[position]
        instance = instance[1:] if instance.startswith("\\") else instance
        position += 1
        if tokens[position] != "(":
            raise ValueError(f"{path}: cannot read the statement at {master} {instance}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{path}: {instance} has a connection by order")
            pin = tokens[position + 1]
            position += 3
            depth = 1
            start = position
            while depth:
                depth += tokens[position] == "("
                depth -= tokens[position] == ")"
                position += 1
            pins[pin] = expand(tokens[start:position - 1], vectors)
        position += 2
        netlist.instances[instance] = (master, pins)
        netlist.order.append(instance)
    for left, right in assigns:
        netlist.instances[f"assign {len(netlist.order)}"] = ("assign", {"A": expand(right, vectors), "X": expand(left, vectors)})
        netlist.order.append(f"assign {len(netlist.order)}")
    return netlist


# simulation

BIASES = [(1, 2), (1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16)]


class Patterns:
    """Random values of the sources, the same for every netlist. Each source's bits come in blocks, each
    block with its own chance of a one, so that narrow decodes are also met. In the last blocks each
    register word (the bits of one name) is all zeros in a quarter of the patterns and all ones in
    another, so that a test of a word against zero is met too. Patterns near given ones (each source
    bit flipped with a chance of one in eight) may follow, to sample rare functions densely."""

    WORD_BLOCKS = 2

    def __init__(self, block, seed, extra=(), copies=0):
        self.block = block
        self.base_width = block * (len(BIASES) + self.WORD_BLOCKS)
        # ('near', index of a pattern) or ('exact', {source key: bit}), each giving copies patterns
        self.extra = list(extra)
        self.copies = copies
        self.width = self.base_width + len(self.extra) * copies
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.fixed = {}

    def value(self, key):
        if key in self.fixed:
            return self.fixed[key] & self.mask
        generator = random.Random(zlib.crc32(key.encode()) ^ self.seed)
        value = 0
        for index, (ones, of) in enumerate(BIASES):
            draws = {2: 1, 4: 2, 8: 3, 16: 4}[of]
            bits = self.block_bits(generator, draws, ones * 2 > of, self.block)
            value |= bits << (index * self.block)
        word = random.Random(zlib.crc32(re.sub(r"\[\d+\]", "", key).encode()) ^ self.seed)
        width = self.block * self.WORD_BLOCKS
        first, second = word.getrandbits(width), word.getrandbits(width)
        zeros, ones = first & second, ~first & second
        bits = (generator.getrandbits(width) & ~zeros) | ones
        value |= (bits & ((1 << width) - 1)) << (len(BIASES) * self.block)
        offset = self.base_width
        full = (1 << self.copies) - 1
        for kind, item in self.extra:
            # the first copy as it stands, the others with one bit in eight flipped
            flips = self.block_bits(generator, 3, False, self.copies) & ~1
            if kind == "near":
                bit = (value >> item) & 1
            else:
                bit = item.get(key, generator.getrandbits(1))
            value |= ((full if bit else 0) ^ flips) << offset
            offset += self.copies
        return value

    @staticmethod
    def block_bits(generator, draws, high, width):
        bits = generator.getrandbits(width)
        for _ in range(draws - 1):
            other = generator.getrandbits(width)
            bits = (bits | other) if high else (bits & other)
        return bits


def register_key(instance):
    return "register " + instance


def simulate(netlist, cells, patterns, force=None):
    """{net: value} of every net, with registers, SRAM outputs and latch outputs as random sources.
    force maps register instances to fixed values."""
    mask = patterns.mask
    force = force or {}
    values = {}
    for port in netlist.inputs:
        values[port] = patterns.value("port " + port)
    pending = []
    for instance in netlist.order:
        master, pins = netlist.instances[instance]
        cell = cells.get(master)
        if master == "assign":
            pending.append(instance)
        elif cell is None:
            for pin, nets in pins.items():
                if Netlist.macro_output(cells, master, pin):
                    for index, net in enumerate(nets):
                        if net is not None and not isinstance(net, tuple):
                            values[net] = patterns.value(f"macro {instance} {pin} {index}")
        elif cell.kind == "ff":
            state = force.get(instance, patterns.value(register_key(instance)))
            for pin, function in cell.outputs.items():
                net = (pins.get(pin) or [None])[0]
                if net is None:
                    continue
                values[net] = state if function == cell.state[0] else mask ^ state
        elif cell.kind == "latch":
            for pin in cell.outputs:
                net = (pins.get(pin) or [None])[0]
                if net is not None:
                    values[net] = patterns.value(f"latch {instance} {pin}")
        else:
            pending.append(instance)
    for instance in topological(netlist, cells, pending):
        evaluate(netlist, cells, instance, values, mask)
    return values


def topological(netlist, cells, instances):
    """The combinational instances in an order in which every input is known first."""
    drivers = {}
    for instance in instances:
        master, pins = netlist.instances[instance]
        outputs = ["X"] if master == "assign" else cells[master].outputs
        for pin in outputs:
            for net in pins.get(pin, []):
                if net is not None:
                    drivers[net] = instance
    waiting = {}
    users = {}
    ready = []
    for instance in instances:
        master, pins = netlist.instances[instance]
        inputs = ["A"] if master == "assign" else cells[master].inputs
        count = 0
        for pin in inputs:
            for net in pins.get(pin, []):
                if net in drivers and drivers[net] != instance:
                    users.setdefault(net, []).append(instance)
                    count += 1
        waiting[instance] = count
        if count == 0:
            ready.append(instance)
    order = []
    while ready:
        instance = ready.pop()
        order.append(instance)
        master, pins = netlist.instances[instance]
        outputs = ["X"] if master == "assign" else cells[master].outputs
        for pin in outputs:
            for net in pins.get(pin, []):
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    if len(order) != len(instances):
        raise ValueError(f"{len(instances) - len(order)} cells lie on combinational loops")
    return order


def net_value(net, values, mask):
    if net is None:
        return 0
    if isinstance(net, tuple):
        return mask if net[1] else 0
    return values.get(net, 0)


def evaluate(netlist, cells, instance, values, mask):
    master, pins = netlist.instances[instance]
    if master == "assign":
        for source, target in zip(pins["A"], pins["X"]):
            values[target] = net_value(source, values, mask)
        return
    cell = cells[master]
    v = {pin: net_value((pins.get(pin) or [None])[0], values, mask) for pin in cell.inputs}
    for pin, code in cell.code.items():
        net = (pins.get(pin) or [None])[0]
        if net is not None:
            values[net] = eval(code, {"v": v, "M": mask})


def next_states(netlist, cells, values, mask):
    """{register instance: value of its next state} under the values."""
    states = {}
    for instance in netlist.order:
        master, pins = netlist.instances[instance]
        cell = cells.get(master)
        if cell is not None and cell.kind == "ff":
            v = {pin: net_value((pins.get(pin) or [None])[0], values, mask) for pin in cell.inputs}
            states[instance] = eval(cell.next_code, {"v": v, "M": mask})
    return states


def fanin(netlist, cells, nets):
    """Combinational instances in the fan-in of the nets, up to registers, latches, SRAMs and ports."""
    driver = {}
    for instance in netlist.order:
        master, pins = netlist.instances[instance]
        cell = cells.get(master)
        if master == "assign":
            for net in pins["X"]:
                driver[net] = instance
        elif cell is not None and cell.kind == "comb":
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    if net is not None:
                        driver[net] = instance
    seen = set()
    stack = list(nets)
    cone = []
    while stack:
        net = stack.pop()
        instance = driver.get(net)
        if instance is None or instance in seen:
            continue
        seen.add(instance)
        cone.append(instance)
        master, pins = netlist.instances[instance]
        inputs = ["A"] if master == "assign" else cells[master].inputs
        for pin in inputs:
            stack += [net for net in pins.get(pin, []) if net is not None and not isinstance(net, tuple)]
    return cone


def source_nets(netlist, cells):
    """{source key: [(net, inverted)]}: the ports, register outputs, SRAM outputs and latch outputs."""
    found = collections.defaultdict(list)
    for port in netlist.inputs:
        found["port " + port].append((port, False))
    for instance in netlist.order:
        master, pins = netlist.instances[instance]
        cell = cells.get(master)
        if master == "assign":
            continue
        if cell is None:
            for pin, nets in pins.items():
                if Netlist.macro_output(cells, master, pin):
                    for index, net in enumerate(nets):
                        if net is not None and not isinstance(net, tuple):
                            found[f"macro {instance} {pin} {index}"].append((net, False))
        elif cell.kind == "ff":
            for pin, function in cell.outputs.items():
                net = (pins.get(pin) or [None])[0]
                if net is not None:
                    found[register_key(instance)].append((net, function != cell.state[0]))
        elif cell.kind == "latch":
            for pin in cell.outputs:
                net = (pins.get(pin) or [None])[0]
                if net is not None:
                    found[f"latch {instance} {pin}"].append((net, False))
    return found


# exact checks by an SMT solver

def smt_render(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_render(tree[1], pins)})"
    return f"({kind} {smt_render(tree[1], pins)} {smt_render(tree[2], pins)})"


class Formula:
    """Cones of several netlists over shared sources, written as SMT-LIB definitions."""

    def __init__(self, cells, constants):
        self.cells = cells
        self.constants = constants
        self.sources = {}
        self.lines = []
        self.names = {}
        self.trees = {}

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            cell = self.cells[master]
            text = cell.next_state if pin is None else cell.outputs[pin]
            self.trees[(master, pin)] = function_tree(text)
        return self.trees[(master, pin)]

    def source(self, key):
        if key in self.constants:
            return "true" if self.constants[key] else "false"
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
        return self.sources[key]

    def cone(self, label, netlist, nets, force=None):
        """Definitions for the nets and their fan-in in one netlist; returns {net: term}."""
        force = force or {}
        cells = self.cells
        terms = {}
        sources = source_nets(netlist, cells)
        for key, items in sources.items():
            for net, inverted in items:
                if key.startswith("register ") and key[len("register "):] in force:
                    value = "true" if force[key[len("register "):]] else "false"
                else:
                    value = self.source(key)
                terms[net] = f"(not {value})" if inverted else value
        order = topological(netlist, cells, fanin(netlist, cells, nets))
        for instance in order:
            master, pins = netlist.instances[instance]
            if master == "assign":
                for source, target in zip(pins["A"], pins["X"]):
                    terms[target] = self.term(source, terms)
                continue
            cell = cells[master]
            values = {pin: self.term((pins.get(pin) or [None])[0], terms) for pin in cell.inputs}
            for pin in cell.code:
                net = (pins.get(pin) or [None])[0]
                if net is None:
                    continue
                name = f"{label}{len(self.lines)}"
                self.lines.append(f"(define-fun {name} () Bool {smt_render(self.tree(master, pin), values)})")
                terms[net] = name
        return terms

    @staticmethod
    def term(net, terms):
        if net is None:
            return "false"
        if isinstance(net, tuple):
            return "true" if net[1] else "false"
        return terms.get(net, "false")

    def next_state(self, netlist, instance, terms):
        master, pins = netlist.instances[instance]
        cell = self.cells[master]
        values = {pin: self.term((pins.get(pin) or [None])[0], terms) for pin in cell.inputs}
        return smt_render(self.tree(master, None), values)

    def solve(self, claim, solver="z3", timeout=600):
        """None where the claim (a term that must be false) is unsatisfiable, else the sources' values that
        make it true."""
        import subprocess
        import tempfile
        names = list(self.sources.items())
        text = "\n".join(["(set-logic QF_UF)"] + [f"(declare-const {name} Bool)" for _, name in names] + self.lines +
                         [f"(assert {claim})", "(check-sat)"] +
                         ([f"(get-value ({' '.join(name for _, name in names)}))"] if names else []))
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write(text + "\n")
            path = handle.name
        try:
            result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True, timeout=timeout)
        finally:
            import os
            os.unlink(path)
        answer = result.stdout.split("\n", 1)
        if answer[0].strip() == "unsat":
            return None
        if answer[0].strip() != "sat":
            raise RuntimeError(f"the solver gave no answer: {result.stdout[:500]}{result.stderr[:500]}")
        values = dict(re.findall(r"\((s\d+) (true|false)\)", answer[1]))
        return {key: int(values[name] == "true") for key, name in names if name in values}
