# ============================================================================
# netlist.py : structural Verilog reader and flattener
# ============================================================================

import re
from pathlib import Path

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=#])",
    re.S,
)

CONSTANT_PREFIX = "'"


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    size_text, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").strip().lower()
    width = int(size_text) if size_text else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if any(c in "xz?" for c in digits):
            bits = [digits[0].replace("?", "z")] * width
        else:
            bits = list(format(int(digits), "b"))
    else:
        step = bits_per_digit[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * step)
            else:
                bits.extend(format(int(digit, 16), "b").zfill(step))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return [CONSTANT_PREFIX + b for b in bits[-width:]]


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits(name)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def range_spec(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                found.append(self.module())
            elif word == "`timescale":
                continue
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        raw_instances = []
        raw_assigns = []
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression_tokens()
                self.take("=")
                right = self.expression_tokens()
                self.take(";")
                raw_assigns.append((left, right))
            else:
                raw_instances.append(self.instance(word))
        for left, right in raw_assigns:
            left_bits = self.resolve(module, left)
            right_bits = self.resolve(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{self.path}: assign widths differ in {module.name}")
            module.assigns.extend(zip(left_bits, right_bits))
        for master, name, pins in raw_instances:
            module.instances.append((master, name, {pin: self.resolve(module, expr) for pin, expr in pins.items()}))
        return module

    def declaration(self, module, kind):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = self.range_spec()
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration in {module.name}")

    def expression_tokens(self):
        depth = 0
        collected = []
        while True:
            kind, value = self.peek()
            if depth == 0 and value in (",", ")", ";", "="):
                return collected
            if value in ("{", "("):
                depth += 1
            elif value in ("}", ")"):
                depth -= 1
            collected.append(self.take())
        return collected

    def instance(self, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.take() != ".":
                raise NetlistError(f"{self.path}: positional connection on {name}")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression_tokens()
            self.take(")")
        self.take(")")
        self.take(";")
        return master, name, pins

    def resolve(self, module, words):
        bits, position = self.resolve_from(module, words, 0)
        if position != len(words):
            raise NetlistError(f"{self.path}: cannot read expression {' '.join(words)}")
        return bits

    def resolve_from(self, module, words, position):
        if position >= len(words):
            return [], position
        word = words[position]
        if word == "{":
            position += 1
            if position + 1 < len(words) and words[position].isdigit() and words[position + 1] == "{":
                count = int(words[position])
                inner, position = self.resolve_from(module, words, position + 1)
                self.expect(words, position, "}")
                return inner * count, position + 1
            bits = []
            while True:
                part, position = self.resolve_from(module, words, position)
                bits.extend(part)
                if words[position] == ",":
                    position += 1
                    continue
                self.expect(words, position, "}")
                return bits, position + 1
        if "'" in word or word.isdigit():
            return constant_bits(word if "'" in word else f"32'd{word}"), position + 1
        if position + 1 < len(words) and words[position + 1] == "[":
            first = int(words[position + 2])
            if words[position + 3] == ":":
                last = int(words[position + 4])
                self.expect(words, position + 5, "]")
                step = -1 if first >= last else 1
                return [f"{word}[{i}]" for i in range(first, last + step, step)], position + 6
            self.expect(words, position + 3, "]")
            return [f"{word}[{first}]"], position + 4
        return module.bits(word), position + 1

    def expect(self, words, position, value):
        if position >= len(words) or words[position] != value:
            raise NetlistError(f"{self.path}: cannot read expression {' '.join(words)}")


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} defined twice ({path})")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell pins from the simulation models
# ----------------------------------------------------------------------------
MODEL_MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.S)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([^;]*?)(?=[;)]|\b(?:input|output|inout)\b)", re.S)


def read_cell_pins(paths):
    pins = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in MODEL_MODULE.finditer(text):
            directions = {}
            for port in MODEL_PORT.finditer(match.group(2)):
                span = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", port.group(2) or "")
                for name in port.group(3).split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if span:
                        msb, lsb = int(span.group(1)), int(span.group(2))
                        step = -1 if msb >= lsb else 1
                        for index in range(msb, lsb + step, step):
                            directions[f"{name}[{index}]"] = port.group(1)
                        directions.setdefault("__buses__", {})[name] = [
                            f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        directions[name] = port.group(1)
            pins[match.group(1)] = directions
    return pins


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
class Design:
    """Leaf cells of a hierarchy, with every net merged across ports and assigns."""

    def __init__(self, modules, top, cell_pins):
        self.cell_pins = cell_pins
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = []
        self.net_ids = {}
        self.cells = []
        self.port_nets = {}
        self.instances_of = {}
        for name in self.top.port_order:
            for bit in self.top.port_bits(name):
                self.port_nets[bit] = self.net("", bit)
        self.expand(self.top, "", {})
        self.finish()

    def net(self, scope, bit):
        if bit.startswith(CONSTANT_PREFIX):
            key = bit
        else:
            key = scope + bit
        found = self.net_ids.get(key)
        if found is None:
            found = len(self.parent)
            self.parent.append(found)
            self.net_ids[key] = found
        return found

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second < first:
                first, second = second, first
            self.parent[second] = first

    def expand(self, module, scope, bindings):
        def local(bit):
            if bit in bindings:
                return bindings[bit]
            return self.net(scope, bit)

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for master, name, pins in module.instances:
            path = scope + name
            child = self.modules.get(master)
            if child is not None:
                child_bindings = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {master} has no port {pin}")
                    port_bits = child.port_bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a port of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bindings[port_bit] = local(bit)
                self.instances_of.setdefault(master, []).append(path)
                self.expand(child, path + "/", child_bindings)
                continue
            model = self.cell_pins.get(master)
            if model is None:
                raise NetlistError(f"{path}: no simulation model of cell {master}")
            buses = model.get("__buses__", {})
            connections = {}
            for pin, bits in pins.items():
                pin_bits = buses.get(pin, [pin])
                if pin_bits[0] not in model:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a pin of {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    connections[pin_bit] = local(bit)
            self.cells.append((path, master, connections))

    def finish(self):
        self.cells = [(path, master, {pin: self.find(net) for pin, net in pins.items()})
                      for path, master, pins in self.cells]
        self.port_nets = {bit: self.find(net) for bit, net in self.port_nets.items()}
        self.constant_of = {}
        for key, net in self.net_ids.items():
            if key.startswith(CONSTANT_PREFIX):
                self.constant_of[self.find(net)] = key[1:]

    def drivers(self):
        """Maps each net to its drivers: cell output pins and top input ports."""
        driven = {}
        for index, (path, master, pins) in enumerate(self.cells):
            directions = self.cell_pins[master]
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    driven.setdefault(net, []).append(("cell", index, pin))
        for bit, net in self.port_nets.items():
            name = bit.split("[")[0]
            if self.top.directions.get(name) == "input":
                driven.setdefault(net, []).append(("port", bit, None))
        return driven

    def masters(self):
        return sorted({master for _, master, _ in self.cells})
