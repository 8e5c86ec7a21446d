#!/usr/bin/env python3
# ------------------------------------------------------------------------
# floorplan.py    Die, macros and pins of the top level
# ------------------------------------------------------------------------
"""Compute the top's floorplan from its netlist and the macros' LEF."""

import argparse
import json
import math
import pathlib
import re

TILE_CELL = "vihuela_tile"
SRAM_CELL = "fakeram7_256x256"
GROUPS = 8

# ------------------------------------------------------------------------
# Grids (um)
# ------------------------------------------------------------------------

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_LAYER = "M5"
M5_PITCH = 0.048
M5_OFFSET = 0.012
MACRO_X_GRID = 0.432     # sites and M5 tracks
MACRO_Y_GRID = 2.16      # rows, M4 tracks and pairs of rails

# ------------------------------------------------------------------------
# Plan (um)
# ------------------------------------------------------------------------

SOUTH_STRIP = 4.0        # fabric port buffers
CHANNEL = 8.0            # between tiles
MAX_CHANNEL = 10.0
SIDE_MARGIN = 4.0
BAND_GAP = 1.5           # tile row to SRAM band, for the read buses
NORTH_STRIP = 11.0       # stream, ring and scan ports, central control
NORTH_PITCH = 0.384      # pins with no macro pin below them


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


# ------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------

def read_macro(path, name):
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not body:
        raise SystemExit(f"{path} has no macro {name}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin, block = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", block):
            continue
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block)
        layer = rect.group(1)
        x0, y0, x1, y1 = map(float, rect.groups()[1:])
        pins[pin] = {"layer": layer, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
    return {"width": width, "height": height, "pins": pins}


# ------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(pathlib.Path(path).read_text())
        module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise SystemExit(f"{path} has no module {top}")
        body = module.group(1)
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.aliases = {}
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        # split at semicolons outside escaped names
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    def declare(self, words, kind):
        match = re.match(rf"(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\])?\s*(.*)$", words, re.S)
        high, low, names = match.groups()
        for name in re.findall(IDENT, names):
            name = clean(name)
            self.widths[name] = (int(high), int(low)) if high is not None else None
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            result = []
            for part in self.split_top(inner):
                result += self.bits(part)
            return result
        if re.match(r"\d*'[bhdo]", expression):
            match = re.match(r"(\d*)'([bhdo])(\w+)", expression)
            count = int(match.group(1) or 1)
            return ["<constant>"] * count
        match = re.match(rf"({IDENT})\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            raise SystemExit(f"cannot read the connection {expression}")
        name = clean(match.group(1))
        high, low = match.group(2), match.group(3)
        if high is not None and low is None:
            return [f"{name}[{high}]"]
        if high is None:
            span = self.widths.get(name)
            if span is None:
                return [name]
            high, low = span
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    @staticmethod
    def split_top(text):
        parts, depth, current = [], 0, []
        for char in text:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
        parts.append("".join(current))
        return parts

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
            if len(words) > 1:
                self.declare(words[1], keyword)
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.aliases.setdefault(target, set()).add(source)
                self.aliases.setdefault(source, set()).add(target)
            return
        match = re.match(rf"({IDENT})\s*(?:#\s*\(.*?\)\s*)?({IDENT})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(rf"\.({IDENT})\s*\(([^()]*)\)", connections):
            pins[clean(pin)] = expression
        self.instances.append({"cell": clean(cell), "name": clean(name), "pins": pins})

    def index(self):
        # each net bit to the instance pins on it
        self.loads = {}
        for instance in self.instances:
            for pin, expression in instance["pins"].items():
                for bit in self.bits(expression):
                    self.loads.setdefault(bit, []).append((instance, pin))

    def port_bits(self):
        result = {}
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                result[bit] = kind
        return result


def pin_bits(instance, pin, netlist, macro):
    """Nets on each bit of a macro pin, most significant first in the text."""
    expression = instance["pins"].get(pin)
    if expression is None:
        return {}
    nets = netlist.bits(expression)
    names = sorted((name for name in macro["pins"] if name.split("[")[0] == pin),
                   key=lambda name: -int(name.split("[")[1][:-1]) if "[" in name else 0)
    if len(names) != len(nets):
        if len(nets) == 1 and names == [pin]:
            return {pin: nets[0]}
        raise SystemExit(f"{instance['name']}.{pin}: {len(nets)} nets for {len(names)} pins")
    return dict(zip(names, nets))


def is_buffer(instance):
    return instance["cell"].startswith(("BUF", "HB")) and len(instance["pins"]) == 2


def trace_to_port(net, netlist, ports, depth=4):
    """The port on a net, through assigns and single buffers."""
    seen = set()
    frontier = [net]
    for _ in range(depth + 1):
        following = []
        for bit in frontier:
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                return bit
            following += netlist.aliases.get(bit, ())
            for instance, pin in netlist.loads.get(bit, ()):
                if is_buffer(instance):
                    for other, expression in instance["pins"].items():
                        if other != pin:
                            following += netlist.bits(expression)
        frontier = following
    return None


def reached_ports(net, netlist, ports, macros, depth=3, fanout=4):
    """Ports within a few gates of a net, through small combinational cells."""
    found = set()
    seen = set()
    frontier = [net]
    for _ in range(depth + 1):
        following = []
        for bit in frontier:
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                found.add(bit)
            following += netlist.aliases.get(bit, ())
            connections = netlist.loads.get(bit, ())
            if len(connections) > fanout:
                continue
            for instance, pin in connections:
                if instance["cell"] in macros or "CLK" in instance["pins"]:
                    continue
                for other, expression in instance["pins"].items():
                    if other != pin:
                        following += [item for item in netlist.bits(expression) if item != "<constant>"]
        frontier = following
    return found


# ------------------------------------------------------------------------
# Pin rows
# ------------------------------------------------------------------------

def on_track(x):
    return round(M5_OFFSET + round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH, 3)


def legalize(wanted, low, high, pitch):
    """Spread pins along an edge, in the order of their wanted places."""
    order = sorted(wanted, key=lambda item: (item[1], item[0]))
    placed = []
    position = low
    for name, x in order:
        position = max(position, x) if placed else max(low, x)
        placed.append([name, position])
        position += pitch
    overflow = placed[-1][1] - high if placed else 0
    if overflow > 0:
        # push back from the east end
        limit = high
        for item in reversed(placed):
            item[1] = min(item[1], limit)
            limit = item[1] - pitch
        if placed[0][1] < low:
            raise SystemExit("the north edge has too few places for its pins")
    return [(name, on_track(x)) for name, x in placed]


CENTRAL_ORDER = [
    "s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser", "s_axis_tready",
    "core_rst_n", "core_clk", "scan_clk", "ring_clk", "ring_rst_n", "scan_mode", "scan_en",
    "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data", "scan_in", "scan_out",
    "m_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata",
]


def central_key(bit):
    base = bit.split("[")[0]
    index = int(bit.split("[")[1][:-1]) if "[" in bit else 0
    return (CENTRAL_ORDER.index(base) if base in CENTRAL_ORDER else len(CENTRAL_ORDER), index)


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vihuela")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--die-tcl", required=True)
    parser.add_argument("--place-tcl", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    tile = read_macro(args.tile_lef, TILE_CELL)
    sram = read_macro(args.sram_lef, SRAM_CELL)
    netlist = Netlist(args.netlist, args.top)
    netlist.index()
    ports = netlist.port_bits()

    tiles = [item for item in netlist.instances if item["cell"] == TILE_CELL]
    srams = [item for item in netlist.instances if item["cell"] == SRAM_CELL]
    if len(tiles) != GROUPS or len(srams) != GROUPS:
        raise SystemExit(f"found {len(tiles)} tiles and {len(srams)} SRAMs, not {GROUPS} of each")

    # group of each tile, from its write data
    group_of_tile = {}
    tile_nets = {}
    for item in tiles:
        nets = {}
        for pin in {name.split("[")[0] for name in tile["pins"]}:
            nets.update(pin_bits(item, pin, netlist, tile))
        tile_nets[item["name"]] = nets
        port = trace_to_port(nets["frame_wdata[0]"], netlist, ports)
        match = re.fullmatch(r"fabric_wdata\[(\d+)\]", port or "")
        if not match:
            raise SystemExit(f"{item['name']}: frame_wdata[0] reaches no fabric_wdata bit")
        group_of_tile[item["name"]] = int(match.group(1)) // len(pin_bits(item, "frame_wdata", netlist, tile))
    if sorted(group_of_tile.values()) != list(range(GROUPS)):
        raise SystemExit(f"tile groups {sorted(group_of_tile.values())}")

    # group of each SRAM, from the tile that its read data reaches
    expect_owner = {}
    for name, nets in tile_nets.items():
        for pin, net in nets.items():
            if pin.startswith("expect_slice["):
                expect_owner[net] = name
    group_of_sram = {}
    for item in srams:
        bits = pin_bits(item, "rd_out", netlist, sram)
        owners = set()
        for net in bits.values():
            frontier = [net] + list(netlist.aliases.get(net, ()))
            for candidate in frontier:
                if candidate in expect_owner:
                    owners.add(expect_owner[candidate])
                for instance, pin in netlist.loads.get(candidate, ()):
                    if is_buffer(instance):
                        for other, expression in instance["pins"].items():
                            if other != pin:
                                for bit in netlist.bits(expression):
                                    if bit in expect_owner:
                                        owners.add(expect_owner[bit])
        if len(owners) != 1:
            raise SystemExit(f"{item['name']}: read data reaches {sorted(owners) or 'no tile'}")
        group_of_sram[item["name"]] = group_of_tile[owners.pop()]

    # die and macro places
    tile_pitch = snap_up(tile["width"] + CHANNEL, MACRO_X_GRID)
    channel = tile_pitch - tile["width"]
    if channel > MAX_CHANNEL:
        raise SystemExit(f"channels of {channel:.3f} um are wider than {MAX_CHANNEL} um")
    west = snap_up(SIDE_MARGIN, MACRO_X_GRID)
    die_width = snap_up(2 * west + (GROUPS - 1) * tile_pitch + tile["width"], SITE_WIDTH)
    tile_y = snap_up(SOUTH_STRIP, MACRO_Y_GRID)
    sram_y = snap_up(tile_y + tile["height"] + BAND_GAP, MACRO_Y_GRID)
    die_height = snap_up(sram_y + sram["height"] + NORTH_STRIP, ROW_HEIGHT)
    tile_x = [west + group * tile_pitch for group in range(GROUPS)]

    # The core leaves out the row along each pin edge. The pins stand on M5 at
    # the die's edge, where the grid's M5 straps can't drop vias onto the
    # edge rail, so cells on that rail drew their current through gaps of up
    # to 61 um, and VSS dropped 2.8% at full load.

    banner = "# Generated by flow/top/floorplan.py from the netlist and the macros' LEF."
    pathlib.Path(args.die_tcl).write_text("\n".join([
        banner,
        "",
        f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} \\",
        f"    -core_area {{0 {ROW_HEIGHT:.3f} {die_width:.3f} {die_height - ROW_HEIGHT:.3f}}} -site asap7sc7p5t",
        "",
    ]))

    lines = [banner, "", "# tiles in group order, R0"]
    macros = []
    for name, group in sorted(group_of_tile.items(), key=lambda item: item[1]):
        x, y = tile_x[group], tile_y
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation R0 -exact")
        macros.append({"name": name, "cell": TILE_CELL, "group": group, "x": x, "y": y, "orientation": "R0"})
    lines += ["", "# SRAMs above the west end of their tiles, pin edge east"]
    for name, group in sorted(group_of_sram.items(), key=lambda item: item[1]):
        x, y = tile_x[group], sram_y
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation MY -exact")
        macros.append({"name": name, "cell": SRAM_CELL, "group": group, "x": x, "y": y, "orientation": "MY"})

    # a port that serves exactly one tile pin is placed at that pin
    macro_cells = {TILE_CELL, SRAM_CELL}
    pins_of_port = {}
    for name, nets in tile_nets.items():
        group = group_of_tile[name]
        for pin, net in nets.items():
            for port in reached_ports(net, netlist, ports, macro_cells):
                pins_of_port.setdefault(port, set()).add((group, pin))
    port_at_tile = {}
    for port, places in pins_of_port.items():
        if len(places) != 1:
            continue
        group, pin = next(iter(places))
        geometry = tile["pins"][pin]
        edge = "S" if geometry["y"] < tile["height"] / 2 else "N"
        port_at_tile[port] = (edge, on_track(tile_x[group] + geometry["x"]))

    south = []
    north_fixed = []
    central = []
    for bit in ports:
        if bit in port_at_tile:
            edge, x = port_at_tile[bit]
            (south if edge == "S" else north_fixed).append((bit, x))
        else:
            central.append(bit)
    south_names = {name for name, _ in south}
    stray = [bit for bit in ports if bit.startswith("fabric_") and bit not in south_names]
    if stray:
        raise SystemExit(f"fabric ports that reach no tile pin: {stray[:8]}")

    central.sort(key=central_key)
    span = len(central) * NORTH_PITCH
    start = die_width / 2 - span / 2
    wanted = north_fixed + [(bit, start + index * NORTH_PITCH) for index, bit in enumerate(central)]
    north = legalize(wanted, 1.0, die_width - 1.0, NORTH_PITCH)

    lines += ["", "# fabric ports straight under their tile pins"]
    for bit, x in sorted(south, key=lambda item: item[1]):
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {PIN_LAYER} -location {{{x:.3f} 0}} -force_to_die_boundary")
    lines += ["", "# north ports over their tile pins, the rest over the central control"]
    for bit, x in north:
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {PIN_LAYER} -location {{{x:.3f} {die_height:.3f}}} -force_to_die_boundary")
    lines.append("")
    pathlib.Path(args.place_tcl).write_text("\n".join(lines))

    figures = {
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "tile_um": [tile["width"], tile["height"]],
        "sram_um": [sram["width"], sram["height"]],
        "tile_pitch_um": round(tile_pitch, 3),
        "channel_um": round(channel, 3),
        "tile_y_um": round(tile_y, 3),
        "sram_y_um": round(sram_y, 3),
        "north_strip_um": round(die_height - sram_y - sram["height"], 3),
        "south_pins": len(south),
        "north_pins": len(north),
        "macros": macros,
    }
    pathlib.Path(args.figures).write_text(json.dumps(figures, indent=2) + "\n")
    print(f"die {die_width:.3f} x {die_height:.3f} um, channel {channel:.3f} um, "
          f"{len(south)} south and {len(north)} north pins")


if __name__ == "__main__":
    main()
