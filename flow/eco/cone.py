#!/usr/bin/env python3
# ------------------------------------------------------------------------
# cone.py    Changed next-state cones between two netlists
# ------------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys

# ------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------


def read_directions(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
            start = cell_match.end()
            following = re.search(r'\bcell\s*\(', text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*([^}]*?direction\s*:\s*(\w+))', body):
                pins[pin_match.group(1)] = pin_match.group(3)
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*"([^"]*)"', body):
                functions[(cell_match.group(1), pin_match.group(1))] = pin_match.group(2)
            directions[cell_match.group(1)] = pins
            if re.search(r'\b(ff|latch|clock_gating_integrated_cell)\b', body):
                sequential.add(cell_match.group(1))
    return directions, functions, sequential


# Liberty's operators map onto Python's bitwise ones with the same
# precedence (not, and, xor, or), so 256 random vectors run in one pass.
WIDTH = 256
MASK = (1 << WIDTH) - 1


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;', re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, directions, sequential):
        self.directions = directions
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        for kind, width, name in PORT.findall(body):
            if kind != "input":
                continue
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)
        self.cells = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins + " ")}
            if master not in directions:
                # taps and fillers have no signal pins and no timing view
                if not connections:
                    continue
                raise SystemExit(f"cone: {master} of {clean(name)} is not in the Liberty files")
            cell = {"name": clean(name), "master": master, "pins": connections,
                    "sequential": master in sequential}
            self.cells[cell["name"]] = cell
            for pin, net in connections.items():
                if directions[master].get(pin) == "output":
                    self.driver[net] = (cell["name"], pin)
        self.registers = {register_base(name): cell for name, cell in self.cells.items()
                          if cell["sequential"] and "D" in cell["pins"]}

    def leaf(self, net):
        """What a cone stops at: a register pin, an input port or a constant."""
        if net in self.inputs:
            return ("port", net)
        if re.fullmatch(r"\d+'b[01]", net):
            return ("const", net[-1])
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"cone: net {net} has no driver")
        cell = self.cells[source[0]]
        if cell["sequential"]:
            return ("register", register_base(cell["name"]), source[1])
        return None

    def value(self, net, memo, leaves, functions):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                result = MASK if leaf[1] == "1" else 0
            else:
                if leaf not in leaves:
                    leaves[leaf] = random.getrandbits(WIDTH)
                result = leaves[leaf]
        else:
            name, out_pin = self.driver[net]
            cell = self.cells[name]
            function = functions.get((cell["master"], out_pin))
            if function is None:
                raise SystemExit(f"cone: {cell['master']}/{out_pin} has no function")
            pins = {pin: self.value(child, memo, leaves, functions)
                    for pin, child in cell["pins"].items()
                    if self.directions[cell["master"]].get(pin) == "input"}
            result = eval(python_expression(function), {}, {"pins": pins}) & MASK
        memo[net] = result
        return result


# ------------------------------------------------------------------------
# Patch as Tcl data
# ------------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the changed next-state cones of a new netlist")
    parser.add_argument("--old", required=True, help="routed netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl data for the ECO stage")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="registers that the RTL patch changes; any other is an error")
    args = parser.parse_args(argv)

    sys.setrecursionlimit(200000)
    directions, functions, sequential = read_directions(args.libs)
    old = Netlist(args.old, directions, sequential)
    new = Netlist(args.new, directions, sequential)

    if set(old.registers) != set(new.registers):
        gained = sorted(set(new.registers) - set(old.registers))
        lost = sorted(set(old.registers) - set(new.registers))
        raise SystemExit(f"cone: registers differ, new {gained[:5]}, gone {lost[:5]}")

    # A register changed when its next state differs on some of the random
    # vectors. Four rounds of 256 vectors each are drawn from a fixed seed.
    random.seed(1)
    changed = set()
    old_values, new_values = [], []
    for _ in range(4):
        leaves, old_memo, new_memo = {}, {}, {}
        for base in sorted(new.registers):
            if new.value(new.registers[base]["pins"]["D"], new_memo, leaves, functions) != \
               old.value(old.registers[base]["pins"]["D"], old_memo, leaves, functions):
                changed.add(base)
        for net in old.driver:
            old.value(net, old_memo, leaves, functions)
        old_values.append(old_memo)
        new_values.append(new_memo)
    changed = sorted(changed)
    if not changed:
        raise SystemExit("cone: no register's next state differs")
    if args.expect is not None and changed != sorted(args.expect):
        raise SystemExit(f"cone: changed registers {changed}, expected {sorted(args.expect)}")

    # A net of the new cones that equals nets of the routed netlist on every
    # vector is taken from there, so that only the logic that the patch adds
    # is copied. Each such net lists all its equals, buffered copies too, and
    # the ECO stage joins the nearest.
    old_nets = {}
    for net in sorted(old.driver):
        if old.leaf(net) is None:
            old_nets.setdefault(tuple(values[net] for values in old_values), []).append(net)

    gates = {}
    reused = {}

    def walk(net, root):
        if new.leaf(net) is not None or net in reused or new.driver[net][0] in gates:
            return
        key = tuple(values.get(net) for values in new_values)
        if not root and key in old_nets:
            reused[net] = old_nets[key]
            return
        cell = new.cells[new.driver[net][0]]
        gates[cell["name"]] = cell
        for pin, child in cell["pins"].items():
            if directions[cell["master"]].get(pin) == "input":
                walk(child, False)

    for base in changed:
        walk(new.registers[base]["pins"]["D"], True)

    # Nets inside the cones get new names, leaves keep what they stand for.
    lines = ["# generated by flow/eco/cone.py from", f"#   {args.old}", f"#   {args.new}", ""]
    lines.append("set eco_registers [list \\")
    for base in changed:
        lines.append(f"    [list {tcl_word(base)} {tcl_word(new.registers[base]['pins']['D'])}] \\")
    lines.append("]")
    lines.append("set eco_cells [list \\")
    for name in sorted(gates):
        cell = gates[name]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            leaf = new.leaf(net)
            if net in reused:
                names = " ".join(tcl_word(name) for name in reused[net])
                pins.append(f"{pin} {{old {{{names}}}}}")
            elif leaf is None:
                pins.append(f"{pin} {{net {tcl_word(net)}}}")
            elif leaf[0] == "register":
                pins.append(f"{pin} {{register {tcl_word(leaf[1])} {leaf[2]}}}")
            else:
                pins.append(f"{pin} {{{leaf[0]} {tcl_word(leaf[1])}}}")
        lines.append(f"    [list {tcl_word(name)} {cell['master']} [list {' '.join(pins)}]] \\")
    lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cone: {len(changed)} registers changed ({', '.join(changed)}), "
          f"{len(gates)} new cells, {len(reused)} nets taken from the old netlist")
    return 0


def run_in_thread():
    try:
        runner.status = main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            runner.status = 1
        else:
            runner.status = stop.code


# The cones of the phase shifter recurse deeper than the main thread's stack.
if __name__ == "__main__":
    import threading
    threading.stack_size(512 * 1024 * 1024)
    runner = threading.Thread(target=run_in_thread)
    runner.start()
    runner.join()
    sys.exit(getattr(runner, "status", 1))
