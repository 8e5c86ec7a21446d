#!/usr/bin/env python3
# ------------------------------------------------------------------------
# power_breakdown.py    Power by level, unit, class and register group
# ------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

sys.setrecursionlimit(200000)

# ------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------

CELL_OUTPUTS  = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}

# Instance prefixes of the units of the specification, in the order of its
# unit tables
TILE_UNITS = [
    ("u_decompressor", "decompressor"),
    ("u_walking", "walking_generator"),
    ("u_frame_writer", "frame_writer"),
    ("u_delay_line", "delay_line"),
    ("u_comparator", "readback_comparator"),
    ("u_mask_table", "mask_table"),
    ("u_signature", "signature_register"),
    ("u_sticky", "sticky_fail"),
    ("u_fail_log", "fail_log"),
    ("u_registers", "tile_registers"),
    ("u_root_gate", "root clock gate"),
    ("busy", "root clock gate"),
]
TOP_UNITS = [
    ("u_stream", "stream_input"),
    ("u_loader", "expect_loader"),
    (r"group\[\d+\]\.u_ram", "expect_ram"),
    ("u_broadcast", "stimulus_broadcast"),
    ("u_sequencer", "session_sequencer"),
    ("u_collector", "fail_collector"),
    (r"group\[\d+\]\.u_node", "ring_node"),
    ("u_control_node", "ring_node"),
    (r"group\[\d+\]\.u_bist", "march_bist"),
    (r"group\[\d+\]\.u_checker", "bist_checker"),
    ("u_core_clock", "clocks and resets"),
    ("u_ring_clock", "clocks and resets"),
    ("u_core_reset", "clocks and resets"),
    ("u_ring_reset", "clocks and resets"),
    ("tile_rst", "clocks and resets"),
]
PORTS_UNIT = "ports"
OTHER_UNIT = "other"

CLASSES = ["clock-tree buffers", "clock gates", "flops", "combinational logic",
           "repair buffers", "hold buffers", "port buffers", "spares"]

# Transitions a cycle, for the activity of buffers
ACTIVITY_BINS = [(0.0, 0.05), (0.05, 0.25), (0.25, 0.75), (0.75, 1e9)]


def is_register(reference):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", reference))


def is_clock_gate(reference):
    return reference.startswith("ICG")


def is_macro(reference):
    return reference.startswith("fakeram")


def instance_class(name, reference, clock_cells):
    if name.startswith("spare_"):
        return "spares"
    if is_clock_gate(reference):
        return "clock gates"
    if name in clock_cells:
        return "clock-tree buffers"
    if is_register(reference):
        return "flops"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name) or name.startswith("port_buffer"):
        return "port buffers"
    if re.match(r"(rebuffer|split|load_slew|max_length|wire|repeater)\d+", name):
        return "repair buffers"
    return "combinational logic"


def named_unit(name, units):
    for pattern, unit in units:
        if re.match(pattern + r"([.$\[]|$)", name):
            return unit
    return None


def register_group(name):
    """A register's name with its indices and its cell suffix taken off."""
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


# ------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------

INSTANCE    = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION  = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(.*?);", re.M)
KEYWORDS    = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}


def split_nets(text):
    """The nets of one connection, a concatenation taken apart."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    nets = []
    for token in text.split(","):
        token = token.strip()
        if token and not re.match(r"^\d*'[bhd]", token):
            nets.append(token.lstrip("\\").strip())
    return nets


def read_netlist(path, modules):
    text = open(path).read()
    for body in re.split(r"^\s*module\s+", text, flags=re.M)[1:]:
        name = re.match(r"([A-Za-z_]\w*)", body).group(1)
        module = Module(name)
        body = body[:body.find("endmodule")]
        for direction, names in DECLARATION.findall(body):
            for port in names.split(","):
                port = port.strip().lstrip("\\").strip()
                if port:
                    module.ports[port] = direction
        for reference, instance, connections in INSTANCE.findall(body):
            if reference in KEYWORDS:
                continue
            pins = {pin: split_nets(net) for pin, net in CONNECTION.findall(connections)}
            module.cells[instance.lstrip("\\").strip()] = (reference, pins)
        modules[name] = module
    return modules


class Graph:
    """Drivers and loads of the nets of one module, its blocks as boundaries."""

    def __init__(self, module, modules):
        self.module = module
        self.blocks = set()
        self.outputs = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        ports = set(module.ports)
        for name, (reference, pins) in module.cells.items():
            child = modules.get(reference)
            if child is not None:
                self.blocks.add(name)
            for pin, nets in pins.items():
                if child is not None:
                    output = child.ports.get(pin) == "output"
                elif is_macro(reference):
                    output = pin in MACRO_OUTPUTS
                else:
                    output = pin in CELL_OUTPUTS
                for net in nets:
                    if output:
                        self.outputs[name].append(net)
                        self.loads[net]
                    else:
                        self.drivers[name].append(net)
                        self.loads[net].append((name, pin))
        self.driver_of = {}
        for name, nets in self.outputs.items():
            for net in nets:
                self.driver_of[net] = name
        self.ports = ports

    def reference(self, name):
        return self.module.cells[name][0]

    def clock_cells(self, roots):
        """The cells from the clock ports to the register clock pins."""
        marked = set()
        queue = collections.deque(roots)
        seen = set(roots)
        while queue:
            net = queue.popleft()
            for name, pin in self.loads.get(net, []):
                reference = self.reference(name)
                if name in self.blocks or is_register(reference) or is_macro(reference):
                    continue
                if name.startswith("spare_") or (is_clock_gate(reference) and pin != "CLK"):
                    continue
                marked.add(name)
                for output in self.outputs.get(name, []):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return marked

    def units(self, table):
        """Each cell's unit, by its name or else by the cells that it feeds
        or, failing those, by the cells that feed it."""
        decided = {}
        for name in self.module.cells:
            unit = named_unit(name, table)
            if unit is not None:
                decided[name] = unit
        forward = {}
        backward = {}

        def majority(counter):
            if not counter:
                return None
            best = max(counter.values())
            return sorted(unit for unit, count in counter.items() if count == best)[0]

        def by_loads(name):
            if name in decided:
                return decided[name]
            if name in forward:
                return forward[name]
            forward[name] = None
            counter = collections.Counter()
            for net in self.outputs.get(name, []):
                for load, _ in self.loads.get(net, []):
                    if load in self.blocks:
                        continue
                    unit = by_loads(load)
                    if unit is not None:
                        counter[unit] += 1
            forward[name] = majority(counter)
            return forward[name]

        def by_drivers(name):
            if name in decided:
                return decided[name]
            if forward.get(name) is not None:
                return forward[name]
            if name in backward:
                return backward[name]
            backward[name] = None
            counter = collections.Counter()
            for net in self.drivers.get(name, []):
                driver = self.driver_of.get(net)
                if driver is None or driver in self.blocks:
                    continue
                unit = by_drivers(driver)
                if unit is not None:
                    counter[unit] += 1
            backward[name] = majority(counter)
            return backward[name]

        result = {}
        for name in self.module.cells:
            if name in self.blocks:
                continue
            unit = by_loads(name) or by_drivers(name)
            if unit is None:
                nets = self.outputs.get(name, []) + self.drivers.get(name, [])
                unit = PORTS_UNIT if any(net.split("[")[0] in self.ports for net in nets) else OTHER_UNIT
            result[name] = unit
        return result


# ------------------------------------------------------------------------
# Reports of one workload
# ------------------------------------------------------------------------

def read_cells(path):
    text = open(path).read().strip()
    if not text.startswith("["):
        text = "[" + text.rstrip(",") + "]"
    cells = {}
    for entry in json.loads(text):
        cells[entry["name"].replace("\\", "")] = entry
    return cells


def read_activity(path):
    activity = {}
    period_ps = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if number == 1:
            if len(fields) != 2 or fields[0] != "period_ps":
                raise SystemExit(f"{path}: line 1 is not the clock period")
            period_ps = float(fields[1])
            continue
        if len(fields) != 4:
            raise SystemExit(f"{path}: line {number} is not a cell, its cell type and two densities")
        activity[fields[0].replace("\\", "")] = (fields[1], float(fields[2]), float(fields[3]))
    if period_ps is None:
        raise SystemExit(f"{path} is empty")
    return period_ps, activity


def level_of(name, blocks):
    """The level of a flat cell name and its name inside that level."""
    head, separator, tail = name.partition("/")
    if separator and head in blocks:
        return head, tail
    return None, name


def empty_power():
    return {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "cells": 0}


def add_power(target, entry):
    for key in ("internal", "switching", "leakage", "total"):
        target[key] += entry[key]
    target["cells"] += 1


def breakdown(prefix, tile, top, period_check=None):
    cells = read_cells(prefix + ".cells.json")
    total = json.load(open(prefix + ".total.json"))
    period_ps, activity = read_activity(prefix + ".activity")
    period_s = period_ps * 1e-12

    levels = collections.defaultdict(empty_power)
    units = collections.defaultdict(empty_power)
    classes = collections.defaultdict(empty_power)
    nets = collections.defaultdict(float)
    groups = {}
    buffers = collections.defaultdict(empty_power)
    macros = empty_power()
    missing = []
    for flat, entry in cells.items():
        block, name = level_of(flat, top["graph"].blocks)
        side = tile if block is not None else top
        level = "tile" if block is not None else "top"
        if name not in side["cells"]:
            missing.append(flat)
            continue
        reference = side["graph"].reference(name)
        if is_macro(reference):
            add_power(macros, entry)
            continue
        kind = instance_class(name, reference, side["clock"])
        unit = side["unit"][name]
        add_power(levels[level], entry)
        add_power(units[(level, unit)], entry)
        add_power(classes[(level, kind)], entry)
        outputs = side["graph"].outputs.get(name, [])
        nets[(level, ",".join(outputs) or name)] += entry["switching"]
        if flat not in activity:
            missing.append(flat)
            continue
        _, clock_density, output_density = activity[flat]
        if kind == "flops":
            group = groups.setdefault((level, register_group(name)), {
                "flops": 0, "clock": 0.0, "data": 0.0, "total": 0.0, "unit": unit})
            group["flops"] += 1
            group["clock"] += clock_density * period_s / 2.0
            group["data"] += output_density * period_s
            group["total"] += entry["total"]
        if kind in ("repair buffers", "hold buffers", "port buffers"):
            rate = output_density * period_s
            for low, high in ACTIVITY_BINS:
                if low <= rate < high:
                    add_power(buffers[(level, kind, low)], entry)
    if missing:
        raise SystemExit(f"{prefix}: {len(missing)} cells not in the netlists or the activity, "
                         f"first {missing[0]}")

    # The cells must add up to the report of the whole block.
    summed = sum(level["total"] for level in levels.values()) + macros["total"]
    reported = total["Total"]["total"]
    if abs(summed - reported) > 0.005 * abs(reported) + 1e-9:
        raise SystemExit(f"{prefix}: the cells add up to {summed * 1e3:.4f} mW, "
                         f"the block's report gives {reported * 1e3:.4f} mW")
    return {
        "period_ps": period_ps,
        "levels": levels,
        "units": units,
        "classes": classes,
        "nets": nets,
        "groups": groups,
        "buffers": buffers,
        "macros": macros,
        "reported": reported,
        "tiles": len(top["graph"].blocks),
    }


# ------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------

def mw(value):
    return f"{value * 1e3:9.3f}"


def unit_order(level):
    table = TILE_UNITS if level == "tile" else TOP_UNITS
    order = []
    for _, unit in table:
        if unit not in order:
            order.append(unit)
    return order + [PORTS_UNIT, OTHER_UNIT]


def write_summary(results, source, commit, out):
    lines = [f"Power breakdown of the three workloads at TT, commit {commit}"]
    lines += source
    lines.append("Standard cells only; the SRAM macros are listed apart at their Liberty figure. "
                 "Tile rows are the sum of all tiles.")
    names = list(results)
    for workload, result in results.items():
        lines.append("")
        lines.append(f"== {workload}: {mw(sum(level['total'] for level in result['levels'].values())).strip()} mW "
                     f"of standard cells, macros {mw(result['macros']['total']).strip()} mW")
    lines.append("")
    lines.append("By level, mW")
    lines.append(f"{'Level':<34}" + "".join(f"{name:>10}" for name in names))
    for level in ("tile", "top"):
        lines.append(f"{level:<34}" + "".join(mw(results[name]["levels"][level]["total"]) + " " for name in names))
    lines.append(f"{'cells':<34}" + "".join(
        mw(sum(level["total"] for level in results[name]["levels"].values())) + " " for name in names))

    for level in ("tile", "top"):
        lines.append("")
        lines.append(f"By unit, {level}, mW")
        lines.append(f"{'Unit':<34}" + "".join(f"{name:>10}" for name in names) + f"{'cells':>10}")
        for unit in unit_order(level):
            row = [results[name]["units"].get((level, unit), empty_power()) for name in names]
            if not any(entry["cells"] for entry in row):
                continue
            lines.append(f"{unit:<34}" + "".join(mw(entry["total"]) + " " for entry in row) + f"{row[0]['cells']:>9}")

    for level in ("tile", "top"):
        lines.append("")
        lines.append(f"By class, {level}, mW (internal, switching and leakage of the first workload)")
        lines.append(f"{'Class':<34}" + "".join(f"{name:>10}" for name in names) + f"{'cells':>10}"
                     + f"{'internal':>10}{'switching':>10}{'leakage':>10}")
        for kind in CLASSES:
            row = [results[name]["classes"].get((level, kind), empty_power()) for name in names]
            if not any(entry["cells"] for entry in row):
                continue
            first = row[0]
            lines.append(f"{kind:<34}" + "".join(mw(entry["total"]) + " " for entry in row) + f"{first['cells']:>9}"
                         + mw(first["internal"]) + " " + mw(first["switching"]) + " " + mw(first["leakage"]))

    first = results[names[0]]
    for level in ("tile", "top"):
        lines.append("")
        lines.append(f"Nets with the most switching power, {level}, {names[0]}, mW")
        ranked = sorted(((power, net) for (side, net), power in first["nets"].items() if side == level),
                        reverse=True)[:20]
        for power, net in ranked:
            lines.append(f"  {mw(power)}  {net}")

    for level in ("tile", "top"):
        lines.append("")
        lines.append(f"Register groups, {level}: clock edges and data changes a cycle, per flop, by workload")
        header = f"{'Group':<46}{'flops':>7}"
        for name in names:
            header += f"{name + ' clock':>12}{name + ' data':>11}"
        header += f"{names[0] + ' mW':>11}"
        lines.append(header)
        keys = sorted((key for key in first["groups"] if key[0] == level),
                      key=lambda key: -first["groups"][key]["total"])
        for key in keys:
            group = first["groups"][key]
            row = f"{key[1]:<46}{group['flops']:>7}"
            for name in names:
                other = results[name]["groups"].get(key)
                if other is None:
                    row += f"{'-':>12}{'-':>11}"
                else:
                    row += f"{other['clock'] / other['flops']:>12.3f}{other['data'] / other['flops']:>11.3f}"
            row += mw(group["total"])
            lines.append(row)

    lines.append("")
    lines.append(f"Buffers by their output's transitions a cycle, {names[0]}, mW (cells)")
    for level in ("tile", "top"):
        for kind in ("repair buffers", "hold buffers", "port buffers"):
            row = f"{level + ' ' + kind:<34}"
            for low, high in ACTIVITY_BINS:
                entry = first["buffers"].get((level, kind, low), empty_power())
                label = f"{low:g}-{high:g}" if high < 1e8 else f">{low:g}"
                row += f"  {label}: {mw(entry['total']).strip()} ({entry['cells']})"
            lines.append(row)
    text = "\n".join(lines) + "\n"
    open(out, "w").write(text)
    return text


def as_json(results):
    data = {}
    for workload, result in results.items():
        data[workload] = {
            "levels": {level: entry for level, entry in result["levels"].items()},
            "units": {f"{level}/{unit}": entry for (level, unit), entry in result["units"].items()},
            "classes": {f"{level}/{kind}": entry for (level, kind), entry in result["classes"].items()},
            "groups": {f"{level}/{name}": entry for (level, name), entry in result["groups"].items()},
            "macros": result["macros"],
            "reported": result["reported"],
        }
    return data


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Power breakdown of the power runs")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-clock", default="clk")
    parser.add_argument("--top-clocks", nargs="+", default=["core_clk", "ring_clk", "scan_clk"])
    parser.add_argument("--workloads", nargs="+", required=True, help="NAME=PREFIX of the breakdown files")
    parser.add_argument("--source", help="file naming the layouts")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--json")
    args = parser.parse_args(argv)

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in {' '.join(args.netlists)}")
    top_module = modules[args.top]
    top_graph = Graph(top_module, modules)
    block_types = {top_module.cells[name][0] for name in top_graph.blocks}
    if len(block_types) != 1:
        raise SystemExit(f"the top holds {len(block_types)} kinds of block, not one")
    tile_module = modules[block_types.pop()]
    tile_graph = Graph(tile_module, modules)

    tile = {"graph": tile_graph, "cells": tile_module.cells,
            "clock": tile_graph.clock_cells([args.tile_clock]), "unit": tile_graph.units(TILE_UNITS)}
    top = {"graph": top_graph, "cells": top_module.cells,
           "clock": top_graph.clock_cells(args.top_clocks), "unit": top_graph.units(TOP_UNITS)}
    if not tile["clock"] or not top["clock"]:
        raise SystemExit("no clock tree found from the clock ports")

    results = {}
    for item in args.workloads:
        name, _, prefix = item.partition("=")
        results[name] = breakdown(prefix, tile, top)

    source = open(args.source).read().splitlines() if args.source else []
    print(write_summary(results, source, args.commit, args.summary), end="")
    if args.json:
        json.dump(as_json(results), open(args.json, "w"), indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
