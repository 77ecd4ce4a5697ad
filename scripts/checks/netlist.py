"""Structural Verilog netlists and LEF abstracts, read bit by bit for the checks."""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.X | re.S)

CONSTANT = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


def constant_bits(literal):
    """Bits of a sized literal, most significant first."""
    if "'" not in literal:
        width, value = 32, format(int(literal), "b")
    else:
        size, rest = literal.split("'")
        width = int(size) if size else 32
        base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
        step = {"b": 1, "o": 3, "h": 4}.get(base)
        if step is None:
            value = format(int(digits), "b")
        else:
            value = ""
            for digit in digits.lower():
                if digit in "xz?":
                    value += ("x" if digit != "z" else "z") * step
                else:
                    value += format(int(digit, 16), f"0{step}b")
    value = value[-width:].rjust(width, value[0] if value and value[0] in "xz" else "0")
    return [CONSTANT[bit] for bit in value]


def bit_name(net, index):
    return f"{net}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # in declaration order
        self.direction = {}      # port -> input, output or inout
        self.ranges = {}         # vector -> (msb, lsb)
        self.instances = []      # Instance objects
        self.assigns = []        # (left bits, right bits)

    def bits(self, net):
        if net in self.ranges:
            msb, lsb = self.ranges[net]
            step = -1 if msb >= lsb else 1
            return [bit_name(net, i) for i in range(msb, lsb + step, step)]
        return [net]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.direction[port])
                for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}           # pin -> list of bits, most significant first

    def pin_bits(self, pin):
        return self.pins.get(pin, [])


class Reader:
    """Reads the modules of a netlist. Only the structural subset that synthesis and layout
    write is understood; anything else stops the reading with its line."""

    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if value is None:
            raise ValueError(f"{self.source}: unexpected end of file")
        if expected is not None and value != expected:
            context = " ".join(v for _, v in self.items[max(0, self.position - 8):self.position + 4])
            raise ValueError(f"{self.source}: expected '{expected}' near: {context}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            self.take("identifier")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            if self.peek() == ("name", "module"):
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    raise ValueError(f"{self.source}: ANSI port lists are not read")
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.take(";")

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] == "wire":
            self.take()
        vector = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if vector is not None:
                module.ranges[name] = vector
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [bit_name(name, i) for i in range(first, second + step, step)]
            self.take("]")
            return [bit_name(name, first)]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        module.assigns.append((left, right))

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    text = Path(path).read_text()
    return Reader(text, str(path)).modules()


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise ValueError(f"no module {name} in the netlist")
        return modules[name]
    instantiated = {inst.master for module in modules.values() for inst in module.instances}
    tops = [module for module in modules.values() if module.name not in instantiated]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


class Lef:
    """Macros of LEF files: class, size in um and pin directions."""

    def __init__(self, paths):
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "use": {}}
                self.macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                macro["use"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                pin = None

    def outputs(self, master):
        macro = self.macros.get(master)
        if macro is None:
            return None
        return {re.sub(r"\[\d+\]$", "", pin) for pin, direction in macro["pins"].items()
                if direction == "OUTPUT"}


class Connectivity:
    """Drivers and loads of every bit of one module. Assigns join bits into one net, named
    by the first port bit among them where there is one."""

    def __init__(self, module, lef, blocks=None):
        self.module = module
        self.lef = lef
        self.blocks = blocks or {}
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        ports = set(module.port_bits())
        self.port_of = {}
        for bit in ports:
            self.port_of.setdefault(self.net(bit), bit)
        self.driver = {}
        self.loads = {}
        for inst in module.instances:
            outputs = self.output_pins(inst.master)
            if outputs is None:
                raise ValueError(f"no abstract of {inst.master} (instance {inst.name})")
            for pin, bits in inst.pins.items():
                for index, bit in enumerate(bits):
                    net = self.net(bit)
                    place = (inst, pin, len(bits) - 1 - index)
                    if pin in outputs:
                        self.driver[net] = place
                    else:
                        self.loads.setdefault(net, []).append(place)

    def output_pins(self, master):
        if master in self.blocks:
            module = self.blocks[master]
            return {port for port in module.ports if module.direction[port] == "output"}
        return self.lef.outputs(master)

    def find(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def join(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            if root_b.startswith("1'b"):
                root_a, root_b = root_b, root_a
            self.alias[root_b] = root_a

    def net(self, bit):
        return self.find(bit)

    def pin_net(self, inst, pin, index=0):
        bits = inst.pin_bits(pin)
        if not bits:
            return None
        return self.net(bits[len(bits) - 1 - index])
