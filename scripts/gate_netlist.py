# Flat gate-level netlist of the layout, read for scan tracing and gate-level benches
import re
import subprocess
import sys
import time

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_1$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}

STATEMENT = re.compile(r"[^;]*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def expression(text):
    text = text.strip()
    if not text:
        return None
    if text.startswith("{"):
        return [identifier(item) for item in text[1:-1].split(",")]
    return identifier(text)


def constant(net):
    match = re.fullmatch(r"\d*'[bB]([01])", net or "")
    return match.group(1) if match else None


def model_pins(paths):
    """Pin directions of every module in the given model files."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", declaration.group(2))
                for name in re.findall(r"\w+", names):
                    directions[name] = declaration.group(1)
            pins.setdefault(match.group(1), directions)
    return pins


class Netlist:
    def __init__(self, path, models):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.pins = model_pins(models)
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.drivers = {}
        self.assigns = {}
        self.read()

    def read(self):
        text = self.text
        start = re.search(r"\bmodule\s+(\w+)\s*\(", text)
        if not start:
            raise ValueError(f"{self.path}: no module")
        self.top = start.group(1)
        header_end = text.index(";", start.end())
        body_end = text.index("endmodule", header_end)
        for match in STATEMENT.finditer(text, header_end + 1, body_end):
            statement = re.sub(r"//[^\n]*", "", match.group(0)[:-1]).strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                declared = DECLARATION.match(statement)
                high, low = declared.group(2), declared.group(3)
                for name in re.split(r"\s*,\s*", declared.group(4).strip()):
                    name = identifier(name)
                    if high is None:
                        self.ports[name] = word
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports[f"{name}[{bit}]"] = word
            elif word in ("wire", "supply0", "supply1", "tri"):
                continue
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns[identifier(left)] = identifier(right)
            else:
                self.instance(statement, match.start(), match.end())
        for port, direction in self.ports.items():
            if direction == "input":
                self.drive(port, ("", port))
        for left, right in self.assigns.items():
            self.drive(left, ("=", right))

    def drive(self, net, driver):
        if net in self.drivers:
            raise ValueError(f"{self.path}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def instance(self, statement, begin, end):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: cannot read '{statement[:80]}'")
        cell, name = match.group(1), identifier(match.group(2))
        if cell not in self.pins:
            raise ValueError(f"{self.path}: instance {name} of {cell}, which has no model")
        directions = self.pins[cell]
        connections = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = expression(net)
            if net is None:
                continue
            connections[pin] = net
            if pin not in directions:
                raise ValueError(f"{self.path}: {cell} has no pin {pin} ({name})")
            for index, bit in enumerate(net if isinstance(net, list) else [net]):
                key = (name, pin) if not isinstance(net, list) else (name, f"{pin}[{len(net) - 1 - index}]")
                if directions[pin] == "output" and constant(bit) is None:
                    self.drive(bit, key)
        self.instances[name] = (cell, connections)
        self.spans[name] = (begin, end)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_flop(self, name):
        pins = self.pins[self.cell(name)]
        return "CLK" in pins and "D" in pins

    def is_scan_flop(self, name):
        pins = self.pins[self.cell(name)]
        return "CLK" in pins and "SCD" in pins and "SCE" in pins

    def source(self, net):
        """Follow a net back through buffers, inverters and assigns: (net, inversions, kind, where)."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return net, inversions, "loop", None
            seen.add(net)
            value = constant(net)
            if value is not None:
                return net, inversions, "constant", value
            driver = self.drivers.get(net)
            if driver is None:
                return net, inversions, "undriven", None
            instance, pin = driver
            if instance == "":
                return net, inversions, "port", pin
            if instance == "=":
                net = pin
                continue
            cell = self.cell(instance)
            if cell in TIE:
                return net, inversions, "constant", TIE[cell]
            if BUFFER.match(cell):
                net = self.net(instance, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.net(instance, "A")
            else:
                return net, inversions, "cell", (instance, pin)

    def text_of(self, name, pin):
        """A pin's connection as written in the netlist."""
        begin, end = self.spans[name]
        match = re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), self.text[begin:end])
        return match.group(1).strip() + " "

    def edit(self, name, changes):
        """Netlist text with pins of one instance connected elsewhere."""
        begin, end = self.spans[name]
        statement = self.text[begin:end]
        for pin, new_net in changes.items():
            statement, count = re.subn(r"(\.%s\s*\()[^()]*(\))" % re.escape(pin),
                                       lambda match: match.group(1) + new_net + match.group(2), statement)
            if count != 1:
                raise ValueError(f"{name} has no single pin {pin}")
        return self.text[:begin] + statement + self.text[end:]


def run_simulator(command, file_list, log_path, timeout):
    """Run the simulator's command line with the file list appended; returns (exit, seconds, log)."""
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command + [file_list], stdout=log, stderr=subprocess.STDOUT,
                                     timeout=timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            log.write(f"cannot start the simulator: {error}\n")
            code = "not started"
    seconds = time.monotonic() - started
    with open(log_path) as log:
        return code, seconds, log.read()


def write_file_list(path, files):
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
