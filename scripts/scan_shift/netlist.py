import gzip
import re


class NetlistError(Exception):
    pass


# LIBERTY
# Only what the chain trace needs: pin directions, pin functions and the ff groups.

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None  # (state, inverted state, next_state)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group_start = re.compile(r'^\s*(cell|pin|bus|ff)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;')
    cell = None
    pin = None
    in_ff = False
    depth = 0
    with opener(path, "rt") as text:
        for line in text:
            match = group_start.match(line)
            if match:
                kind, name = match.groups()
                name = name.strip()
                if kind == "cell" and depth == 1:
                    cell = Cell(name) if name not in cells else None
                    if cell is not None:
                        cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and depth == 2:
                    pin = name
                elif kind == "ff" and cell is not None and depth == 2:
                    variables = [part.strip() for part in name.split(",")]
                    cell.state = [variables[0], variables[1], None]
                    in_ff = True
            elif cell is not None and depth == 3:
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if key == "direction" and pin is not None:
                        cell.directions[pin] = value.strip()
                    elif key == "function" and pin is not None:
                        cell.functions[pin] = value.strip()
                    elif key == "next_state" and in_ff:
                        cell.state[2] = value.strip()
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
                in_ff = False
            if depth < 2:
                cell = None
    return cells


# Liberty boolean functions: ! and ' invert, * & and a space are AND, + | are OR, ^ is XOR
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise NetlistError(f"unparsed Liberty function '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise NetlistError(f"unknown variable {token} in '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f"unparsed Liberty function '{expression}'")
    return result


# VERILOG NETLIST
# The structural subset that OpenROAD writes: port and wire declarations, cell instances with
# named connections, and assign statements.

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (bit, direction) in declaration order
        self.port_bits = {}  # port name -> bits, most significant first
        self.directions = {}  # bit -> direction
        self.widths = {}  # vector -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bits]})
        self.assigns = []  # (left bits, right bits)


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def read_verilog(path, modules):
    tokens = tokenize(path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise NetlistError(f"{path}:{line}: {message}")

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        value = tokens[position][1]
        if expected is not None and value != expected:
            fail(f"expected '{expected}', found '{value}'")
        position += 1
        return value

    def identifier():
        kind = tokens[position][0] if position < len(tokens) else None
        if kind not in ("name", "escaped"):
            fail(f"expected a name, found '{peek()}'")
        return take()

    def range_of():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def bits_of(module, name, selection=None):
        if selection is None:
            if name in module.widths:
                msb, lsb = module.widths[name]
            else:
                return [name]
        else:
            msb, lsb = selection
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind = tokens[position][0]
        if kind == "constant":
            value = take()
            size, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b" or any(digit not in "01" for digit in digits):
                fail(f"unsupported constant {value}")
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = identifier()
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                second = int(take())
                take("]")
                return bits_of(module, name, (first, second))
            take("]")
            return [f"{name}[{first}]"]
        return bits_of(module, name)

    while position < len(tokens):
        take("module")
        module = Module(identifier())
        if module.name in modules:
            fail(f"module {module.name} is defined twice")
        order = []
        take("(")
        while peek() != ")":
            order.append(identifier())
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                selection = range_of() if peek() == "[" else None
                while True:
                    name = identifier()
                    if selection is not None:
                        module.widths[name] = selection
                    if keyword != "wire":
                        bits = bits_of(module, name)
                        module.port_bits[name] = bits
                        for bit in bits:
                            module.directions[bit] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail("assign of unequal widths")
                module.assigns.append((left, right))
            else:
                cell = identifier()
                name = identifier()
                connections = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")
        for name in order:
            if name not in module.port_bits:
                fail(f"port {name} of {module.name} has no direction")
            for bit in module.port_bits[name]:
                module.ports.append((bit, module.directions[bit]))
        modules[module.name] = module
    return modules


def plain(name):
    return name.replace("\\", "").strip()
