# Reader for the flat gate-level Verilog that OpenROAD and Yosys write
import re

from check_common import CannotRun

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[.,(){}\[\]:=~;]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name: (direction, width or None)
        self.wires = {}        # vector name: width
        self.instances = {}    # instance name: (cell, {pin bit: net})
        self.aliases = {}      # net: net it equals, from assign statements

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)] if width[0] >= width[1] \
            else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _expression(tokens, position, widths):
    """One connection expression: a net, a bit, a constant or a concatenation, as bit nets MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _expression(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        return [f"const:{token}"], position + 1
    name = _name(token)
    if tokens[position + 1:position + 2] == ["["] and not token.startswith("\\"):
        raise CannotRun(f"unparsed part select after {token}")
    if name in widths and not token.startswith("\\") and "[" not in name:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 1
    return [name], position + 1


def _width(tokens, position):
    if tokens[position] != "[":
        return None, position
    if tokens[position + 2] != ":" or tokens[position + 4] != "]":
        raise CannotRun(f"unparsed range near {' '.join(tokens[position:position + 5])}")
    return (int(tokens[position + 1]), int(tokens[position + 3])), position + 5


def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise CannotRun(f"{path}: unparsed text {leftover[:5]}")

    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise CannotRun(f"{path}: expected module, found {tokens[position]}")
        module = Module(_name(tokens[position + 1]))
        position = tokens.index(";", position) + 1
        widths = {}
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            end = tokens.index(";", position)
            if keyword in ("input", "output", "inout", "wire"):
                width, name_position = _width(tokens, position + 1)
                names = [_name(token) for token in tokens[name_position:end] if token != ","]
                for name in names:
                    if width is not None:
                        widths[name] = width
                    if keyword == "wire":
                        module.wires[name] = width
                    else:
                        module.ports[name] = (keyword, width)
            elif keyword == "assign":
                equal = tokens.index("=", position)
                left, _ = _expression(tokens, position + 1, widths)
                right, _ = _expression(tokens, equal + 1, widths)
                if len(left) != len(right):
                    raise CannotRun(f"{path}: assign of unequal widths at {' '.join(tokens[position:end])}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                cell = keyword
                name = _name(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise CannotRun(f"{path}: unparsed statement {' '.join(tokens[position:position + 6])}")
                pins = {}
                cursor = position + 3
                while tokens[cursor] != ")":
                    if tokens[cursor] == ",":
                        cursor += 1
                        continue
                    if tokens[cursor] != ".":
                        raise CannotRun(f"{path}: positional connection on {name}")
                    pin = tokens[cursor + 1]
                    if tokens[cursor + 2] != "(":
                        raise CannotRun(f"{path}: unparsed pin {pin} on {name}")
                    if tokens[cursor + 3] == ")":
                        cursor += 4
                        continue
                    bits, cursor = _expression(tokens, cursor + 3, widths)
                    if tokens[cursor] != ")":
                        raise CannotRun(f"{path}: unparsed connection of {pin} on {name}")
                    cursor += 1
                    pins[pin] = bits
                module.instances[name] = (cell, pins)
            position = end + 1
        modules[module.name] = module
        position += 1
    return modules
