# ---------------------------------------------------------------
# netlist.py  Structural Verilog reader and flattener
# ---------------------------------------------------------------

import re


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<sized>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text "
                               f"'{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "line_comment", "block_comment",
                          "attribute", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*(.*)", text)
    size_text, base, digits = match.group(1), match.group(2).lower(), match.group(3)
    digits = digits.replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * width
            else:
                bits += list(format(int(digit, 16), f"0{width}b"))
    size = int(size_text) if size_text else len(bits)
    bits = ["0"] * max(0, size - len(bits)) + bits
    bits = bits[len(bits) - size:]
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


# ---------------------------------------------------------------
# Modules
# ---------------------------------------------------------------

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []           # port names in header order
        self.directions = {}      # port name -> input, output, inout
        self.ranges = {}          # vector name -> (msb, lsb)
        self.instances = []       # (master, name, {pin: [bits]})
        self.assigns = []         # ([lhs bits], [rhs bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        result = []
        for port in self.ports:
            for bit in self.bits(port):
                result.append((bit, self.directions.get(port)))
        return result


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{value}', "
                               f"found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_spec(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def integer(self):
        token = self.take()
        negative = False
        if token[1] == "-":
            negative = True
            token = self.take()
        if token[0] != "number":
            raise NetlistError(f"{self.path}:{token[2]}: expected a number, "
                               f"found '{token[1]}'")
        return -int(token[1]) if negative else int(token[1])

    def modules(self):
        result = []
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] == "module":
                result.append(self.module())
            elif token[1] in ("primitive",):
                self.fail("primitive definitions are not read")
            else:
                raise NetlistError(f"{self.path}:{token[2]}: unparsed "
                                   f"'{token[1]}' outside a module")
        return result

    def module(self):
        name = self.take()[1]
        module = Module(name, self.path)
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            self.statement(module)
        return module

    def header(self, module):
        direction = None
        vector = None
        while True:
            token = self.take()
            if token[1] == ")":
                return
            if token[1] == ",":
                continue
            if token[1] in ("input", "output", "inout"):
                direction = token[1]
                vector = None
                if self.peek()[1] in ("wire", "logic", "reg"):
                    self.take()
                if self.peek()[1] == "[":
                    vector = self.range_spec()
                continue
            if token[1] in ("wire", "logic", "reg"):
                continue
            if token[1] == "[":
                self.index -= 1
                vector = self.range_spec()
                continue
            if token[0] != "name":
                raise NetlistError(f"{self.path}:{token[2]}: unparsed "
                                   f"'{token[1]}' in the port list")
            module.ports.append(token[1])
            if direction is not None:
                module.directions[token[1]] = direction
                if vector is not None:
                    module.ranges[token[1]] = vector

    def statement(self, module):
        token = self.take()
        keyword = token[1]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0",
                       "supply1", "reg", "logic"):
            vector = None
            if self.peek()[1] in ("wire", "logic", "reg", "signed"):
                self.take()
            if self.peek()[1] == "[":
                vector = self.range_spec()
            while True:
                name = self.take()
                if name[0] != "name":
                    raise NetlistError(f"{self.path}:{name[2]}: unparsed "
                                       f"declaration near '{name[1]}'")
                if vector is not None:
                    module.ranges[name[1]] = vector
                if keyword in ("input", "output", "inout"):
                    module.directions[name[1]] = keyword
                    if name[1] not in module.ports:
                        module.ports.append(name[1])
                separator = self.take()
                if separator[1] == ";":
                    return
                if separator[1] != ",":
                    raise NetlistError(f"{self.path}:{separator[2]}: unparsed "
                                       f"declaration near '{separator[1]}'")
        if keyword == "assign":
            while True:
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                module.assigns.append((lhs, rhs))
                separator = self.take()
                if separator[1] == ";":
                    return
                if separator[1] != ",":
                    raise NetlistError(f"{self.path}:{separator[2]}: unparsed "
                                       f"assignment near '{separator[1]}'")
        if token[0] == "name":
            self.instance(module, keyword)
            return
        raise NetlistError(f"{self.path}:{token[2]}: unparsed statement "
                           f"'{keyword}'")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        if name[0] != "name":
            raise NetlistError(f"{self.path}:{name[2]}: unparsed instance "
                               f"of '{master}'")
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                pin = position
                bits = self.expression(module)
            pins[pin] = bits
            position += 1
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name[1], pins))

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                separator = self.take()
                if separator[1] == "}":
                    return bits
                if separator[1] != ",":
                    raise NetlistError(f"{self.path}:{separator[2]}: unparsed "
                                       f"concatenation near '{separator[1]}'")
        if token[0] == "sized":
            self.take()
            return constant_bits(token[1])
        if token[0] == "number":
            self.take()
            return [f"1'b{bit}" for bit in format(int(token[1]), "032b")]
        if token[0] == "name":
            self.take()
            name = token[1]
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.integer()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.integer()
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{index}]"
                            for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{name}[{msb}]"]
            return module.bits(name)
        raise NetlistError(f"{self.path}:{token[2]}: unparsed expression "
                           f"'{token[1]}'")


def read_files(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined "
                                   f"twice")
            modules[module.name] = module
    return modules


def roots(modules):
    used = {master for module in modules.values()
            for master, _, _ in module.instances}
    return sorted(name for name in modules if name not in used)


# ---------------------------------------------------------------
# Flat view
# ---------------------------------------------------------------

class Flat:
    def __init__(self, modules, root):
        self.parent = {}
        self.instances = {}      # name -> (master, {pin: net})
        self.ports = {}          # bit name -> (direction, net)
        self.modules = modules
        top = modules[root]
        self.root = root
        for bit, direction in top.port_bits():
            if direction is None:
                raise NetlistError(f"{top.path}: port {bit} of {root} has no "
                                   f"direction")
            self.ports[bit] = (direction, bit)
        self.expand(top, "", {})
        for name, (master, pins) in self.instances.items():
            self.instances[name] = (master, {pin: self.find(net)
                                             for pin, net in pins.items()})
        self.ports = {bit: (direction, self.find(net))
                      for bit, (direction, net) in self.ports.items()}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep constants and outer names as representatives
        if second.startswith("1'b") or len(second) < len(first) and not first.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def expand(self, module, prefix, binding):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                rhs = (["1'b0"] * len(lhs) + rhs)[-len(lhs):]
            for left, right in zip(lhs, rhs):
                self.union(net_of(left), net_of(right))

        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                child_binding = {}
                for pin, bits in pins.items():
                    if isinstance(pin, int):
                        port = child.ports[pin]
                    else:
                        port = pin
                    port_bits = child.bits(port)
                    if len(bits) != len(port_bits):
                        bits = (["1'bx"] * len(port_bits) + bits)[-len(port_bits):]
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding[port_bit] = net_of(bit)
                self.expand(child, path + "/", child_binding)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if isinstance(pin, int):
                        raise NetlistError(f"{module.path}: instance {path} of "
                                           f"{master} uses ordered pins")
                    if len(bits) == 1:
                        connections[pin] = net_of(bits[0])
                    else:
                        width = len(bits)
                        for offset, bit in enumerate(bits):
                            connections[f"{pin}[{width - 1 - offset}]"] = net_of(bit)
                self.instances[path] = (master, connections)
