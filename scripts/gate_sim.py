"""Gate netlists for the simulation checks: reading, cell models and the simulator call."""

import glob
import os
import re
import shlex
import signal
import subprocess

KIT_MODELS = "platforms/asap7/verilog/stdcell"
MEMORY_MODELS = "rtl/macros/*.v"
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CONSTANTS = {"0": "1'b0", "1": "1'b1"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
  """, re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for name in self.port_order:
            if direction is None or self.ports[name] == direction:
                found.extend(self.bits(name))
        return found


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


def tokens(path):
    text = open(path).read()
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            found.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, value=None, kind=None):
        item = self.peek()
        if (value is not None and item[1] != value) or (kind is not None and item[0] != kind) or item[0] == "end":
            wanted = value or kind or "more text"
            raise NetlistError(f"{self.path}:{item[2]}: expected {wanted}, found '{item[1]}'")
        self.index += 1
        return item

    def skip_statement(self):
        line = self.peek()[2]
        words = []
        while self.peek()[1] != ";" and self.peek()[0] != "end":
            words.append(self.take()[1])
        raise NetlistError(f"{self.path}:{line}: cannot read '{' '.join(words)[:80]}'")

    def number(self):
        kind, value, line = self.take(kind="number")
        if not value.isdigit():
            raise NetlistError(f"{self.path}:{line}: expected an index, found '{value}'")
        return int(value)

    def span(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value, self.path, line)
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def constant_bits(text, path, line):
    if "'" not in text:
        raise NetlistError(f"{path}:{line}: bare number {text} in a connection")
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    if any(digit not in "01" for digit in digits):
        raise NetlistError(f"{path}:{line}: constant {text} is not 0 or 1")
    return [CONSTANTS[digit] for digit in digits]


def read_netlist(path, modules=None):
    """Structural Verilog as the layout tools write it. Any other statement is an error."""
    modules = {} if modules is None else modules
    reader = Reader(path)
    while reader.peek()[0] != "end":
        reader.take("module")
        module = Module(reader.take(kind="name")[1])
        if reader.peek()[1] == "(":
            reader.take("(")
            while reader.peek()[1] != ")":
                module.port_order.append(reader.take(kind="name")[1])
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
        reader.take(";")
        read_body(reader, module)
        for port in module.port_order:
            if port not in module.ports:
                raise NetlistError(f"{path}: port {port} of {module.name} has no direction")
        modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        kind, value, line = reader.peek()
        if value == "endmodule":
            reader.take()
            return
        if kind == "end":
            raise NetlistError(f"{reader.path}: module {module.name} has no endmodule")
        if value in ("input", "output", "inout", "wire"):
            reader.take()
            span = reader.span() if reader.peek()[1] == "[" else None
            while True:
                name = reader.take(kind="name")[1]
                if span:
                    module.ranges[name] = span
                if value != "wire":
                    module.ports[name] = value
                if reader.peek()[1] == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
        elif value == "assign":
            reader.take()
            target = reader.expression(module)
            reader.take("=")
            source = reader.expression(module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.path}:{line}: assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
        elif kind == "name" and reader.peek(1)[0] == "name" and reader.peek(2)[1] == "(":
            master = reader.take()[1]
            name = reader.take()[1]
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take(kind="name")[1]
                reader.take("(")
                pins[pin] = reader.expression(module) if reader.peek()[1] != ")" else []
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(master, name, pins, line))
        else:
            reader.skip_statement()


def kit_models():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) != 5:
        raise NetlistError(f"expected the five RVT cell model files in {folder}, found {len(files)}")
    return files


def kit_ports(files):
    """Port names and directions of each kit model, from its module header."""
    ports = {}
    for path in files:
        module = None
        for line in open(path):
            header = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\)", line)
            if header:
                module = header.group(1)
                ports[module] = {name.strip(): None for name in header.group(2).split(",") if name.strip()}
                continue
            declared = re.match(r"\s*(input|output)\s+([\w\s,]+);", line)
            if module and declared:
                for name in declared.group(2).split(","):
                    if name.strip() in ports[module]:
                        ports[module][name.strip()] = declared.group(1)
            if line.strip().startswith("endmodule"):
                module = None
    return ports


def cell_wrappers(masters, files, path):
    """Models of the LVT and SLVT cells in terms of the kit's RVT ones, which share their function.

    The kit's models have no delay, so a flop behind more clock buffers than its neighbour
    could take the neighbour's new value in the same step. Flop outputs get 10 ps to avoid that.
    """
    ports = kit_ports(files)
    lines = ["`timescale 1ns/10ps", ""]
    missing = []
    for master in sorted(masters):
        flavor = re.match(r"^(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if not flavor:
            continue
        base = f"{flavor.group(1)}_ASAP7_75t_R"
        if master.startswith(PHYSICAL):
            lines += [f"module {master};", "endmodule", ""]
            continue
        if flavor.group(2) == "R":
            if base not in ports:
                missing.append(master)
            if SEQUENTIAL.match(master):
                missing.append(f"{master} (an RVT flop, which would miss the output delay)")
            continue
        if base not in ports:
            missing.append(master)
            continue
        pins = ports[base]
        if None in pins.values():
            raise NetlistError(f"no direction for a pin of {base}")
        delayed = SEQUENTIAL.match(master) is not None
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin, direction in pins.items():
            lines.append(f"  {direction} {pin};")
        connections = []
        for pin, direction in pins.items():
            if delayed and direction == "output":
                lines.append(f"  wire {pin}_early;")
                connections.append(f".{pin}({pin}_early)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {base} kit ({', '.join(connections)});")
        for pin, direction in pins.items():
            if delayed and direction == "output":
                lines.append(f"  assign #0.01 {pin} = {pin}_early;")
        lines += ["endmodule", ""]
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))
    with open(path, "w") as out:
        out.write("\n".join(lines))


def masters(modules):
    return {instance.master for module in modules.values() for instance in module.instances} - set(modules)


def run_simulator(files, top, folder, log, timeout, plusargs=()):
    """Runs the simulator named by CHECK_SIM on a file list; returns its exit code and output."""
    command = os.environ.get("CHECK_SIM", "")
    if not command:
        raise NetlistError("CHECK_SIM is not set, so there is no simulator to run")
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    arguments = shlex.split(command) + [file_list, top] + list(plusargs)
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(arguments, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise NetlistError(f"simulator '{command}' cannot start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise NetlistError(f"simulation ran past {timeout} s, see {log}")
    return status, open(log).read()
