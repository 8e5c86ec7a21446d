# ------------------------------------------------------------------------
# def_layout.py    Cells, rows and wires read from DEF and LEF
# ------------------------------------------------------------------------

import re
from dataclasses import dataclass, field

FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
TAP_PATTERN = re.compile(r"^TAPCELL")
SPARE_PATTERN = re.compile(r"^spare_c(\d+)_")


@dataclass
class Macro:
    width: float
    height: float
    kind: str
    shapes: list = field(default_factory=list)


@dataclass
class Row:
    name: str
    x: int
    y: int
    orient: str
    count: int
    step: int


@dataclass
class Component:
    name: str
    master: str
    x: int
    y: int
    orient: str
    status: str


@dataclass
class Layout:
    design: str = ""
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    wires: dict = field(default_factory=dict)


# ------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------

def read_lef(paths):
    """Macro sizes, classes and shapes (layer and rectangle in um, pins and
    obstructions alike), layer widths and the rectangles of each via by
    layer."""
    macros = {}
    widths = {}
    vias = {}
    for path in paths:
        macro = layer = via = shape_layer = via_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = Macro(0.0, 0.0, "")
                elif macro and key == "CLASS" and not macros[macro].kind:
                    macros[macro].kind = words[1].rstrip(";")
                elif macro and key == "SIZE":
                    macros[macro].width = float(words[1])
                    macros[macro].height = float(words[3])
                elif macro and key == "LAYER":
                    shape_layer = words[1].rstrip(";")
                elif macro and key == "RECT" and shape_layer and words[1] != "MASK":
                    values = [float(value) for value in words[1:5]]
                    macros[macro].shapes.append((shape_layer, *values))
                elif macro and key == "END" and words[1:2] == [macro]:
                    macro = shape_layer = None
                elif macro is None and key == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                elif layer and key == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                elif layer and key == "END" and words[1:2] == [layer]:
                    layer = None
                elif key == "VIA" and len(words) >= 2 and macro is None:
                    via = words[1]
                    vias[via] = {}
                elif via and key == "LAYER":
                    via_layer = words[1].rstrip(";")
                    vias[via].setdefault(via_layer, [])
                elif via and key == "RECT":
                    vias[via][via_layer].append(tuple(float(value) for value in words[1:5]))
                elif via and key == "END" and words[1:2] == [via]:
                    via = None
    return macros, widths, vias


# ------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ROW = re.compile(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+) \d+")


def read_def(path, wire_layers=(), lef_widths=None, lef_vias=None, special_layers=()):
    """Reads a DEF. wire_layers asks for the signal wires of those layers and
    special_layers for the supply shapes on them other than followpins, as
    rectangles in database units keyed by layer."""
    layout = Layout()
    wire_layers = set(wire_layers)
    special_layers = set(special_layers)
    layout.wires = {layer: [] for layer in wire_layers}
    layout.special = {layer: [] for layer in special_layers}
    via_shapes = {}
    for name, layers in (lef_vias or {}).items():
        via_shapes[name] = {layer: [tuple(int(round(value * 1000)) for value in rect) for rect in rects]
                            for layer, rects in layers.items()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    layout.design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = tuple(numbers[:4])
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    layout.rows.append(Row(match.group(1), int(match.group(2)), int(match.group(3)),
                                           match.group(4), int(match.group(5)), int(match.group(6))))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("NETS ") and wire_layers:
                    section = "nets"
                elif line.startswith("SPECIALNETS ") and special_layers:
                    section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    layout.components.append(Component(match.group(1), match.group(2), int(match.group(4)),
                                                       int(match.group(5)), match.group(6), match.group(3)))
            elif section == "vias":
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    via_shapes[name] = _def_via(line)
            elif section in ("nets", "special"):
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    if section == "nets":
                        _net_wires(text, wire_layers, lef_widths or {}, via_shapes, layout)
                    else:
                        _special_wires(text, special_layers, via_shapes, layout)
                    statement = []
    return layout


def _def_via(line):
    """Rectangles by layer of a via of the DEF's VIAS section."""
    shapes = {}
    for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
        shapes.setdefault(layer, []).append(tuple(int(value) for value in values))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ CUTSPACING (\d+) (\d+)"
                     r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", line)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
        rows, columns = 1, 1
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
        if rowcol:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        for layer, extra_x, extra_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            half_x, half_y = width // 2 + int(extra_x), height // 2 + int(extra_y)
            shapes.setdefault(layer, []).append((-half_x, -half_y, half_x, half_y))
    return shapes


def _special_wires(text, wanted, via_shapes, layout):
    """Supply shapes of one special net on the wanted layers, followpins aside."""
    for part in re.split(r"\+ ROUTED | NEW ", text)[1:]:
        tokens = TOKEN.findall(part)
        if len(tokens) < 2:
            continue
        layer, width = tokens[0], tokens[1]
        if not width.isdigit() or "FOLLOWPIN" in tokens[:6]:
            continue
        half = int(width) // 2
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer in wanted and half:
                    layout.special[layer].append((min(x, last[0]) - half, min(y, last[1]) - half,
                                                  max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
                index = close + 1
            elif token in ("+", "SHAPE", "MASK", "STRIPE", "DRCFILL", "RING", "COREWIRE", "BLOCKWIRE"):
                index += 1
            else:
                if last is not None:
                    for via_layer, rects in via_shapes.get(token, {}).items():
                        if via_layer in wanted:
                            layout.special[via_layer].extend(
                                (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3])
                                for rect in rects)
                index += 1


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def _net_wires(text, wanted, widths, via_layers, layout):
    """Rectangles of one net's regular wiring on the wanted layers."""
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]:
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0]
        half = int(round(widths.get(layer, 0.02) * layout.dbu / 2))
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer in wanted:
                    layout.wires[layer].append((min(x, last[0]) - half, min(y, last[1]) - half,
                                                max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if last is not None and layer in wanted:
                    layout.wires[layer].append((last[0] + values[0], last[1] + values[1],
                                                last[0] + values[2], last[1] + values[3]))
                index += 7
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL", ";"):
                index += 1
            else:
                if last is not None:
                    for via_layer, rects in via_layers.get(token, {}).items():
                        if via_layer in wanted:
                            layout.wires[via_layer].extend(
                                (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3])
                                for rect in rects)
                index += 1


# ------------------------------------------------------------------------
# Cell groups
# ------------------------------------------------------------------------

def kind_of(component, macros):
    """fill, tap, macro, spare or logic"""
    if FILL_PATTERN.match(component.master):
        return "fill"
    if TAP_PATTERN.match(component.master):
        return "tap"
    macro = macros.get(component.master)
    if macro is not None and macro.kind == "BLOCK":
        return "macro"
    if SPARE_PATTERN.match(component.name):
        return "spare"
    return "logic"


def placed_shapes(master, x, y, orient, dbu, layers):
    """Shapes of a master placed at x, y (N or FS), in database units."""
    shapes = []
    height = int(round(master.height * dbu))
    for layer, x0, y0, x1, y1 in master.shapes:
        if layer not in layers:
            continue
        left, right = x + int(round(x0 * dbu)), x + int(round(x1 * dbu))
        if orient == "FS":
            bottom, top = y + height - int(round(y1 * dbu)), y + height - int(round(y0 * dbu))
        else:
            bottom, top = y + int(round(y0 * dbu)), y + int(round(y1 * dbu))
        shapes.append((layer, left, bottom, right, top))
    return shapes


def row_height(layout):
    heights = sorted({abs(row.y - layout.rows[0].y) for row in layout.rows} - {0})
    return heights[0]


def box(component, macros, dbu):
    macro = macros[component.master]
    width = int(round(macro.width * dbu))
    height = int(round(macro.height * dbu))
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height
