"""Reader of the flow's structural Verilog, flattened into leaf cells and nets."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\{|\}|\(|\)|,|;|:|\.|=|\S")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, [bit names] MSB first)
        self.widths = {}         # bus name: (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits] MSB first})
        self.assigns = []        # (left bit, right bit)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise NetlistError("unexpected end of file")
        word = self.words[self.at]
        self.at += 1
        return word

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else ""

    def expect(self, word):
        found = self.next()
        if found != word:
            raise NetlistError(f"expected '{word}', found '{found}' near token {self.at}")

    def range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def name(self):
        word = self.next()
        return word[1:] if word.startswith("\\") else word

    # One connection: a net, a bit, a whole bus, a constant or a concatenation, as bits MSB first
    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.next()
            bits = []
            while True:
                bits += self.expression(module)
                word = self.next()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"unexpected '{word}' in a concatenation")
        if word == ")":
            return []
        if re.match(r"\d+'", word):
            self.next()
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            self.next()
            index = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                return bus_bits(name, index, low)
            self.expect("]")
            return [f"{name}[{index}]"]
        if name in module.widths:
            return bus_bits(name, *module.widths[name])
        return [name]

    def module(self):
        module = Module(self.name())
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "tri"):
                span = self.range() if self.peek() == "[" else None
                names = [self.name()]
                while self.next() == ",":
                    names.append(self.name())
                for name in names:
                    if span:
                        module.widths[name] = span
                    if word in DIRECTIONS:
                        bits = bus_bits(name, *span) if span else [name]
                        module.ports.append((name, word, bits))
            elif word == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                master = word
                name = self.name()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.name()
                    self.expect("(")
                    pins[pin] = self.expression(module)
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                module.instances.append((master, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.at < len(parser.words):
            word = parser.next()
            if word != "module":
                raise NetlistError(f"{path}: expected a module, found '{word}'")
            module = parser.module()
            modules[module.name] = module
    return modules


class Flat:
    """Leaf cells of a hierarchy, with every net bit joined to the net it is wired to."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.parent = {}
        self.cells = []          # (master, flat name, {pin: net})
        self.top = modules[top]
        self.expand(modules, self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def expand(self, modules, module, prefix, outside):
        def net(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for name, _, bits in module.ports:
            for bit in bits:
                if bit in outside:
                    self.join(net(bit), outside[bit])
        for left, right in module.assigns:
            self.join(net(left), net(right))
        for master, name, pins in module.instances:
            if master in modules:
                inner = modules[master]
                mapping = {}
                for port, _, bits in inner.ports:
                    if port in pins:
                        if len(pins[port]) != len(bits):
                            raise NetlistError(f"{prefix}{name}.{port}: {len(pins[port])} bits for {len(bits)}")
                        for bit, outer in zip(bits, pins[port]):
                            mapping[bit] = net(outer)
                self.expand(modules, inner, f"{prefix}{name}/", mapping)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = net(bits[0])
                    else:
                        # A macro's bus, numbered from its most significant bit down to 0
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
                self.cells.append((master, prefix + name, connections))


def modelled_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+\\?(\w+)", handle.read(), re.M))
    return names


def physical_stubs(cells, model_paths, stub_path):
    """Empty modules for pinless cells that have no model (taps, fill); the masters left without one."""
    modelled = modelled_modules(model_paths)
    stubs, missing = set(), set()
    for master, _, pins in cells:
        if master in modelled:
            continue
        (missing if pins else stubs).add(master)
    with open(stub_path, "w") as handle:
        for master in sorted(stubs):
            handle.write(f"module {master};\nendmodule\n")
    return sorted(missing)
