#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_floorplan.py    Project floorplan rules on placed DEF files
# ------------------------------------------------------------------------
"""Checks a placed tile, and the top where its DEF is given, against the floorplan rules."""

import argparse
import os
import re
import sys

LAYER_ORDER = {f"M{n}": n for n in range(1, 10)}
BUFFERS = re.compile(r"^(BUF|INV|HB)")


# ------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.size = {}
        self.cls = {}
        self.pins = {}
        self.sites = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                self.size[name] = (float(size.group(1)), float(size.group(2)))
            cls = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            self.cls[name] = cls.group(1).split() if cls else ["CORE"]
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            self.pins[name] = pins

    def is_block(self, master):
        return self.cls.get(master, ["CORE"])[0] == "BLOCK"

    def is_physical(self, master):
        cls = self.cls.get(master, ["CORE"])
        return "WELLTAP" in cls or "SPACER" in cls or master.startswith(("TAPCELL", "FILLER", "DECAP"))


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.dbu = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = [(site, int(count_x), int(count_y)) for site, count_x, count_y in
                     re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)]
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            name = head.group(1).replace("\\", "")
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (head.group(2), location)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", entry).group(1).replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "at": location,
                               "direction": direction.group(1) if direction else "INPUT"}
        self.nets = {}
        self.wire_layers = {}
        for entry in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", entry).group(1).replace("\\", "")
            body = entry.split("+", 1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])
            self.nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body[1])) if len(body) > 1 else set()
            if layers:
                self.wire_layers[name] = layers

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in re.split(r";\s*\n", match.group(1)) if entry.strip().startswith("-")]


# ------------------------------------------------------------------------
# Tile rules
# ------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def core_area(design, library):
    total = 0.0
    for site, count_x, count_y in design.rows:
        if site not in library.sites:
            raise ValueError(f"no LEF size for site {site}")
        width, height = library.sites[site]
        total += width * height * count_x * count_y
    return total


def check_outline(design, aspect, report):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report.check(width > height and abs(ratio - aspect) <= 0.02 * aspect,
                 f"outline {width:.2f} x {height:.2f} um, {ratio:.3f}:1 against {aspect:.1f}:1, long side east-west")


def check_utilization(design, library, target, low, high, report):
    area = 0.0
    for name, (master, location) in design.components.items():
        if master not in library.size:
            raise ValueError(f"no LEF size for {master}")
        if library.is_physical(master) or library.is_block(master):
            continue
        width, height = library.size[master]
        area += width * height
    core = core_area(design, library)
    share = area / core
    report.check(target - low <= share <= target + high,
                 f"utilization {100 * share:.1f}% of {core:.0f} um2, target {100 * target:.0f}%"
                 f" (-{100 * low:.0f}/+{100 * high:.0f} points for repair)")


def check_pins(design, report):
    x0, y0, x1, y1 = design.die
    wrong = []
    unplaced = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        y = pin["at"][1]
        edge = "south" if abs(y - y0) < 1.0 else "north" if abs(y - y1) < 1.0 else "inside or east-west"
        wanted = "south" if name.startswith("frame_") else "north"
        if edge != wanted:
            wrong.append(f"{name} on {edge}")
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    report.check(not wrong, "frame_* pins on the south edge only, the rest on the north edge"
                 + (f": {', '.join(wrong[:6])}" if wrong else ""))


def check_layers(design, top_layer, settings, report):
    limit = LAYER_ORDER[top_layer]
    high_pins = sorted(name for name, pin in design.pins.items()
                       if pin["use"] not in ("POWER", "GROUND")
                       and any(LAYER_ORDER.get(layer, 99) > limit for layer in pin["layers"]))
    report.check(not high_pins, f"signal pins on {top_layer} or below" + (f": {', '.join(high_pins[:6])}" if high_pins else ""))
    high_wires = sorted(name for name, layers in design.wire_layers.items()
                        if any(LAYER_ORDER.get(layer, 99) > limit for layer in layers))
    report.check(not high_wires, f"signal wires on {top_layer} or below ({len(design.wire_layers)} routed nets)"
                 + (f": {', '.join(high_wires[:6])}" if high_wires else ""))
    for key, value in settings.items():
        if key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
            highest = value.split("-")[-1].strip()
            report.check(LAYER_ORDER.get(highest, 99) <= limit, f"flow setting {key} = {value} stays on {top_layer} or below")


def drivers_and_loads(design, library):
    """For each net, the driving (instance, pin) or port, and its loads."""
    drivers, loads = {}, {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                # an input port drives its net, an output port loads it
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design.components[inst][0]
            direction = library.pins.get(master, {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return drivers, loads


def instance_nets(design):
    nets = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                nets.setdefault(inst, {})[pin] = net
    return nets


def clock_root(inst, pins_of, drivers, design, clock_pin="CLK"):
    """The port that clocks an instance, through clock gates, buffers and inverters."""
    net = pins_of.get(inst, {}).get(clock_pin)
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        source, pin = drivers[net]
        if source == "PIN":
            return pin
        master = design.components[source][0]
        if master.startswith("ICG"):
            net = pins_of[source].get("CLK")
        elif BUFFERS.match(master):
            net = pins_of[source].get("A")
        else:
            return None
    return None


def check_chains(design, library, scan_flop, max_length, report, out_gate=None):
    drivers, loads = drivers_and_loads(design, library)
    pins_of = instance_nets(design)
    flops = {name for name, (master, _) in design.components.items() if master.startswith(scan_flop)}
    seen = set()
    lengths = []
    problems = []
    ports = sorted((name for name in design.pins if name.startswith("scan_in")),
                   key=lambda name: int(re.search(r"\d+", name).group()) if re.search(r"\d+", name) else 0)
    for port in ports:
        index = port[len("scan_in"):]
        end = "scan_out" + index
        chain = []
        domains = set()
        net = next((net for net, connections in design.nets.items() if ("PIN", port) in connections), None)
        reached_end = False
        for _ in range(len(flops) + 1):
            if net is None:
                break
            frontier = [net]
            found = None
            visited = set()
            while frontier and found is None:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == end:
                        found = ("END", None)
                        break
                    if inst == "PIN":
                        continue
                    master = design.components[inst][0]
                    if inst in flops and pin == "SI":
                        found = ("FLOP", inst)
                        break
                    # the last flop reaches scan_out through a buffer or the gate that
                    # holds scan_out at 0 outside shift
                    if BUFFERS.match(master) or (out_gate and master.startswith(out_gate)):
                        out = next((p for p, d in library.pins.get(master, {}).items() if d == "OUTPUT"), None)
                        if out and out in pins_of.get(inst, {}):
                            frontier.append(pins_of[inst][out])
            if found is None:
                problems.append(f"{port} stops after {len(chain)} flops")
                break
            if found[0] == "END":
                reached_end = True
                break
            inst = found[1]
            if inst in seen:
                problems.append(f"{inst} on two chains")
                break
            seen.add(inst)
            chain.append(inst)
            domains.add(clock_root(inst, pins_of, drivers, design))
            net = pins_of.get(inst, {}).get("QN")
        if reached_end:
            lengths.append(len(chain))
            if len(chain) > max_length:
                problems.append(f"{port} holds {len(chain)} flops")
            if len(domains) != 1 or None in domains:
                problems.append(f"{port} mixes clock domains {sorted(str(domain) for domain in domains)}")
    missed = len(flops - seen)
    report.check(bool(lengths) and not problems and not missed,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                 f" (at most {max_length}), one clock domain each, {missed} scan flops off the chains"
                 + (f": {'; '.join(problems[:6])}" if problems else ""))


# ------------------------------------------------------------------------
# Top rules
# ------------------------------------------------------------------------

def macro_boxes(design, library):
    boxes = {}
    for name, (master, location) in design.components.items():
        if not library.is_block(master) or location is None:
            continue
        width, height = library.size[master]
        x, y, orient = location
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (master, orient, (x, y, x + width, y + height))
    return boxes


def check_top(design, library, tile, max_channel, keepout, report):
    boxes = macro_boxes(design, library)
    report.check(bool(boxes), f"{len(boxes)} macros placed in the top")

    wrong = []
    for name, (master, orient, _) in sorted(boxes.items()):
        allowed = ("N",) if master == tile else ("N", "FN") if master.startswith("fakeram") else None
        if allowed and orient not in allowed:
            wrong.append(f"{name} ({master}) in {orient}")
    report.check(not wrong, "tiles in R0, SRAMs in R0 or MY" + (f": {', '.join(wrong)}" if wrong else ""))

    wide = []
    items = sorted(boxes.items())
    # Side by side, only tiles form channels: the top's logic stands between
    # the SRAMs. Stacked, any two macros do.
    for index, (name, (master, _, a)) in enumerate(items):
        for other, (other_master, _, b) in items[index + 1:]:
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_x > 0 and overlap_y > 0:
                wide.append(f"{name} overlaps {other}")
                continue
            if overlap_y > 0:
                if master != tile or other_master != tile:
                    continue
                gap = max(b[0] - a[2], a[0] - b[2])
            elif overlap_x > 0:
                gap = max(b[1] - a[3], a[1] - b[3])
            else:
                continue
            between = [third for third, (_, _, c) in boxes.items() if third not in (name, other)
                       and min(c[2], max(a[2], b[2])) > max(c[0], min(a[0], b[0]))
                       and min(c[3], max(a[3], b[3])) > max(c[1], min(a[1], b[1]))]
            if not between and gap > max_channel:
                wide.append(f"{name} to {other} {gap:.1f} um")
    report.check(not wide, f"channels between macros at most {max_channel:g} um" + (f": {', '.join(wide[:6])}" if wide else ""))

    intruders = []
    for name, (master, location) in design.components.items():
        if library.is_block(master) or location is None or master not in library.size:
            continue
        width, height = library.size[master]
        x, y, _ = location
        for macro, (_, _, box) in boxes.items():
            if x < box[2] + keepout and x + width > box[0] - keepout and y < box[3] + keepout and y + height > box[1] - keepout:
                intruders.append(f"{name} at {macro}")
                break
    report.check(not intruders, f"no standard cell within {keepout:g} um of a macro"
                 + (f": {', '.join(intruders[:6])}" if intruders else ""))


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="tile_def", required=True, help="placed DEF of the tile")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", help="the flow's settings, such as flow/tile/config.mk")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--below", type=float, default=0.02, help="points allowed under the target")
    parser.add_argument("--above", type=float, default=0.06, help="points that repair may add")
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--scan-flop", default="SDFH")
    parser.add_argument("--max-chain", type=int, default=400)
    parser.add_argument("--scan-out-gate", help="start of the names of the cells between the last flop of a chain and scan_out")
    parser.add_argument("--top-def", help="placed DEF of the top, checked where it exists")
    parser.add_argument("--tile", default="vihuela_tile")
    parser.add_argument("--max-channel", type=float, default=10.0)
    parser.add_argument("--keepout", type=float, default=1.0)
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read(path)
    settings = read_settings(args.config) if args.config else {}

    report = Report()
    try:
        if not os.path.exists(args.tile_def):
            raise ValueError(f"no tile DEF at {args.tile_def}")
        tile = Design(args.tile_def)
        print(f"tile {args.tile_def}")
        check_outline(tile, args.aspect, report)
        check_utilization(tile, library, args.utilization, args.below, args.above, report)
        check_pins(tile, report)
        check_layers(tile, args.top_layer, settings, report)
        check_chains(tile, library, args.scan_flop, args.max_chain, report, args.scan_out_gate)

        if args.top_def and os.path.exists(args.top_def):
            top = Design(args.top_def)
            print(f"top {args.top_def}")
            check_top(top, library, args.tile, args.max_channel, args.keepout, report)
        elif args.top_def:
            print(f"note  no top DEF at {args.top_def} yet, top rules not run")
    except (ValueError, OSError, KeyError) as error:
        report.check(False, f"check could not run: {error}")

    if report.failures:
        print(f"floorplan check: {len(report.failures)} rule(s) failed")
        sys.exit(1)
    print("floorplan check: all rules pass")


if __name__ == "__main__":
    main()
