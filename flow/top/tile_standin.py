#!/usr/bin/env python3
# ------------------------------------------------------------------------
# tile_standin.py    Stand-in LEF and Liberty of the tile
# ------------------------------------------------------------------------
"""Write a stand-in abstract of vihuela_tile for the top's flow.

The timing is a rough guess of the tile's views, so every figure that rests
on it is an estimate.
"""

import argparse
import pathlib
import re

# ------------------------------------------------------------------------
# Planned outline and grids (um)
# ------------------------------------------------------------------------

WIDTH = 122.04
HEIGHT = 61.02
PIN_LAYER = "M5"
PIN_PITCH = 0.192
PIN_WIDTH = 0.024
PIN_DEPTH = 0.48
M5_OFFSET = 0.012
SUPPLY_LAYER = "M6"
SUPPLY_WIDTH = 0.288
SUPPLY_PITCH = 4.32
SUPPLY_OFFSET = 1.08

# Rough timing of the tile at each corner (ps): clock insertion, clock to
# output at the pin, and the input path to the first register.
CORNERS = {
    "SS": {"insertion": 300.0, "output": 380.0, "input": 60.0, "hold": 10.0, "voltage": 0.63, "temperature": 100},
    "TT": {"insertion": 210.0, "output": 265.0, "input": 42.0, "hold": 8.0, "voltage": 0.70, "temperature": 25},
    "FF": {"insertion": 160.0, "output": 200.0, "input": 32.0, "hold": 6.0, "voltage": 0.77, "temperature": 0},
}


# ------------------------------------------------------------------------
# Ports from the interface description
# ------------------------------------------------------------------------

def read_ports(document):
    text = pathlib.Path(document).read_text()
    section = re.search(r"^2 Tile ports\n=+\n(.*?)^3 ", text, re.S | re.M).group(1)
    ports = []
    for line in section.splitlines():
        match = re.match(r"``(\w+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s+([NS])\s", line)
        if not match:
            continue
        name, high, low, direction, edge = match.groups()
        width = int(high) - int(low) + 1 if high else 0
        ports.append({"name": name, "width": width, "direction": direction, "edge": edge})
    return ports


def bits(port):
    if port["width"] == 0:
        return [port["name"]]
    return [f"{port['name']}[{index}]" for index in range(port["width"])]


# ------------------------------------------------------------------------
# Pin order along each edge
# ------------------------------------------------------------------------

def edge_order(ports):
    by_name = {port["name"]: port for port in ports}
    north = [port for port in ports if port["edge"] == "N"]
    south = [port for port in ports if port["edge"] == "S"]

    # expected slice over the west half, under the SRAM's read pins
    west = bits(by_name["expect_slice"])
    east = []
    for port in north:
        if port["name"] != "expect_slice":
            east += bits(port)

    # write and read data of one fabric bit side by side
    data = []
    for index in range(by_name["frame_wdata"]["width"]):
        data += [f"frame_wdata[{index}]", f"frame_rdata[{index}]"]
    rest = []
    for port in south:
        if port["name"] not in ("frame_wdata", "frame_rdata"):
            rest += bits(port)
    return west, east, data + rest


def track(x):
    steps = round((x - M5_OFFSET) / 0.048)
    return round(M5_OFFSET + steps * 0.048, 3)


def place_run(names, start):
    return [(name, track(start + index * PIN_PITCH)) for index, name in enumerate(names)]


# ------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------

def write_lef(path, ports, north, south):
    direction = {}
    for port in ports:
        for bit in bits(port):
            direction[bit] = "INPUT" if port["direction"] == "in" else "OUTPUT"
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO vihuela_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN vihuela_tile 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for edge, pins in (("N", north), ("S", south)):
        for name, x in pins:
            y0, y1 = (HEIGHT - PIN_DEPTH, HEIGHT) if edge == "N" else (0.0, PIN_DEPTH)
            use = "CLOCK" if name == "clk" else "SIGNAL"
            lines += [
                f"  PIN {name}",
                f"    DIRECTION {direction[name]} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {PIN_LAYER} ;",
                f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
                "    END",
                f"  END {name}",
            ]
    supply_rows = []
    y = SUPPLY_OFFSET
    while y + SUPPLY_WIDTH < HEIGHT - 1.0:
        supply_rows.append(y)
        y += SUPPLY_PITCH / 2
    for net, use, parity in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {SUPPLY_LAYER} ;"]
        for index, y in enumerate(supply_rows):
            if index % 2 == parity:
                lines.append(f"        RECT 1.000 {y:.3f} {WIDTH - 1.0:.3f} {y + SUPPLY_WIDTH:.3f} ;")
        lines += ["    END", f"  END {net}"]

    # pins stay open from outside, supply straps on M6 too
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += [f"    LAYER M5 ;",
              f"      RECT 0.000 {PIN_DEPTH + 0.2:.3f} {WIDTH:.3f} {HEIGHT - PIN_DEPTH - 0.2:.3f} ;"]
    lines += ["  END", "END vihuela_tile", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# ------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------

def table(name, values):
    rows = ", ".join(f'"{row}"' for row in values)
    return f"{name} (standin_2x2) {{ values ({rows}); }}"


def write_liberty(path, corner, ports):
    figures = CORNERS[corner]
    insertion = figures["insertion"]
    setup = figures["input"] + 20.0 - insertion
    hold = insertion - figures["input"] + figures["hold"]
    out = figures["output"]
    lines = [
        f"library (vihuela_tile_{corner}) {{",
        "  delay_model : table_lookup;",
        "  nom_process : 1;",
        f"  nom_voltage : {figures['voltage']};",
        f"  nom_temperature : {figures['temperature']};",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        "  capacitive_load_unit (1,ff);",
        '  pulling_resistance_unit : "1kohm";',
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  lu_table_template (standin_2x2) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        '    index_1 ("5, 100");',
        '    index_2 ("1, 50");',
        "  }",
        "  lu_table_template (standin_check) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        '    index_1 ("5, 100");',
        '    index_2 ("5, 100");',
        "  }",
        "  lu_table_template (standin_clock) {",
        "    variable_1 : input_net_transition;",
        '    index_1 ("5, 100");',
        "  }",
        "  cell (vihuela_tile) {",
        f"    area : {WIDTH * HEIGHT:.2f};",
        "    is_macro_cell : true;",
        "    dont_use : true;",
        "    dont_touch : true;",
        "    pin (clk) {",
        "      direction : input;",
        "      clock : true;",
        "      capacitance : 2.0;",
        "      timing () {",
        "        related_pin : clk;",
        "        timing_type : max_clock_tree_path;",
        "        timing_sense : positive_unate;",
        f'        cell_rise (standin_clock) {{ values ("{insertion:.1f}, {insertion + 10:.1f}"); }}',
        f'        cell_fall (standin_clock) {{ values ("{insertion:.1f}, {insertion + 10:.1f}"); }}',
        "      }",
        "      timing () {",
        "        related_pin : clk;",
        "        timing_type : min_clock_tree_path;",
        "        timing_sense : positive_unate;",
        f'        cell_rise (standin_clock) {{ values ("{insertion - 20:.1f}, {insertion - 10:.1f}"); }}',
        f'        cell_fall (standin_clock) {{ values ("{insertion - 20:.1f}, {insertion - 10:.1f}"); }}',
        "      }",
        "    }",
    ]
    for port in ports:
        if port["name"] == "clk":
            continue
        if port["width"]:
            lines.append(f"    bus ({port['name']}) {{")
            lines.append(f"      bus_type : bus_{port['width']};")
        else:
            lines.append(f"    pin ({port['name']}) {{")
        if port["direction"] == "in":
            lines += [
                "      direction : input;",
                "      capacitance : 1.0;",
                "      timing () {",
                "        related_pin : clk;",
                "        timing_type : setup_rising;",
                f'        rise_constraint (standin_check) {{ values ("{setup:.1f}, {setup + 5:.1f}", "{setup:.1f}, {setup + 5:.1f}"); }}',
                f'        fall_constraint (standin_check) {{ values ("{setup:.1f}, {setup + 5:.1f}", "{setup:.1f}, {setup + 5:.1f}"); }}',
                "      }",
                "      timing () {",
                "        related_pin : clk;",
                "        timing_type : hold_rising;",
                f'        rise_constraint (standin_check) {{ values ("{hold:.1f}, {hold:.1f}", "{hold:.1f}, {hold:.1f}"); }}',
                f'        fall_constraint (standin_check) {{ values ("{hold:.1f}, {hold:.1f}", "{hold:.1f}, {hold:.1f}"); }}',
                "      }",
            ]
        else:
            lines += [
                "      direction : output;",
                "      max_capacitance : 60.0;",
                "      timing () {",
                "        related_pin : clk;",
                "        timing_type : rising_edge;",
                "        timing_sense : non_unate;",
                "        " + table("cell_rise", [f"{out:.1f}, {out + 60:.1f}"] * 2),
                "        " + table("cell_fall", [f"{out:.1f}, {out + 60:.1f}"] * 2),
                "        " + table("rise_transition", ["12.0, 110.0"] * 2),
                "        " + table("fall_transition", ["12.0, 110.0"] * 2),
                "      }",
            ]
        lines.append("    }")
    lines += ["  }", "}", ""]
    bus_types = sorted({port["width"] for port in ports if port["width"]})
    header = []
    for width in bus_types:
        header += [
            f"  type (bus_{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    at = lines.index("  cell (vihuela_tile) {")
    path.write_text("\n".join(lines[:at] + header + lines[at:]))


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--out", default="build/vihuela/standin")
    args = parser.parse_args()

    ports = read_ports(args.doc)
    west, east, south = edge_order(ports)
    half = WIDTH / 2
    north = place_run(west, half - 1.0 - len(west) * PIN_PITCH)
    north += place_run(east, half + 1.0)
    south_pins = place_run(south, (WIDTH - len(south) * PIN_PITCH) / 2)
    for name, x in north + south_pins:
        if not 0.5 < x < WIDTH - 0.5:
            raise SystemExit(f"pin {name} at {x} um does not fit the outline")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "vihuela_tile.lef", ports, north, south_pins)
    for corner in CORNERS:
        write_liberty(out / f"vihuela_tile_{corner}.lib", corner, ports)
    print(f"{len(north)} north and {len(south_pins)} south pins in {out}")


if __name__ == "__main__":
    main()
