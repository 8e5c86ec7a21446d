# ------------------------------------------------------------------------
# netlist.py    Structural Verilog and LEF pins for the netlist checks
# ------------------------------------------------------------------------
"""Reads gate-level Verilog into modules, ports and instances, and cell pin directions from LEF."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a net or port, msb first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def plain(name):
    """An escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------

def read_verilog(path):
    """Modules of a structural netlist by name."""
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module, position = module_body(tokens, position + 1)
        modules[module.name] = module
    return modules


def statement(tokens, position):
    end = position
    while tokens[end] != ";":
        end += 1
    return tokens[position:end], end + 1


def module_body(tokens, position):
    module = Module(plain(tokens[position]))
    words, position = statement(tokens, position + 1)
    module.order = [plain(word) for word in words if word not in "(),"]
    while tokens[position] != "endmodule":
        words, position = statement(tokens, position)
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            declaration(module, head, words[1:])
        elif head == "assign":
            equal = words.index("=")
            module.assigns.append((expression(module, words[1:equal]), expression(module, words[equal + 1:])))
        else:
            module.instances.append(instance(module, words))
    return module, position + 1


def declaration(module, kind, words):
    width = None
    if words and words[0] == "[":
        close = words.index("]")
        msb, lsb = int(words[1]), int(words[3])
        width = (msb, lsb)
        words = words[close + 1:]
    for word in words:
        if word == ",":
            continue
        name = plain(word)
        if width:
            module.widths[name] = width
        if kind in ("input", "output", "inout"):
            module.ports[name] = kind


def expression(module, words):
    """Bit names of a connection, msb first; a constant bit is '1'b0' or '1'b1'."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
        elif "'" in word:
            size, value = word.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            bits += [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
            index += 1
        elif index + 1 < len(words) and words[index + 1] == "[":
            name = plain(word)
            if words[index + 3] == ":":
                msb, lsb = int(words[index + 2]), int(words[index + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 6
            else:
                bits.append(f"{name}[{words[index + 2]}]")
                index += 4
        else:
            bits += module.bits(plain(word))
            index += 1
    return bits


def instance(module, words):
    cell, name = plain(words[0]), plain(words[1])
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] == ".":
            pin = words[index + 1]
            depth, start = 0, index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression(module, words[start:end])
            index = end + 1
        else:
            index += 1
    return Instance(cell, name, pins)


# ------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files, by macro and pin."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    directions[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions
