#!/usr/bin/env python3
# ------------------------------------------------------------------------
# scan_chains.py    Scan chain definitions traced from a routed netlist
# ------------------------------------------------------------------------
"""Traces every scan chain of a routed netlist from its scan_in port to its scan_out port.

Each chain is followed through buffers, inverters and the scan-out gate, and
through the chains of every block instance given with --block, whose own
netlist is traced in the same way. The definitions list each chain's ports,
clock, length and polarity and the order of its flops, with the polarity of
every flop's state against scan_in and scan_out, and the shift protocol.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


def fail(text):
    sys.exit(f"scan_chains: {text}")


def kind(cell):
    if cell.startswith(INVERTERS):
        return "inverter"
    if cell.startswith(BUFFERS):
        return "buffer"
    return None


# ------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------

class Design:
    """Drivers and loads of every net of one module, by bit."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.nets = {}
        for instance in module.instances:
            self.cells[instance.name] = instance.cell
            pins = self.pin_bits(instance, directions)
            self.nets[instance.name] = {}
            for pin, (direction, bit) in pins.items():
                self.nets[instance.name][pin] = bit
                if bit.startswith("1'b"):
                    continue
                if direction == "OUTPUT":
                    self.drivers[bit] = (instance.name, pin)
                else:
                    self.loads.setdefault(bit, []).append((instance.name, pin))
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit] = (None, bit)
                else:
                    self.loads.setdefault(bit, []).append((None, bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("=", target))

    def pin_bits(self, instance, directions):
        """Direction and net of each pin bit of an instance."""
        if instance.cell in self.blocks:
            inner = self.blocks[instance.cell].module
            found = {}
            for pin, bits in instance.pins.items():
                names = inner.bits(pin)
                if len(names) != len(bits):
                    fail(f"{instance.name}: pin {pin} has {len(bits)} bits, {instance.cell} has {len(names)}")
                direction = "OUTPUT" if inner.ports.get(pin) == "output" else "INPUT"
                found.update({name: (direction, bit) for name, bit in zip(names, bits)})
            return found
        cell = directions.get(instance.cell)
        if cell is None:
            fail(f"no LEF macro for {instance.cell} ({instance.name})")
        found = {}
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            names = [pin]
            if len(bits) > 1:
                indices = sorted((int(name[len(pin) + 1:-1]) for name in cell
                                  if name.startswith(pin + "[") and name[len(pin) + 1:-1].isdigit()), reverse=True)
                names = [f"{pin}[{index}]" for index in indices]
            if len(names) != len(bits):
                fail(f"{instance.name}: pin {pin} of {instance.cell} has {len(bits)} bits, its LEF {len(names)}")
            found.update({name: (cell.get(name, "INPUT"), bit) for name, bit in zip(names, bits)})
        return found

    def output(self, name):
        """The net that a single-output cell drives."""
        outputs = [bit for pin, bit in self.nets[name].items() if self.drivers.get(bit) == (name, pin)]
        return outputs[0] if len(outputs) == 1 else None

    def is_scan_flop(self, name):
        pins = self.nets[name]
        return "SI" in pins and "SE" in pins


# ------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------

def enable_nets(design, port):
    """Nets that carry the scan enable upright, from its port through buffers and inverter pairs."""
    if port not in design.drivers:
        fail(f"{design.module.name} has no input {port}")
    found = {port: 0}
    waiting = [port]
    while waiting:
        net = waiting.pop()
        for name, pin in design.loads.get(net, []):
            if name is None or name == "=" or not kind(design.cells[name]) or pin != "A":
                continue
            out = design.output(name)
            if out and out not in found:
                found[out] = found[net] ^ (kind(design.cells[name]) == "inverter")
                waiting.append(out)
    return {net for net, inverted in found.items() if not inverted}


def successor(design, net, enables, ends):
    """The next stop of a chain from a net: a scan flop's SI pin, a block's scan input or an output port.

    Returns the stop, the inverters passed and whether the scan-out gate was passed.
    """
    stops = []
    seen = {net}
    waiting = [(net, 0, False)]
    while waiting:
        here, inverted, gated = waiting.pop()
        for name, pin in design.loads.get(here, []):
            if name is None:
                if pin in ends:
                    stops.append((("port", pin), inverted, gated))
                continue
            if name == "=":
                step = [(pin, inverted, gated)]
            else:
                cell = design.cells[name]
                step = []
                if cell in design.blocks and pin in design.blocks[cell].chain_inputs:
                    stops.append((("block", name, pin), inverted, gated))
                elif design.is_scan_flop(name) and pin == "SI":
                    stops.append((("flop", name), inverted, gated))
                elif kind(cell) and pin == "A":
                    step = [(design.output(name), inverted + (kind(cell) == "inverter"), gated)]
                elif cell.startswith("AND2") and pin in ("A", "B"):
                    other = design.nets[name]["B" if pin == "A" else "A"]
                    if other in enables:
                        step = [(design.output(name), inverted, True)]
            for out, parity, gate in step:
                if out and out not in seen:
                    seen.add(out)
                    waiting.append((out, parity, gate))
    return stops


def clock_ports(design, net, cache):
    """Clock ports behind a net, through buffers, inverters, clock gates and clock muxes, with the
    inverters passed."""
    if net in cache:
        return cache[net]
    cache[net] = None
    name, pin = design.drivers.get(net, (None, None))
    if pin is None:
        fail(f"clock net {net} of {design.module.name} has no driver")
    if name is None:
        found = {(pin, 0)}
    else:
        cell = design.cells[name]
        if kind(cell):
            inputs, flip = ["A"], kind(cell) == "inverter"
        elif cell.startswith("ICG"):
            inputs, flip = ["CLK"], False
        elif cell.startswith("AO22"):
            inputs, flip = ["A1", "B1"], False
        else:
            fail(f"clock net {net} is driven by {cell} {name}, which is no clock tree cell")
        found = set()
        for input_pin in inputs:
            upstream = clock_ports(design, design.nets[name][input_pin], cache)
            if upstream is None:
                fail(f"clock net {net} loops")
            found |= {(port, parity ^ flip) for port, parity in upstream}
    cache[net] = frozenset(found)
    return cache[net]


class Level:
    """The chains of one module, traced from its netlist."""

    def __init__(self, module, directions, blocks, scan_in, scan_out, enable):
        self.module = module
        self.design = Design(module, directions, blocks)
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chain_inputs = set(module.bits(scan_in)) if scan_in in module.ports else set()
        if not self.chain_inputs:
            fail(f"{module.name} has no port {scan_in}")
        self.chain_outputs = set(module.bits(scan_out)) if scan_out in module.ports else set()
        self.enables = enable_nets(self.design, enable)
        self.clock_cache = {}
        self.chains = {}
        for port in self.chain_inputs:
            self.chains[port] = self.trace(port)

    def clock_of(self, net):
        ports = clock_ports(self.design, net, self.clock_cache)
        if len({parity for _, parity in ports}) != 1:
            fail(f"clock net {net} reaches its ports through both polarities")
        return ports

    def trace(self, port):
        """One chain from a scan input port: its stops in order, each flop with the inverters before it."""
        design = self.design
        flops = []
        inverted = 0
        gated = False
        net = port
        visited = set()
        while True:
            stops = successor(design, net, self.enables, self.chain_outputs)
            if len(stops) != 1:
                where = f"after {flops[-1]['name']}" if flops else f"from {port}"
                listed = ", ".join(" ".join(stop[0][1:]) for stop in stops[:4]) or "nothing"
                fail(f"{design.module.name} chain {port}: {len(stops)} next stops {where} ({listed})")
            (what, *where), passed, gate = stops[0]
            inverted += passed
            gated = gated or gate
            if what == "port":
                return {"scan_in": port, "scan_out": where[0], "flops": flops, "gated": gated,
                        "after": inverted}
            if what == "flop":
                name = where[0]
                if name in visited:
                    fail(f"{design.module.name} chain {port} passes {name} twice")
                visited.add(name)
                pins = design.nets[name]
                output = "QN" if "QN" in pins else "Q"
                flops.append({"name": name, "cell": design.cells[name], "before": inverted,
                              "clock": self.clock_of(pins["CLK"])})
                inverted = int(output == "QN")
                net = pins[output]
            else:
                name, pin = where
                block = design.blocks[design.cells[name]]
                inner = block.chains[pin]
                clock = set()
                for inner_port, parity in block_clocks(inner):
                    upstream = self.clock_of(design.nets[name][inner_port])
                    clock |= {(outer, parity ^ flip) for outer, flip in upstream}
                for position, flop in enumerate(inner["flops"]):
                    before = flop["before"] + (inverted if position == 0 else 0)
                    flops.append({"name": f"{name}/{flop['name']}", "cell": flop["cell"], "before": before,
                                  "clock": frozenset(clock)})
                inverted = inner["after"] + (0 if inner["flops"] else inverted)
                gated = gated or inner["gated"]
                net = design.nets[name][inner["scan_out"]]


def block_clocks(chain):
    """The block's clock ports of a chain's flops, each with the inverters behind it."""
    found = set()
    for flop in chain["flops"]:
        found |= flop["clock"]
    return found


# ------------------------------------------------------------------------
# Polarity
# ------------------------------------------------------------------------

def polarities(chain):
    """Per flop, whether its state is the scan_in bit inverted (load) and whether scan_out shows it
    inverted (unload), and whether the chain as a whole inverts."""
    flops = chain["flops"]
    load = []
    parity = 0
    for flop in flops:
        parity ^= flop["before"] & 1
        load.append(parity)
    total = parity ^ (chain["after"] & 1)
    unload = [total ^ state for state in load]
    return load, unload, total


def word(inverted):
    return "inverted" if inverted else "upright"


# ------------------------------------------------------------------------
# Stitch lists
# ------------------------------------------------------------------------

def read_stitch(path):
    """Length and polarity of each chain index in a list written by the scan stitch."""
    if not os.path.exists(path):
        fail(f"no chain list {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            found[int(words[0])] = (int(words[4]), words[5])
    return found


def index_of(port):
    return int(port[port.index("[") + 1:-1]) if "[" in port else 0


# ------------------------------------------------------------------------
# Definitions
# ------------------------------------------------------------------------

def shift_clock(chain, clock_port):
    """The clock port of the shift and its edge, and the functional clock of the chain."""
    ports = set()
    for flop in chain["flops"]:
        ports |= flop["clock"]
    names = {port for port, _ in ports}
    if (clock_port, 0) not in ports and (clock_port, 1) not in ports:
        fail(f"chain {chain['scan_in']} is not clocked by {clock_port} ({', '.join(sorted(names))})")
    edges = {parity for port, parity in ports if port == clock_port}
    if len(edges) != 1:
        fail(f"chain {chain['scan_in']} takes both edges of {clock_port}")
    domains = sorted(names - {clock_port}) or [clock_port]
    if len(domains) != 1:
        fail(f"chain {chain['scan_in']} mixes the clock domains {', '.join(domains)}")
    return ("falling" if edges.pop() else "rising"), domains[0]


def write(args, level, stitch, block_stitch, out):
    chains = sorted(level.chains.values(), key=lambda chain: index_of(chain["scan_in"]))
    outputs = [chain["scan_out"] for chain in chains]
    missing = sorted(set(level.module.bits(args.scan_out)) - set(outputs), key=index_of)
    doubled = sorted({port for port in outputs if outputs.count(port) > 1}, key=index_of)
    if missing or doubled:
        fail(f"scan outputs reached by no chain {missing[:8]}, by several {doubled[:8]}")

    misses = []
    lines = []
    for chain in chains:
        index = index_of(chain["scan_in"])
        if index_of(chain["scan_out"]) != index:
            fail(f"chain {chain['scan_in']} ends at {chain['scan_out']}")
        load, unload, total = polarities(chain)
        edge, domain = shift_clock(chain, args.clock_port)
        length = len(chain["flops"])
        if not length:
            fail(f"chain {chain['scan_in']} holds no flop")
        if not chain["gated"]:
            fail(f"chain {chain['scan_in']} reaches {chain['scan_out']} without the scan-out gate")
        expected = stitch.get(index)
        if expected is None and block_stitch:
            block, inner = divmod(index, len(block_stitch))
            expected = block_stitch.get(inner) if block < args.block_copies else None
        if stitch or block_stitch:
            if expected is None:
                misses.append(f"chain {index} is in no chain list")
            elif expected != (length, word(total)):
                misses.append(f"chain {index}: {length} flops {word(total)}, the stitch gave "
                              f"{expected[0]} {expected[1]}")
        lines.append(f"chain {index} {chain['scan_in']} {chain['scan_out']} {args.clock_port} {edge} "
                     f"{domain} {length} {word(total)}")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"flop {index} {position} {word(load[position])} {word(unload[position])} "
                         f"{flop['cell']} {flop['name']}")
    if misses:
        fail("the chains differ from the scan stitch's lists:\n  " + "\n  ".join(misses[:20]))

    # Scan flops of the module itself that no chain reaches must be spares,
    # whose clock and scan pins are tied low.
    chained = {flop["name"] for chain in chains for flop in chain["flops"]}
    design = level.design
    unchained = sorted(name for name in design.cells
                       if design.cells[name] not in design.blocks and design.is_scan_flop(name) and name not in chained)
    stray = [name for name in unchained if not name.lstrip("\\").startswith(args.spare_prefix)]
    if stray:
        fail(f"{len(stray)} scan flops are on no chain and are not spares: {', '.join(stray[:8])}")

    # A spare flop that a later change has taken into use must be stitched
    # into a chain, so every one of these pins must still be tied low.
    for name in unchained:
        for pin in ("CLK", "SE", "SI", "D"):
            bit = design.nets[name].get(pin)
            driver = design.drivers.get(bit) if bit else None
            tied = bit == "1'b0" or (driver is not None and driver[0] is not None and
                                      design.cells.get(driver[0], "").startswith("TIELO"))
            if not tied:
                fail(f"spare flop {name} has {pin} on {bit}, not tied low: a used spare must be on a chain")
    for name in unchained:
        lines.append(f"spare {design.cells[name]} {name}")

    longest = max(len(chain["flops"]) for chain in chains)
    flops = sum(len(chain["flops"]) for chain in chains)
    sources = " ".join([args.netlist] + [path for _, path in args.block_netlists])
    head = [
        "# " + "-" * 72,
        f"# {os.path.basename(out)}    Scan chains and shift protocol of {level.module.name}",
        "# " + "-" * 72,
        f"# generated by flow/handoff/scan_chains.py from {sources}",
        "#",
        "# protocol NAME VALUE...    shift settings",
        "# chain INDEX SCAN_IN SCAN_OUT CLOCK EDGE DOMAIN LENGTH POLARITY",
        "# flop INDEX POSITION LOAD UNLOAD CELL INSTANCE",
        "# spare CELL INSTANCE",
        "#",
        "# Flops are listed from scan_in (position 0) to scan_out. LOAD tells",
        "# whether a flop holds the bit shifted in at scan_in or its inverse,",
        "# UNLOAD whether scan_out shows the flop's state or its inverse, and",
        "# POLARITY whether scan_out gives scan_in back inverted after LENGTH",
        "# shifts. A flop's state is the value that it captured, the inverse of",
        "# its QN output. A spare is a scan flop on no chain, with its clock,",
        "# data, scan input and scan enable tied low, kept for a metal-only fix.",
        "",
    ]
    period = args.period_ns
    protocol = [f"protocol chains {len(chains)}",
                f"protocol flops {flops}",
                f"protocol longest {longest}",
                f"protocol clock {args.clock_port} {edge} {period:g} ns",
                f"protocol enable {args.enable} shift 1 capture 0",
                f"protocol scan_out 0 while {args.enable} is 0"]
    protocol += [f"protocol hold {name} {value}" for name, value in args.hold]
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(head + protocol + [""] + lines) + "\n")
    os.replace(out + ".new", out)
    print(f"scan chains of {level.module.name}: {len(chains)} chains, {flops} flops, longest {longest}, "
          f"{sum(1 for chain in chains if polarities(chain)[2])} inverted -> {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every cell's pin directions")
    parser.add_argument("--block", nargs="*", default=[], help="MODULE=NETLIST of a block instantiated in the top")
    parser.add_argument("--block-copies", type=int, default=0, help="block instances on the first scan bits")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS of the shift clock")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the test")
    parser.add_argument("--stitch", help="chain list of the scan stitch for the module's own chains")
    parser.add_argument("--block-stitch", help="chain list of the scan stitch for each block's chains")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare flops, which are on no chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    args.clock_port, _, period = args.clock.partition("=")
    args.period_ns = float(period)
    args.hold = [tuple(item.split("=", 1)) for item in args.hold]
    args.block_netlists = [tuple(item.split("=", 1)) for item in args.block]

    directions = netlist.read_lef_pins(args.lef)
    blocks = {}
    for name, path in args.block_netlists:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        modules = netlist.read_verilog(path)
        if name not in modules:
            fail(f"no module {name} in {path}")
        blocks[name] = Level(modules[name], directions, {}, args.scan_in, args.scan_out, args.enable)
    if not os.path.exists(args.netlist):
        fail(f"no netlist {args.netlist}")
    modules = netlist.read_verilog(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    level = Level(modules[args.top], directions, blocks, args.scan_in, args.scan_out, args.enable)

    stitch = read_stitch(args.stitch) if args.stitch else {}
    block_stitch = read_stitch(args.block_stitch) if args.block_stitch else {}
    write(args, level, stitch, block_stitch, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
