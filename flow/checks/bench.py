# ------------------------------------------------------------------------
# bench.py    Testbench parts shared by the netlist simulations
# ------------------------------------------------------------------------
"""Port declarations, the netlist instance, stimulus settings, cell models and the file list."""

import os
import re
import sys

import netlist


# ------------------------------------------------------------------------
# Netlists and their top
# ------------------------------------------------------------------------

def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"no netlist {path}")
        modules.update(netlist.read_verilog(path))
    return modules


def top_module(modules, name):
    if name not in modules:
        sys.exit(f"no module {name} in the netlists")
    return modules[name]


def port_range(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        return f" [{msb}:{lsb}]"
    return ""


def declarations(module, default, values):
    """Bench signals named after the ports: inputs as variables that start at their given value, outputs as wires."""
    lines = []
    for port in module.order:
        kind = module.ports[port]
        if kind == "input":
            start = values.get(port, "'" + default)
            lines.append(f"    logic{port_range(module, port)} {port} = {start};")
        else:
            lines.append(f"    wire{port_range(module, port)} {port};")
    return lines


def instance(module):
    pins = ",\n".join(f"        .{port} ({port})" for port in module.order)
    return [f"    {module.name} dut (", pins, "    );"]


def settings(module, words, what):
    """NAME=VALUE pairs, each naming an input port of the module."""
    found = {}
    for word in words:
        name, _, value = word.partition("=")
        if module.ports.get(name) != "input" or not value:
            sys.exit(f"{what} {word}: no such port of {module.name}, or no value")
        found[name] = value
    return found


def clocks(module, words):
    """Clock ports and their periods in ns, each starting low."""
    found = settings(module, words, "clock")
    lines = []
    for name, period in found.items():
        half = float(period) / 2
        lines.append(f"    initial forever #{half:g} {name} = ~{name};")
    return {name: float(period) for name, period in found.items()}, lines


def start_values(clocks, *groups):
    """Values at time 0: clocks low, then each group's values."""
    values = {name: "1'b0" for name in clocks}
    for group in groups:
        values.update(group)
    return values


# ------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)


def cell_models(modules, model_paths, twins, out_dir, others=()):
    """Model files for the cells of the netlists.

    The kit models one threshold flavour of each cell. A cell of another
    flavour gets a renamed copy of its twin's model, written to out_dir.
    Macros take their models from the other files.
    """
    for path in [*model_paths, *others]:
        if not os.path.exists(path):
            sys.exit(f"no model file {path}")
    defined = {}
    for path in model_paths:
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                defined[match.group(1)] = match.group(0)
    elsewhere = set()
    for path in others:
        with open(path) as handle:
            elsewhere.update(match.group(1) for match in MODULE.finditer(handle.read()))
    used = {instance.cell for module in modules.values() for instance in module.instances}
    missing = sorted(used - set(defined) - set(modules) - elsewhere)
    copies = []
    unknown = []
    for cell in missing:
        for tag, twin_tag in twins:
            if cell.endswith(tag) and cell[:-len(tag)] + twin_tag in defined:
                twin = cell[:-len(tag)] + twin_tag
                copies.append(defined[twin].replace(twin, cell, 1))
                break
        else:
            unknown.append(cell)
    if unknown:
        sys.exit(f"no model for {', '.join(unknown)}")
    paths = list(model_paths)
    if copies:
        path = os.path.join(out_dir, "twin_cells.v")
        with open(path, "w") as handle:
            handle.write("// Renamed copies of the kit's cell models, one for each flavour in the netlists\n")
            handle.write("`timescale 1ns/10ps\n`celldefine\n")
            handle.write("\n\n".join(copies))
            handle.write("\n`endcelldefine\n")
        paths.append(path)
    return paths, len(copies)


def twin_pairs(words):
    pairs = []
    for word in words:
        tag, _, twin = word.partition("=")
        pairs.append((tag, twin))
    return pairs


def write_files(out_dir, bench_path, netlists, models, extra):
    path = os.path.join(out_dir, "files.f")
    with open(path, "w") as handle:
        for name in [*models, *extra, *netlists, bench_path]:
            handle.write(os.path.abspath(name) + "\n")
    return path
