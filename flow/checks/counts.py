#!/usr/bin/env python3
# ------------------------------------------------------------------------
# counts.py    Gated flop and SLVT shares of a netlist
# ------------------------------------------------------------------------
"""Counts the flops behind clock gates and the SLVT instances of a netlist against their limits."""

import argparse
import collections
import fnmatch
import os
import sys

import netlist


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def top_module(modules, name):
    if name:
        if name not in modules:
            sys.exit(f"counts: no module {name}")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        sys.exit(f"counts: {len(tops)} top modules, name one with --top")
    return tops[0]


def direction(pins, cell, pin):
    """A pin's direction from LEF, where a bus pin is listed by its bits."""
    if pin in pins:
        return pins[pin]
    for name, kind in pins.items():
        if name.startswith(pin + "["):
            return kind
    return None


# ------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------

def drivers(module, lef):
    """The driver of each net: an instance and its output pin, an input port, or an assign."""
    found = {}
    for port, kind in module.ports.items():
        if kind == "input":
            for bit in module.bits(port):
                found[bit] = ("port", port)
    for target, source in module.assigns:
        for left, right in zip(target, source):
            found[left] = ("assign", right)
    missing = set()
    for instance in module.instances:
        pins = lef.get(instance.cell)
        if pins is None:
            missing.add(instance.cell)
            continue
        for pin, bits in instance.pins.items():
            if direction(pins, instance.cell, pin) == "OUTPUT":
                for bit in bits:
                    found[bit] = ("cell", instance, pin)
    if missing:
        sys.exit(f"counts: no LEF for {', '.join(sorted(missing))}")
    return found


def clock_source(net, found, lef, gates, buffers):
    """Whether a clock net is reached from a gate's output through buffers only, and what drives it."""
    for _ in range(256):
        driver = found.get(net)
        if driver is None:
            return False, f"undriven net {net}"
        if driver[0] == "port":
            return False, f"port {driver[1]}"
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        if matches(instance.cell, gates):
            return True, f"{instance.cell} {instance.name}"
        if not matches(instance.cell, buffers):
            return False, f"{instance.cell} {instance.name}"
        inputs = [bits for name, bits in instance.pins.items()
                  if direction(lef[instance.cell], instance.cell, name) == "INPUT"]
        if len(inputs) != 1 or len(inputs[0]) != 1:
            return False, f"{instance.cell} {instance.name}"
        net = inputs[0][0]
    return False, f"loop at {net}"


# ------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="patterns of the kit's cells")
    parser.add_argument("--flops", nargs="+", required=True)
    parser.add_argument("--gates", nargs="+", required=True)
    parser.add_argument("--buffers", nargs="+", required=True)
    parser.add_argument("--physical", nargs="+", default=[])
    parser.add_argument("--slvt", nargs="+", required=True)
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--min-gated", type=float, required=True, help="percent")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent")
    parser.add_argument("--report")
    args = parser.parse_args()

    for path in [args.netlist, *args.lef]:
        if not os.path.exists(path):
            sys.exit(f"counts: no file {path}")
    module = top_module(netlist.read_verilog(args.netlist), args.top)
    lef = netlist.read_lef_pins(args.lef)
    found = drivers(module, lef)

    # flops behind clock gates
    flops = gated = 0
    ungated = collections.Counter()
    for instance in module.instances:
        if not matches(instance.cell, args.flops):
            continue
        flops += 1
        clock = instance.pins.get(args.clock_pin)
        if not clock or len(clock) != 1:
            ungated[f"no {args.clock_pin} pin"] += 1
            continue
        behind, source = clock_source(clock[0], found, lef, args.gates, args.buffers)
        if behind:
            gated += 1
        else:
            ungated[source] += 1

    # SLVT among the logic cells: macros, taps, fill and decaps are left out
    logic = [instance for instance in module.instances
             if matches(instance.cell, args.cells) and not matches(instance.cell, args.physical)]
    slvt = sum(1 for instance in logic if matches(instance.cell, args.slvt))

    gated_share = 100.0 * gated / flops if flops else 0.0
    slvt_share = 100.0 * slvt / len(logic) if logic else 0.0
    gated_pass = flops > 0 and gated_share >= args.min_gated
    slvt_pass = len(logic) > 0 and slvt_share <= args.max_slvt

    lines = [
        f"netlist {args.netlist} ({module.name})",
        f"{'PASS' if gated_pass else 'FAIL'} gated flops {gated} of {flops} ({gated_share:.1f}%), "
        f"at least {args.min_gated:g}%",
        f"{'PASS' if slvt_pass else 'FAIL'} SLVT instances {slvt} of {len(logic)} ({slvt_share:.1f}%), "
        f"at most {args.max_slvt:g}%",
    ]
    for source, count in ungated.most_common(8):
        lines.append(f"    ungated {count:6d} clocked from {source}")
    if len(ungated) > 8:
        lines.append(f"    ungated {sum(ungated.values()) - sum(c for _, c in ungated.most_common(8)):6d} "
                     f"from {len(ungated) - 8} other sources")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 0 if gated_pass and slvt_pass else 1


if __name__ == "__main__":
    sys.exit(main())
