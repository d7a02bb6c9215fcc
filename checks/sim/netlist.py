# -----------------------------------------------------------------------------
# netlist.py : structural Verilog reader for routed netlists
# -----------------------------------------------------------------------------

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return [(bit, self.direction[port]) for port in self.ports for bit in self.bits(port)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.nets = {}


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of one connection, most significant first."""
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        name = self.take()
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", name)
        if constant:
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1))
            return [f"1'b{digit.lower()}" for digit in digits.rjust(width, "0")[-width:]]
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def read_modules(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(token)
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            head = reader.take()
            if head in ("input", "output", "inout", "wire"):
                bounds = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if head != "wire":
                        module.direction[name] = head
                    if reader.take() == ";":
                        break
                continue
            if head == "assign":
                raise NetlistError(f"{module.name}: continuous assignment in a routed netlist")
            instance = Instance(reader.take(), head)
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = reader.expression(module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances[instance.name] = instance
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def read_cell_outputs(paths):
    """Output pins of every cell model, from the kit's Verilog."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    declaration = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.split(r"\bendmodule\b", text):
            match = header.search(body)
            if not match:
                continue
            pins = set()
            for names in declaration.findall(body):
                pins.update(name.strip() for name in names.split(","))
            outputs[match.group(1)] = pins
    return outputs


def connect(module, modules, cell_outputs):
    """Driver and loads of every net bit, the module's own ports included."""
    for bit, direction in module.port_bits():
        if direction == "input":
            module.drivers[bit] = ("port", bit)
        else:
            module.loads.setdefault(bit, []).append(("port", bit))
    for instance in module.instances.values():
        if instance.master in modules:
            block = modules[instance.master]
            outputs = {port for port in block.ports if block.direction[port] == "output"}
        elif instance.master in cell_outputs:
            outputs = cell_outputs[instance.master]
        elif not instance.pins:
            continue
        else:
            raise NetlistError(f"{module.name}: no model of cell {instance.master} ({instance.name})")
        for pin, bits in instance.pins.items():
            if instance.master in modules:
                names = modules[instance.master].bits(pin)
            else:
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            if len(names) != len(bits):
                raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for {len(names)}")
            for name, bit in zip(names, bits):
                instance.nets[name] = bit
                if pin in outputs:
                    if bit in module.drivers:
                        raise NetlistError(f"{module.name}: net {bit} has two drivers")
                    module.drivers[bit] = (instance.name, name)
                else:
                    module.loads.setdefault(bit, []).append((instance.name, name))


def load(netlists, models):
    modules = {}
    for path in netlists:
        for name, module in read_modules(path).items():
            modules[name] = module
    cell_outputs = read_cell_outputs(models)
    for module in modules.values():
        connect(module, modules, cell_outputs)
    return modules


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
