#!/usr/bin/env python3
# ------------------------------------------------------------------------
# plan.py    ECO 2 pin changes on the spare base
# ------------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 4
MASK = (1 << (64 * WORDS)) - 1


class PlanError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise PlanError(message)


# ------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------

def read_liberty(paths):
    """Output functions and pin directions of every cell, and its sequential kind."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
                if found:
                    cell = cells.setdefault(found.group(1), {"outputs": {}, "inputs": set(), "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"(pg_)?pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if found:
                    pin = None if found.group(1) else found.group(2)
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell["sequential"] = True
                if pin is None:
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", text)
                if found:
                    if found.group(1) == "input":
                        cell["inputs"].add(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if found:
                    cell["outputs"][pin] = found.group(1)
    return cells


def python_function(text):
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for found in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, pins = found.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip()
                    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins) if net.strip()}
            self.insts[name] = (master, pins)
            outputs = cells.get(master, {"outputs": {}})["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def master(self, name):
        return self.insts[name][0]

    def pin(self, name, pin):
        net = self.insts[name][1].get(pin)
        require(net is not None, f"{name} has no net on pin {pin}")
        return net

    def driven_by(self, net, family):
        """The instance that drives the net, which must be of the family given."""
        require(net in self.driver, f"net {net} has no driver")
        name, _ = self.driver[net]
        require(re.match(family, self.master(name)),
                f"net {net} is driven by {name} ({self.master(name)}), expected {family}")
        return name

    def register(self, prefix):
        found = [name for name in self.insts if name.startswith(prefix)]
        require(len(found) == 1, f"{len(found)} registers named {prefix}*")
        return found[0]

    def root(self, net):
        """The net behind any buffers that drive it."""
        while net in self.driver and re.match(r"(BUF|HB)", self.master(self.driver[net][0])):
            net = self.pin(self.driver[net][0], "A")
        return net

    # A net's value over random words, with every register output, port and
    # macro pin as a free input.
    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            cell = self.cells.get(self.master(source[0])) if source else None
            if cell is None or cell["sequential"] or not cell["outputs"].get(source[1]):
                self.values[top] = random.Random(top).getrandbits(64 * WORDS)
                stack.pop()
                continue
            inputs = {pin: other for pin, other in self.insts[source[0]][1].items() if pin in cell["inputs"]}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: self.values[other] for pin, other in inputs.items()}
            scope.update(MASK=MASK, ZERO=0)
            self.values[top] = eval(python_function(cell["outputs"][source[1]]), {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def same(self, first, second, invert=False):
        other = self.value(second)
        return self.value(first) == ((~other & MASK) if invert else other)

    def connect(self, inst, pin, net):
        """Moves a pin to another net, in the model of the netlist."""
        master, pins = self.insts[inst]
        before = pins.get(pin)
        if before is not None:
            if self.driver.get(before) == (inst, pin):
                del self.driver[before]
            else:
                self.loads[before].remove((inst, pin))
        pins[pin] = net
        if pin in self.cells.get(master, {"outputs": {}})["outputs"]:
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))
        self.values = {}

    def copies(self, net):
        """Every net of the same signal behind buffers, from its root on."""
        found = [self.root(net)]
        for other in found:
            for name, _ in self.loads[other]:
                if re.match(r"(BUF|HB)", self.master(name)):
                    output = self.insts[name][1].get("Y")
                    if output and output not in found:
                        found.append(output)
        return found

    def complements(self, net):
        """Nets of the inverted signal: an inverter's input or outputs, and their copies."""
        found = []
        root = self.root(net)
        source = self.driver.get(root)
        if source and re.match(r"(INV|CKINV)", self.master(source[0])):
            found += self.copies(self.pin(source[0], "A"))
        for other in self.copies(net):
            for name, _ in self.loads[other]:
                if re.match(r"(INV|CKINV)", self.master(name)) and self.insts[name][1].get("Y"):
                    found += [copy for copy in self.copies(self.insts[name][1]["Y"]) if copy not in found]
        return found


# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

def read_layout(path):
    """Master and origin in um of every component, and each net's highest metal."""
    places = {}
    levels = defaultdict(int)
    units = 1000
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith(("END COMPONENTS", "END NETS")):
                section = None
                continue
            if section == "COMPONENTS" and line.startswith("    - "):
                words = line.split()
                found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    places[words[1].replace("\\", "")] = (words[2], int(found.group(1)) / units,
                                                           int(found.group(2)) / units)
            elif section == "NETS":
                if line.startswith("    - "):
                    net = line.split()[1].replace("\\", "")
                    levels[net] = 0
                for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", line):
                    levels[net] = max(levels[net], int(layer))
                for bottom, top in re.findall(r"\bVIA(\d)(\d)", line):
                    levels[net] = max(levels[net], int(top))
    return places, levels


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ------------------------------------------------------------------------
# Trace of the release logic
# ------------------------------------------------------------------------

def trace(netlist, groups):
    """Walks from the status registers and checks every term that the change uses."""
    busy = netlist.register("u_sequencer.bist_busy$")
    start = netlist.register("u_sequencer.bist_start$")
    fail = netlist.register("u_sequencer.bist_fail$")
    started = netlist.register("group[4].u_bist.started$")

    maps = []
    for group in range(groups):
        register = netlist.register(f"u_sequencer.bist_fail_map[{group}]$")
        failed = netlist.register(f"group[{group}].u_checker.failed$")
        map_n = netlist.pin(register, "QN")
        next_gate = netlist.driven_by(netlist.pin(register, "D"), r"OAI21x")
        require(netlist.root(netlist.pin(next_gate, "A1")) == map_n, f"{next_gate}/A1 is not map[{group}] inverted")
        hold_gate = netlist.driven_by(netlist.pin(next_gate, "B"), r"AO21x")
        require(netlist.root(netlist.pin(hold_gate, "A1")) == netlist.pin(failed, "QN"),
                f"{hold_gate}/A1 is not checker {group}'s fail inverted")
        require(netlist.root(netlist.pin(hold_gate, "A2")) == map_n, f"{hold_gate}/A2 is not map[{group}] inverted")
        maps.append({"register": register, "failed": failed, "next": next_gate, "hold": hold_gate})

    # terms shared by the map bits: the clear with the end, and the end with the reset
    keep = {netlist.pin(entry["next"], "A2") for entry in maps}
    take = {netlist.pin(entry["hold"], "B") for entry in maps}
    require(len(keep) == 1 and len(take) == 1, "the map bits do not share their clear and end terms")
    keep_gate = netlist.driven_by(keep.pop(), r"NAND2x")
    take_gate = netlist.driven_by(take.pop(), r"OR2x")
    end_n = netlist.pin(take_gate, "A")
    rst = netlist.pin(take_gate, "B")
    end_gate = netlist.driven_by(end_n, r"OR4x")
    require([netlist.root(netlist.pin(end_gate, pin)) for pin in "ABCD"].count(netlist.pin(busy, "QN")) == 1,
            f"{end_gate} does not take bist_busy inverted once")
    keep_pins = [netlist.pin(keep_gate, pin) for pin in "AB"]
    require(end_n in keep_pins, f"{keep_gate} does not take the end of the BIST")
    clear_n = next(net for net in keep_pins if net != end_n)

    # the reset, and the clear term that holds it: clear_n is ~(clear | rst)
    require(netlist.driven_by(rst, r"INVx"), f"{rst} is not an inverter's output")
    require(not netlist.value(clear_n) & netlist.value(rst), f"{clear_n} is not low in reset")

    # the fail register: its next state from the clear term, the AND of the
    # inverted fails and the end
    fail_next = netlist.driven_by(netlist.pin(fail, "D"), r"INVx")
    fail_gate = netlist.driven_by(netlist.pin(fail_next, "A"), r"OA33x")
    require(netlist.root(netlist.pin(fail_gate, "A1")) == netlist.pin(fail, "QN"), f"{fail_gate}/A1 is not bist_fail inverted")
    for pin in ("A2", "A3"):
        require(netlist.same(netlist.pin(fail_gate, pin), clear_n, invert=True), f"{fail_gate}/{pin} is not the clear term")
    require(netlist.same(netlist.pin(fail_gate, "B1"), rst), f"{fail_gate}/B1 is not the reset")
    require(netlist.pin(fail_gate, "B3") == end_n, f"{fail_gate}/B3 is not the end of the BIST")
    none_failed = netlist.pin(fail_gate, "B2")
    expect = MASK
    for entry in maps:
        expect &= netlist.value(netlist.pin(entry["failed"], "QN"))
    require(netlist.value(none_failed) == expect, f"{none_failed} is not the AND of the eight inverted fails")

    return {"maps": maps, "busy": busy, "start": start, "started": started, "fail": fail,
            "rst": rst, "clear_n": clear_n, "none_failed": none_failed, "keep_gate": keep_gate}


# ------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------

def spares(netlist, places):
    """Unused spares: every input on the tie net of a spare cluster, outputs free."""
    ties = set()
    for name, (master, pins) in netlist.insts.items():
        if name.startswith("spare_") and re.match(r"TIE(HI|LO)x", master):
            ties.update(pins.values())
    free = {}
    for name, (master, pins) in netlist.insts.items():
        if not name.startswith("spare_") or re.match(r"TIE(HI|LO)x", master):
            continue
        cell = netlist.cells.get(master)
        require(cell is not None, f"spare {name} has no Liberty cell {master}")
        inputs = [pins.get(pin) for pin in cell["inputs"]]
        outputs = [pins.get(pin) for pin in cell["outputs"]]
        if all(net in ties for net in inputs) and all(net is None or not netlist.loads[net] for net in outputs):
            require(name in places, f"spare {name} is not in the DEF")
            free[name] = places[name][1:]
    return free


def nearest(free, netlist, family, point, taken):
    choices = [(distance(place, point), name) for name, place in free.items()
               if name not in taken and re.match(family, netlist.master(name))]
    require(choices, f"no unused spare of {family}")
    choice = min(choices)[1]
    taken.add(choice)
    return choice


# ------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Pin changes of ECO 2 on the spare base")
    parser.add_argument("--netlist", required=True, help="the spare base's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the spare base's routed DEF")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--highest", type=int, default=4, help="highest metal of any net that gains or loses a pin")
    parser.add_argument("--prefix", default="eco2_", help="prefix of new nets")
    parser.add_argument("--reach", type=float, default=15.0, help="um within which a net's new pins share one tap")
    parser.add_argument("--hold-pads", nargs="*", default=[],
                        help="registers whose data pin takes a spare buffer for hold, by their RTL names")
    parser.add_argument("--pad-cell", default=r"BUFx2_", help="spare cell family of the hold pads")
    parser.add_argument("--tcl", required=True, help="pin changes for the layout session")
    parser.add_argument("--changes", required=True, help="list of spares used and pins changed")
    parser.add_argument("--nets", required=True, help="nets by how they change")
    args = parser.parse_args(argv)

    cells = read_liberty(args.libs)
    netlist = Netlist(args.netlist, cells)
    places, levels = read_layout(args.def_file)

    def place(name):
        return places[name][1:]

    def near(net, point):
        return min(distance(place(name), point) for name, _ in netlist.loads[net] + [netlist.driver[net]])

    # Of the nets that carry a signal, the nearest with wires up to the
    # highest metal given, so that no layer above it need change.
    def pick(candidates, point, what):
        fit = [net for net in candidates if net in levels and levels[net] <= args.highest and net in netlist.driver]
        require(fit, f"no net of {what} has wires up to M{args.highest} alone "
                     f"({', '.join(f'{net} M{levels.get(net, 0)}' for net in candidates[:6])})")
        return min(fit, key=lambda net: near(net, point))

    try:
        found = trace(netlist, args.groups)
        free = spares(netlist, places)
        control = centroid([place(entry["register"]) for entry in found["maps"]] + [place(found["fail"])])
        start_n = pick(netlist.copies(netlist.pin(found["start"], "QN")), control, "bist_start inverted")
        started_n = pick(netlist.copies(netlist.pin(found["started"], "QN")), control, "group 4's started inverted")
        busy_n = pick(netlist.copies(netlist.pin(found["busy"], "QN")), control, "bist_busy inverted")
        fail_n = pick(netlist.copies(netlist.pin(found["fail"], "QN")), control, "bist_fail inverted")
        rst_n = pick(netlist.complements(found["rst"]), control, "the reset inverted")
        clear = pick(netlist.complements(found["clear_n"]), control, "the clear-or-reset term")
        none_failed = pick(netlist.copies(found["none_failed"]), control, "the AND of the inverted fails")
        require(netlist.same(rst_n, found["rst"], invert=True), f"{rst_n} is not the reset inverted")
        require(netlist.same(clear, found["clear_n"], invert=True), f"{clear} is not the clear-or-reset term")

        taken = set()
        gates = {role: nearest(free, netlist, family, control, taken) for role, family in (
            ("starting", r"NAND2x1_"), ("collect", r"NOR2x1_"), ("collect_n", r"NAND2x1_"),
            ("fail", r"INVx"), ("fail_any", r"INVx"), ("fail_kept_n", r"AOI21x1_"), ("fail_next", r"AOI21x1_"))}

        # Each hold pad is the unused spare buffer nearest its register,
        # between the register's data pin and its old net.
        pads = []
        for number, register in enumerate(args.hold_pads, 1):
            inst = netlist.register(register + "$")
            data = netlist.pin(inst, "D")
            require(levels.get(data, 0) <= args.highest,
                    f"{register}'s data net {data} reaches M{levels.get(data)}, above M{args.highest}")
            pads.append((f"pad_{number}", inst, data, nearest(free, netlist, args.pad_cell, place(inst), taken)))
            gates[f"pad_{number}"] = pads[-1][3]
    except PlanError as error:
        sys.exit(f"plan: {error}")

    def new(name):
        return args.prefix + name

    # pin, net before, net after; a spare's inputs leave their tie net
    plan = [
        (gates["starting"], "A", start_n), (gates["starting"], "B", started_n), (gates["starting"], "Y", new("starting")),
        (gates["collect"], "A", busy_n), (gates["collect"], "B", new("starting")), (gates["collect"], "Y", new("collect")),
        (gates["collect_n"], "A", new("collect")), (gates["collect_n"], "B", rst_n), (gates["collect_n"], "Y", new("collect_n")),
        (gates["fail"], "A", fail_n), (gates["fail"], "Y", new("fail")),
        (gates["fail_any"], "A", none_failed), (gates["fail_any"], "Y", new("fail_any")),
        (gates["fail_kept_n"], "A1", new("fail_any")), (gates["fail_kept_n"], "A2", new("collect")),
        (gates["fail_kept_n"], "B", new("fail")), (gates["fail_kept_n"], "Y", new("fail_kept_n")),
        (gates["fail_next"], "A1", clear), (gates["fail_next"], "A2", new("collect_n")),
        (gates["fail_next"], "B", new("fail_kept_n")), (gates["fail_next"], "Y", new("fail_next")),
    ]
    for entry in found["maps"]:
        plan += [(entry["next"], "A2", clear), (entry["hold"], "B", new("collect_n"))]
    plan.append((found["fail"], "D", new("fail_next")))
    for role, inst, data, pad in pads:
        plan += [(pad, "A", data), (pad, "Y", new(role)), (inst, "D", new(role))]

    old = set(netlist.driver) | set(netlist.loads)
    changes = []
    for inst, pin, after in plan:
        changes.append((inst, pin, netlist.insts[inst][1].get(pin, "-"), after))
        netlist.connect(inst, pin, after)

    # The changed next states against the patched RTL, on the same random
    # words, before any layout is touched.
    value = netlist.value
    rst, clear_n = value(found["rst"]), value(found["clear_n"])
    busy, start, started = (~value(netlist.pin(found[name], "QN")) & MASK for name in ("busy", "start", "started"))
    collect = busy & ~start & ~started & MASK
    any_failed = 0
    for entry in found["maps"]:
        map_bit = ~value(netlist.pin(entry["register"], "QN")) & MASK
        failed = ~value(netlist.pin(entry["failed"], "QN")) & MASK
        any_failed |= failed
        expect = ~rst & ((collect & (map_bit | failed)) | (~collect & map_bit & clear_n)) & MASK
        if value(netlist.pin(entry["register"], "D")) != expect:
            sys.exit(f"plan: the new next state of {entry['register']} is not the patched RTL's")
    fail_bit = ~value(netlist.pin(found["fail"], "QN")) & MASK
    expect = ~rst & ((collect & (fail_bit | any_failed)) | (~collect & fail_bit & clear_n)) & MASK
    if value(netlist.pin(found["fail"], "D")) != expect:
        sys.exit(f"plan: the new next state of {found['fail']} is not the patched RTL's")
    for role, inst, data, pad in pads:
        if value(netlist.pin(inst, "D")) != value(data):
            sys.exit(f"plan: the hold pad {pad} changes the next state of {inst}")

    # nets by how they change
    # A hold pad's data net moves both its ends, so it is drawn again from
    # its pins rather than trimmed and tapped.
    redrawn = sorted({data for _, _, data, _ in pads})
    losing = sorted({before for _, _, before, after in changes if before != "-" and before != after} - set(redrawn))
    gaining = defaultdict(list)
    for inst, pin, before, after in changes:
        if after in old and after != before and after not in redrawn:
            gaining[after].append((inst, pin))
    created = sorted({after for _, _, _, after in changes if after not in old})
    for net in losing + sorted(gaining) + redrawn:
        require(levels.get(net, 0) <= args.highest or net.startswith("spare_"),
                f"{net} reaches M{levels.get(net)}, above M{args.highest}")

    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/eco2/plan.py\n")
        handle.write("set eco2_changes {\n")
        for inst, pin, before, after in changes:
            handle.write(f"    {{{{{inst}}} {netlist.master(inst)} {pin} {before} {after}}}\n")
        handle.write("}\n")
        handle.write("set eco2_redrawn {" + " ".join(redrawn) + "}\n")

    # A net's new pins that lie far apart are tapped in rounds of their own,
    # each from the net's own wire nearest to it.
    with open(args.nets, "w") as handle:
        handle.write("# generated by flow/eco2/plan.py: kind and net; a gaining net's round and pins\n")
        for net in losing:
            handle.write(f"losing {net}\n")
        for net in sorted(gaining):
            groups = []
            for inst, pin in gaining[net]:
                home = next((group for group in groups if distance(place(group[0][0]), place(inst)) <= args.reach), None)
                if home is None:
                    groups.append([(inst, pin)])
                else:
                    home.append((inst, pin))
            for number, group in enumerate(groups, 1):
                handle.write(f"gaining {number} {net} " + " ".join(f"{inst}/{pin}" for inst, pin in group) + "\n")
        for net in created:
            handle.write(f"new {net}\n")
        for net in redrawn:
            handle.write(f"redrawn {net}\n")

    roles = {"starting": "bist_start or group 4's started", "collect": "bist_collect",
             "collect_n": "bist_collect inverted, or the reset", "fail": "BIST_FAIL upright",
             "fail_any": "any checker's fail", "fail_kept_n": "BIST_FAIL kept or taken, inverted",
             "fail_next": "next BIST_FAIL"}
    roles.update({role: f"hold pad of {inst}" for role, inst, _, _ in pads})
    spare_inputs = sum(1 for inst, pin, before, _ in changes if inst.startswith("spare_") and before != "-")
    with open(args.changes, "w") as handle:
        handle.write("# generated by flow/eco2/plan.py from the spare base's netlist and DEF\n")
        handle.write(f"# spares used: instance, cell, x and y in um, distance in um from the status registers at "
                     f"{control[0]:.1f} {control[1]:.1f}, function\n")
        for role, name in gates.items():
            x, y = place(name)
            handle.write(f"spare {name:24s} {netlist.master(name):22s} {x:9.3f} {y:8.3f} "
                         f"{distance((x, y), control):6.1f}  {roles[role]}\n")
        handle.write("# pins changed: instance, cell, pin, net before, net after, the net's highest metal before\n")
        for inst, pin, before, after in changes:
            handle.write(f"pin {inst:38s} {netlist.master(inst):22s} {pin:3s} {before:22s} {after:24s} "
                         f"M{max(levels.get(before, 0), levels.get(after, 0))}\n")
        handle.write(f"# {len(gates)} spares, {len(changes)} pins of which {spare_inputs} spare inputs leave their "
                     f"ties and {sum(1 for inst, *_ in changes if not inst.startswith('spare_'))} are release cells', "
                     f"{len(losing)} nets lose pins, {len(gaining)} gain pins, {len(created)} new\n")

    print(f"plan: {len(gates)} spares ({', '.join(gates.values())}), {len(changes)} pins, "
          f"{len(losing)} nets lose pins, {len(gaining)} gain pins, {len(created)} new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
