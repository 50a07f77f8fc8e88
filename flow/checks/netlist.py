"""Structural Verilog netlists as the layout flow writes them, flattened to bits."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(word):
    size, value = word.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + b.lower() for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.words[self.at]
        if expected is not None and word != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{word}' at token {self.at}")
        self.at += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if word == ")":
            return []
        self.take()
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{word}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{word}[{first}]"]
        return module.bits(word)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += zip(left, right)
            elif word in ("specify", "initial", "always", "function", "task", "parameter", "localparam"):
                raise ValueError(f"netlist: '{word}' in {module.name} is not a structural netlist")
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError(f"netlist: parameters on a {cell} in {module.name}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            parser = Parser(tokens(text.read()))
        while parser.peek() is not None:
            if parser.take() == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


def cell_outputs(paths):
    """Output pins of each cell model, from its declarations."""
    outputs = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r"//[^\n]*", " ", text.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", source, re.S):
            body = match.group(2)
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)", body):
                pins |= {p.strip() for p in declaration.group(1).split(",") if p.strip()}
            outputs[match.group(1)] = pins
    return outputs


class Design:
    """A netlist flattened from its top, each net bit a node."""

    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.walk(modules, self.top, "", {})
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[self.find(bit)] = bit

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while node != root:
            self.parent[node], node = root, self.parent.get(node, node)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay roots, so that a tied pin is seen as tied
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def walk(self, modules, module, prefix, outside):
        def node(bit):
            if bit.startswith("'"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(node(left), node(right))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                inside = {}
                for pin, bits in pins.items():
                    for inner, bit in zip(child.bits(pin), bits):
                        inside[inner] = node(bit)
                self.walk(modules, child, f"{prefix}{name}/", inside)
            else:
                self.cells.append((prefix + name, cell, {pin: [node(b) for b in bits] for pin, bits in pins.items()}))

    def connectivity(self, outputs):
        """Driver and loads of every net, by root node."""
        drivers = {}
        loads = {}
        for index, (name, cell, pins) in enumerate(self.cells):
            driven = outputs.get(cell, set())
            for pin, bits in pins.items():
                for bit in bits:
                    root = self.find(bit)
                    if pin in driven:
                        drivers[root] = (index, pin)
                    else:
                        loads.setdefault(root, []).append((index, pin))
        return drivers, loads
