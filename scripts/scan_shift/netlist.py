# Structural netlist reader

import gzip
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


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
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


def constant_bits(token):
    width, value = token.split("'", 1)
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        number = int(digits)
        text = format(number, "b")
    else:
        text = "".join(format(int(d, 16), f"0{bits_per_digit}b") if d not in "xz" else d * bits_per_digit
                       for d in digits)
    width = int(width)
    text = text[-width:].rjust(width, "0")
    return [f"const:{bit}" for bit in text]


def expression_bits(tokens, module):
    """Bit names, MSB first, of a connection or assignment expression."""
    bits = []
    position = 0

    def parse(position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = parse(position)
                result.extend(part)
            return result, position + 1
        if "'" in token:
            return constant_bits(token), position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                second = int(tokens[position + 3])
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)], position + 5
            return [f"{name}[{first}]"], position + 3
        return module.bits(name), position

    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        part, position = parse(position)
        bits.extend(part)
    return bits


def parse_declaration(statement, module):
    kind = statement[0]
    rest = statement[1:]
    if rest and rest[0] in ("wire", "reg", "logic"):
        rest = rest[1:]
    bounds = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        bounds = (int(rest[1]), int(rest[3]))
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        if bounds is not None:
            module.ranges[name] = bounds
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind


def parse_instance(statement, module):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = statement[position]
    position += 1
    if statement[position] == "[":
        name += "[" + statement[position + 1] + "]"
        position += 3
    body = statement[position + 1:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ".":
            pin = body[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = body[start:end]
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, name, pins))


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        module = None
        for statement in split_statements(tokens_of(text)):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                header = [token for token in statement[2:] if token not in ("(", ")", ",")]
                if "input" in header or "output" in header:
                    raise ValueError(f"{path}: ANSI port lists are not read ({statement[1]})")
                module.ports = header
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                parse_declaration(statement, module)
            elif head == "assign":
                equals = statement.index("=")
                left = expression_bits(statement[1:equals], module)
                right = expression_bits(statement[equals + 1:], module)
                module.assigns.extend(zip(left, right))
            else:
                parse_instance(statement, module)
    return modules


def read_module_names(path):
    """Module names of a behavioural file, which this reader does not parse."""
    with open(path) as stream:
        return re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", stream.read(), flags=re.M)
