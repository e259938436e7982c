# Gate-level netlist reader and simulator runner

import os
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|(\S)",
    re.S)
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1", "reg", "logic")
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


def progress(message):
    print(message, flush=True)


def tokens_of(text):
    found = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(2) is not None:
            name = match.group(2)
            found.append(name if SIMPLE.match(name) else "\\" + name)
        else:
            found.append(match.group(0))
    return found


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").strip().lower()
    if base == "b":
        bits = [CONSTANT_BITS.get(digit, "1'bx") for digit in digits]
    elif base in "oh":
        step = 3 if base == "o" else 4
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [CONSTANT_BITS[digit]] * step
            else:
                bits += [CONSTANT_BITS[b] for b in format(int(digit, 16 if step == 4 else 8), f"0{step}b")]
    else:
        bits = [CONSTANT_BITS[b] for b in format(int(digits), "b")]
    width = int(size) if size else max(len(bits), 32)
    if len(bits) < width:
        bits = ["1'b0"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token in (")", ","):
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def names(self):
        found = [self.take()]
        while self.peek() == ",":
            self.take()
            found.append(self.take())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_to(")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                bounds = None
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    bounds = self.range()
                for name in self.names():
                    if token in DIRECTIONS:
                        module.directions[name] = token
                    if bounds is not None:
                        module.ranges[name] = bounds
                self.take(";")
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif token in ("specify", "initial", "always", "function", "task", "parameter",
                           "localparam", "defparam", "timeunit", "timeprecision"):
                raise ValueError(f"{module.name}: '{token}' is not expected in a gate-level netlist")
            else:
                cell = token
                if self.peek() == "#":
                    self.take()
                    self.skip_to(")")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        started = time.time()
        if not os.path.isfile(path):
            print(f"FAIL: no netlist {path}")
            sys.exit(1)
        with open(path) as stream:
            tokens = tokens_of(stream.read())
        for name, module in Parser(tokens).modules().items():
            # Keep a whole module over a stub of the same name
            if name not in modules or len(module.instances) >= len(modules[name].instances):
                modules[name] = module
        progress(f"Read {path}: {len(tokens)} tokens in {time.time() - started:.1f} s")
    return modules


def cell_directions(paths):
    """Pin directions of every module in the given model files."""
    directions = {}
    for path in paths:
        with open(path) as stream:
            tokens = tokens_of(stream.read())
        module = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("module", "primitive"):
                module = tokens[index + 1] if token == "module" else None
                if module is not None:
                    directions[module] = {}
                index += 2
                continue
            if module is not None and token in DIRECTIONS:
                index += 1
                while tokens[index] in ("wire", "reg", "logic", "signed"):
                    index += 1
                if tokens[index] == "[":
                    while tokens[index] != "]":
                        index += 1
                    index += 1
                while index < len(tokens) and tokens[index] not in (";", ")") and tokens[index] not in DIRECTIONS:
                    if tokens[index] != ",":
                        directions[module][tokens[index]] = token
                    index += 1
                continue
            index += 1
    return directions


class Connectivity:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if not is_constant(b):
                    self.join(a, b)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise ValueError(f"no model gives the pins of {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise ValueError(f"{instance.cell} has no pin {pin} ({instance.name})")
                for position, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    net = self.find(bit)
                    entry = (instance, pin, position)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.port_of = {}
        for direction in DIRECTIONS:
            for bit in module.port_bits(direction):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.alias[a] = b

    def find(self, bit):
        while bit in self.alias:
            parent = self.alias[bit]
            if parent in self.alias:
                self.alias[bit] = self.alias[parent]
            bit = parent
        return bit

    def net_of(self, instance, pin, position=0):
        bits = instance.pins.get(pin, [])
        if position >= len(bits) or is_constant(bits[position]):
            return None
        return self.find(bits[position])


def platform_models(platform, work):
    """Copies of the kit's cell models for each threshold voltage flavour.

    The kit ships models of the RVT cells alone, so the LVT and SLVT cells
    are the same modules renamed."""
    source = os.path.join(platform, "verilog", "stdcell")
    os.makedirs(work, exist_ok=True)
    written = []
    for name in sorted(os.listdir(source)):
        if not name.startswith("asap7sc7p5t_") and name != "empty.v":
            continue
        with open(os.path.join(source, name)) as stream:
            text = stream.read()
        for flavour in ("R", "L", "SL"):
            path = os.path.join(work, f"{flavour}_{name}")
            with open(path, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(path)
    if not written:
        sys.exit(f"no cell models in {source}")
    return written


def simulate(command, work, log_path, on_line):
    """Run the simulator in work, log every line and hand it to on_line."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command), cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            on_line(line)
        return process.wait()


def write_file_list(path, bench, models, netlists):
    with open(path, "w") as stream:
        for source in [bench] + models + netlists:
            stream.write(os.path.abspath(source) + "\n")
