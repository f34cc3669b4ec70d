#!/usr/bin/env python3
"""Hold a placed layout to the floorplan, pin, layer, scan and spare rules of the flow's settings."""

import argparse
import collections
import math
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOLERANCE = 0.01
PIN_EDGE_BOTTOM = {"N", "FN"}
PIN_EDGE_TOP = {"S", "FS"}


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        value = re.sub(r"\$::env\((\w+)\)", lambda found: os.environ.get(found.group(1), ""), value)
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


Master = collections.namedtuple("Master", "width height pins is_block")
SITES = {}


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        name = None
        pin = None
        pins = {}
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif words[0] == "SIZE" and name is None:
                SITES[site] = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name is None:
                layers.append(layer)
            elif words[0] == "MACRO" and len(words) == 2:
                name, pins, size, block = words[1], {}, (0.0, 0.0), False
            elif name and words[0] == "CLASS" and pin is None:
                block = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                pins[pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                pins[pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                masters[name] = Master(size[0], size[1], pins, block)
                name = None
    return masters, layers


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.special_layers = set()
        self.parse(pathlib.Path(path).read_text())

    def um(self, value):
        return float(value) / self.units

    def parse(self, text):
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            while words[:1] == ["END"] and len(words) > 1:
                section = None
                words = words[2:]
            if not words:
                continue
            if words[0] in {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} and len(words) == 2:
                section = words[0]
                continue
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_layers.update(words[i + 1] for i, word in enumerate(words)
                                           if word in {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"})

    def header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            site_width, site_height = SITES[words[2]]
            x, y = self.um(words[3]), self.um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            self.rows.append((x, y, x + count_x * site_width, y + count_y * site_height))

    def component(self, words):
        if words[0] != "-":
            return
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in {"PLACED", "FIXED", "FIRM", "COVER"}:
                place = (word, self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5])
        self.components[name] = (master, place)

    def pin(self, words):
        if words[0] != "-":
            return
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        layers, rects = [], []
        place = None
        for i, word in enumerate(words):
            if word == "LAYER":
                layers.append(words[i + 1])
                rects.append([self.um(words[i + j]) for j in (3, 4, 7, 8)])
            elif word in {"PLACED", "FIXED", "FIRM", "COVER"}:
                place = (self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5])
        box = None
        if place and rects:
            x, y, orientation = place
            if orientation in {"E", "W", "FE", "FW"}:
                rects = [[-r[3], r[0], -r[1], r[2]] for r in rects]
            box = (x + min(r[0] for r in rects), y + min(r[1] for r in rects),
                   x + max(r[2] for r in rects), y + max(r[3] for r in rects))
        self.pins[name] = (use, direction, layers, box)

    def net(self, words):
        if words[0] != "-":
            return
        terminals = []
        i = 2
        while i < len(words) and words[i] == "(":
            terminals.append((words[i + 1], words[i + 2]))
            i += 4
        self.nets[words[1]] = terminals
        self.net_layers.update(words[j + 1] for j, word in enumerate(words) if word in {"ROUTED", "NEW", "FIXED", "COVER"})

    def box(self, name, masters):
        master, (status, x, y, orientation) = self.components[name]
        width, height = masters[master].width, masters[master].height
        if orientation in {"E", "W", "FE", "FW"}:
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.passes = 0
        self.open = 0
        self.pending = pending

    # a miss under a key that signoff/pending lists is reported as open and does not fail the run
    def check(self, name, ok, detail="", key=None):
        if ok:
            self.passes += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        elif key is not None and key in self.pending:
            self.open += 1
            print(f"OPEN {name}" + (f": {detail}" if detail else "") + f" [pending: {key}]")
        else:
            self.failures += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def near(a, b):
    return abs(a - b) <= TOLERANCE


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def path_index(name, pattern):
    match = re.match(rf"^.*?{pattern}", name)
    if not match:
        return -1
    numbers = re.findall(r"\d+", match.group(0))
    return int(numbers[-1]) if numbers else -1


def lef_files(settings):
    platform = pathlib.Path(settings["platform_dir"])
    files = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    for key in ("bank_master", "buffer_master", "traceback_master"):
        for folder in (platform, pathlib.Path(settings["sram_dir"])):
            path = folder / "lef" / f"{settings[key]}.lef"
            if path.exists():
                files.append(path)
                break
        else:
            raise SystemExit(f"no LEF for {settings[key]}")
    return files


# The outline of each level, frozen from its synthesis: die and core in um, by engine count. A
# netlist that gives another outline at the starting utilization is a change after the freeze.
# Four engines: the base, frozen with the RTL of commit e4285d1. Eight engines: the speed grade,
# frozen from its first synthesis (run synth-3).
FROZEN = {
    4: ("the RTL of e4285d1", (4475.52, 1118.88), (4455.36, 1096.20)),
    8: ("the speed grade's synthesis synth-3", (4929.12, 1232.28), (4908.96, 1209.60)),
}


def check_outline(report, settings, floorplan, masters):
    engines = len({path_index(name, r"u_engine[^./]*") for name in floorplan.components} - {-1})
    if engines not in FROZEN:
        report.check("outline frozen", False, f"{engines} engines, and no outline is frozen for that count")
        return
    frozen_from, frozen_die, frozen_core = FROZEN[engines]
    area = 0.0
    for master, _ in floorplan.components.values():
        area += masters[master].width * masters[master].height
    x0, y0, x1, y1 = floorplan.core()
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = settings["target_utilization"]
    report.check("utilization", abs(utilization - target) <= 0.01,
                 f"{100 * utilization:.2f}% of the core at the floorplan, target {100 * target:.0f}%")

    dx0, dy0, dx1, dy1 = floorplan.die
    aspect = (dx1 - dx0) / (dy1 - dy0)
    report.check("aspect", abs(aspect / settings["die_aspect"] - 1) <= 0.01,
                 f"die {dx1 - dx0:.2f} x {dy1 - dy0:.2f} um, {aspect:.3f}:1")

    die = (dx1 - dx0, dy1 - dy0)
    core = (x1 - x0, y1 - y0)
    frozen = all(abs(a - b) < 0.005 for a, b in zip(die + core, frozen_die + frozen_core))
    report.check("outline frozen", frozen,
                 f"die {die[0]:.2f} x {die[1]:.2f} um, core {core[0]:.2f} x {core[1]:.2f} um, {engines} engines"
                 + ("" if frozen else f", frozen from {frozen_from} at die {frozen_die[0]:.2f} x {frozen_die[1]:.2f} um,"
                    f" core {frozen_core[0]:.2f} x {frozen_core[1]:.2f} um"))


def check_macros(report, settings, design, masters):
    cx0, cy0, cx1, cy1 = design.core()
    middle = (cx0 + cx1) / 2
    column = (middle - settings["column_width"] / 2 - 0.5, middle + settings["column_width"] / 2 + 0.5)
    keep_outs = []
    by_master = collections.defaultdict(list)
    loose = []
    for name, (master, place) in design.components.items():
        if masters[master].is_block:
            by_master[master].append(name)
            if place is None or place[0] != "FIXED":
                loose.append(name)
    report.check("macros fixed", not loose, f"{len(loose)} not fixed, such as {loose[0]}" if loose else "")
    if loose:
        return keep_outs

    banks = by_master[settings["bank_master"]]
    report.check("bank count", len(banks) == 16, f"{len(banks)} of {settings['bank_master']}")
    stacks = collections.defaultdict(dict)
    for name in banks:
        survivor = path_index(name, r"u_bank_[ab]")
        side = "a" if re.search(r"u_bank_a", name) else "b"
        stacks[survivor][side] = name
    channel = settings["stack_channel"]
    order = collections.defaultdict(list)
    for survivor in range(8):
        pair = stacks.get(survivor, {})
        if set(pair) != {"a", "b"}:
            report.check(f"stack {survivor}", False, "not two banks")
            continue
        outer, inner = design.box(pair["a"], masters), design.box(pair["b"], masters)
        outer_orientation = design.components[pair["a"]][1][3]
        inner_orientation = design.components[pair["b"]][1][3]
        north = survivor % 2 == 0
        if north:
            flush = near(outer[3], cy1)
            facing = outer_orientation == "N" and inner_orientation == "FS" and near(outer[1] - inner[3], channel)
        else:
            flush = near(outer[1], cy0)
            facing = outer_orientation == "FS" and inner_orientation == "N" and near(inner[1] - outer[3], channel)
        west = survivor < 4
        half = (cx0 - TOLERANCE, column[0] + 1.0) if west else (column[1] - 1.0, cx1 + TOLERANCE)
        inside = all(half[0] <= box[0] and box[2] <= half[1] for box in (outer, inner))
        aligned = near(outer[0], inner[0]) and near(outer[2], inner[2])
        edge = "north" if north else "south"
        report.check(f"stack {survivor}", flush and facing and inside and aligned,
                     f"{edge} edge, {'west' if west else 'east'} half, at x {outer[0]:.2f}, "
                     f"{outer_orientation}/{inner_orientation}, channel {abs(outer[1] - inner[3]) if north else abs(inner[1] - outer[3]):.2f} um")
        order["west" if west else "east"].append((survivor, outer[0]))
        x_left, x_right = outer[0], outer[2]
        y_low, y_high = (inner[1], outer[3]) if north else (outer[1], inner[3])
        end = settings["halo_stack_end"]
        back = settings["halo_back"]
        if north:
            keep_outs.append((f"stack {survivor} back", (x_left, y_low - back, x_right, y_low)))
        else:
            keep_outs.append((f"stack {survivor} back", (x_left, y_high, x_right, y_high + back)))
        keep_outs.append((f"stack {survivor} west end", (x_left - end, y_low, x_left, y_high)))
        keep_outs.append((f"stack {survivor} east end", (x_right, y_low, x_right + end, y_high)))
    for half, stacks_in_half in order.items():
        positions = [x for _, x in sorted(stacks_in_half)]
        report.check(f"stacks in order in the {half} half", positions == sorted(positions),
                     "survivors in order along the strip")

    # at four engines the two stacks of an engine stand in one column
    engines = {path_index(name, r"u_engine[^./]*") for name in design.components} - {-1}
    report.check("engine count", len(engines) in (4, 8), f"{len(engines)} engines")
    if len(engines) == 8:
        # the four stacks of a half alternate between the edges at one pitch, to within a site
        for half, stacks_in_half in order.items():
            positions = [x for _, x in sorted(stacks_in_half)]
            steps = [b - a for a, b in zip(positions, positions[1:])]
            even = len(steps) == 3 and max(steps) - min(steps) <= settings["track_pitch_x"] + TOLERANCE
            report.check(f"stack pitch in the {half} half", even,
                         "steps " + ", ".join(f"{step:.2f}" for step in steps) + " um")
        # engine s serves survivor s and sits beside its stack: the median x of its placed cells
        # lies within half a stack pitch of the stack's centre
        stack_centre = {survivor: x + masters[settings["bank_master"]].width / 2
                        for survivor, x in order["west"] + order["east"]}
        centres = sorted(stack_centre.values())
        pitch = min(b - a for a, b in zip(centres, centres[1:]))
        cell_x = collections.defaultdict(list)
        for name, (master, place) in design.components.items():
            engine = path_index(name, r"u_engine[^./]*")
            if engine >= 0 and place is not None and not masters[master].is_block:
                cell_x[engine].append(place[1] + masters[master].width / 2)
        for engine in range(8):
            xs = sorted(cell_x.get(engine, []))
            if not xs or engine not in stack_centre:
                report.check(f"engine {engine} beside its stack", False, "no placed cells or no stack")
                continue
            median = xs[len(xs) // 2]
            report.check(f"engine {engine} beside its stack", abs(median - stack_centre[engine]) <= pitch / 2,
                         f"median x {median:.1f} um, stack centre {stack_centre[engine]:.1f} um, half pitch {pitch / 2:.1f} um")
    if len(engines) == 4:
        columns = dict(sorted(order["west"] + order["east"]))
        for engine in range(4):
            north, south = columns.get(2 * engine), columns.get(2 * engine + 1)
            same = north is not None and south is not None and near(north, south)
            report.check(f"engine {engine} column", same,
                         f"survivor {2 * engine} at x {north}, survivor {2 * engine + 1} at x {south}")

    pin_side = settings["halo_pin_side"]
    back = settings["halo_back"]
    for key, edge in (("buffer_master", "north"), ("traceback_master", "south")):
        names = by_master[settings[key]]
        if len(names) != 1:
            report.check(f"{key} count", False, f"{len(names)} of {settings[key]}")
            continue
        box = design.box(names[0], masters)
        orientation = design.components[names[0]][1][3]
        centred = abs((box[0] + box[2]) / 2 - middle) <= 1.0 and column[0] <= box[0] and box[2] <= column[1]
        if edge == "north":
            placed = cy1 - box[3] >= settings["buffer_setback"] - TOLERANCE and orientation in PIN_EDGE_BOTTOM
            detail = f"set back {cy1 - box[3]:.2f} um, {orientation}, free {box[0] - column[0] - 0.5:.1f} um each side"
            keep_outs.append((f"{names[0]} pins", (box[0] - back, box[1] - pin_side, box[2] + back, box[1])))
        else:
            placed = near(box[1], cy0) and orientation in PIN_EDGE_TOP
            detail = f"flush on the south edge, {orientation}"
            keep_outs.append((f"{names[0]} pins", (box[0] - back, box[3], box[2] + back, box[3] + pin_side)))
        side = box[0] - (middle - settings["column_width"] / 2) - 0.5 if edge == "north" else back
        keep_outs.append((f"{names[0]} west side", (box[0] - side, box[1], box[0], box[3])))
        keep_outs.append((f"{names[0]} east side", (box[2], box[1], box[2] + side, box[3])))
        report.check(f"{names[0]} in the centre column", centred and placed, detail)
    return keep_outs


def check_keep_outs(report, design, masters, keep_outs):
    cells = [(name, design.box(name, masters)) for name, (master, place) in design.components.items()
             if not masters[master].is_block and place is not None]
    unplaced = [name for name, (master, place) in design.components.items() if place is None]
    report.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")
    for label, zone in keep_outs:
        inside = [name for name, box in cells if overlaps(box, zone)]
        report.check(f"keep-out {label}", not inside,
                     f"{len(inside)} cells, such as {inside[0]}" if inside else "")


def check_pins(report, settings, design):
    dx0, dy0, dx1, dy1 = design.die
    middle = (dx0 + dx1) / 2
    column = (middle - settings["column_width"] / 2 - 0.5, middle + settings["column_width"] / 2 + 0.5)
    allowed = set(settings["pin_layers_horizontal"]) | set(settings["pin_layers_vertical"])
    wrong = collections.defaultdict(list)
    for name, (use, direction, layers, box) in design.pins.items():
        bare = name.replace("\\", "")
        if use in {"POWER", "GROUND"}:
            if set(layers) != {settings["strap_layer"]}:
                wrong["supply"].append(name)
            continue
        if box is None:
            wrong["unplaced"].append(name)
            continue
        in_column = column[0] <= box[0] and box[2] <= column[1]
        if any(fnmatch(bare, pattern) for pattern in settings["north_ports"]):
            edge, ok = "north", near(box[3], dy1) and in_column
        elif any(fnmatch(bare, pattern) for pattern in settings["south_ports"]):
            edge, ok = "south", near(box[1], dy0) and in_column
        elif any(fnmatch(bare, pattern) for pattern in settings["west_ports"]):
            edge, ok = "west", near(box[0], dx0)
        else:
            edge, ok = "none", False
        if not ok or not set(layers) <= allowed:
            wrong[edge].append(name)
    for edge in ("north", "south", "west", "none", "unplaced", "supply"):
        report.check(f"pins {edge}", not wrong[edge],
                     f"{len(wrong[edge])} off their edge, column or layers, such as {wrong[edge][0]}" if wrong[edge] else "")


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def check_layers(report, settings, design, layers):
    top = layers.index("TopMetal1")
    signal_top = layers.index(settings["max_routing_layer"])
    signal_bottom = layers.index(settings["min_routing_layer"])
    report.check("signal layers", signal_bottom <= signal_top <= top,
                 f"{settings['min_routing_layer']} to {settings['max_routing_layer']}")
    above = {layer for layer in design.net_layers | design.special_layers if layer in layers and layers.index(layer) > top}
    report.check("nothing above TopMetal1", not above, ", ".join(sorted(above)))
    signal_above = {layer for layer in design.net_layers if layer in layers and layers.index(layer) > signal_top}
    report.check(f"signal wires up to {settings['max_routing_layer']}", not signal_above, ", ".join(sorted(signal_above)))


def check_scan(report, design, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    net_of = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design.pins.get(pin, ("", "INPUT"))[1] == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
                continue
            master = masters[design.components[inst][0]]
            if master.pins.get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return design.components[inst][0]

    def is_scan_flop(inst):
        return "SCD" in masters[master_of(inst)].pins

    def passes_through(inst):
        return re.match(r"sg13g2_(buf|inv|dly|dllrq|dllr)", master_of(inst)) is not None

    def output_net(inst, names=("Q", "Q_N", "X", "Y")):
        return [net_of[(inst, pin)] for pin in names if (inst, pin) in net_of]

    def next_stops(net):
        stops, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif pin == "SCD" and is_scan_flop(inst):
                    stops.append((inst, pin))
                elif passes_through(inst) and pin in {"A", "D"}:
                    stack.extend(output_net(inst))
        return stops

    def clock_source(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = masters[master_of(source)]
            inputs = [name for name in ("CLK", "A") if name in master.pins]
            if not inputs:
                return None
            net = net_of.get((source, inputs[0]))
        return None

    inputs = sorted((name for name in design.pins if name.startswith("scan_in")), key=lambda name: int(re.findall(r"\d+", name)[-1]))
    flops = {inst for inst, (master, _) in design.components.items() if "CLK" in masters[master].pins
             and re.match(r"sg13g2_(s?df|sdf)", master)}
    chained = set()
    for port in inputs:
        net = next((net for net, terminals in design.nets.items() if ("PIN", port) in terminals), None)
        chain, domains, end = [], set(), None
        stops = next_stops(net) if net else []
        while len(stops) == 1 and stops[0][0] != "PIN":
            inst = stops[0][0]
            if inst in chained or inst in chain:
                break
            chain.append(inst)
            domains.add(clock_source(inst))
            stops = []
            for out in output_net(inst, ("Q", "Q_N")):
                stops.extend(next_stops(out))
        if len(stops) == 1 and stops[0][0] == "PIN":
            end = stops[0][1]
        elif stops:
            end = "a fork to " + ", ".join(f"{inst}/{pin}" for inst, pin in stops[:3])
        chained.update(chain)
        expected = port.replace("scan_in", "scan_out")
        report.check(f"chain {port}", chain and end == expected and len(domains) == 1 and None not in domains,
                     f"{len(chain)} flops to {end}, clocks {', '.join(sorted(str(d) for d in domains))}")
    report.check("scan chains", bool(inputs), f"{len(inputs)} scan inputs")
    plain = sorted(flops - {inst for inst in flops if is_scan_flop(inst)})
    report.check("every flop a scan flop", not plain, f"{len(plain)} plain, such as {plain[0]}" if plain else "")
    missing = sorted(inst for inst in flops if is_scan_flop(inst) and inst not in chained)
    report.check("every scan flop chained", not missing, f"{len(missing)} outside the chains, such as {missing[0]}" if missing else "")


def clock_tracer(design, masters):
    drivers = {}
    inputs = {}
    for net, terminals in design.nets.items():
        for name, pin in terminals:
            if name == "PIN":
                if design.pins.get(pin, ("", "INPUT"))[1] != "OUTPUT":
                    drivers[net] = ("PIN", pin)
            elif name not in design.components:
                continue
            elif masters[design.components[name][0]].pins.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                inputs[(name, pin)] = net

    def trace(inst):
        net = inputs.get((inst, "CLK"))
        for _ in range(64):
            if net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            net = inputs.get((source, "CLK"), inputs.get((source, "A")))
        return None

    return trace


# each kind, and each clock's spare flops, within reach of every instance, and their share of the cell area
def check_spares(report, settings, design, masters, key="floorplan_spares", label="spare"):
    pattern = re.compile("|".join(settings["spare_pattern"]), re.IGNORECASE)
    reach = settings["spare_reach"]
    fill = set(settings.get("fill_cells", []))
    clock_of = clock_tracer(design, masters)
    spares = collections.defaultdict(list)
    cells = []
    spare_area = cell_area = 0.0
    for name, (master, place) in design.components.items():
        if masters[master].is_block or place is None:
            continue
        x0, y0, x1, y1 = design.box(name, masters)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        cells.append((name, centre))
        if master not in fill:
            cell_area += (x1 - x0) * (y1 - y0)
        if not pattern.search(name):
            continue
        spare_area += (x1 - x0) * (y1 - y0)
        kind = next((kind for kind in settings["spare_kinds"] if master.startswith(f"sg13g2_{kind}")), None)
        if kind == "sdf":
            kind = f"sdf on {clock_of(name)}"
        if kind:
            spares[kind].append(centre)
    kinds = [kind for kind in settings["spare_kinds"] if kind != "sdf"]
    if "sdf" in settings["spare_kinds"]:
        kinds += [f"sdf on {clock}" for clock in settings["spare_clocks"]]
    for kind in kinds:
        places = spares.get(kind, [])
        if not places:
            report.check(f"{label} {kind}", False, "none placed")
            continue
        buckets = collections.defaultdict(list)
        for x, y in places:
            buckets[(int(x // reach), int(y // reach))].append((x, y))
        worst, worst_name = 0.0, ""
        for name, (x, y) in cells:
            bx, by = int(x // reach), int(y // reach)
            nearest = min((math.hypot(x - sx, y - sy) for i in (-1, 0, 1) for j in (-1, 0, 1)
                           for sx, sy in buckets.get((bx + i, by + j), ())), default=math.inf)
            if nearest > reach:
                nearest = min(math.hypot(x - sx, y - sy) for sx, sy in places)
            if nearest > worst:
                worst, worst_name = nearest, name
        report.check(f"{label} {kind}", worst <= reach,
                     f"{len(places)} placed, farthest instance {worst:.1f} um away ({worst_name})" if worst > reach
                     else f"{len(places)} placed, every instance within {worst:.1f} um", key=key)
    share = spare_area / cell_area if cell_area else 0.0
    report.check(f"{label} area", share >= settings["spare_area_share"],
                 f"{spare_area:.0f} um2, {100 * share:.2f}% of {cell_area:.0f} um2 of cells", key=key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--floorplan", type=pathlib.Path, required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", type=pathlib.Path, required=True, help="DEF after scan stitching and placement")
    parser.add_argument("--pending", type=pathlib.Path, default=ROOT / "signoff" / "pending")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, layers = read_lefs(lef_files(settings))
    floorplan = Design(args.floorplan)
    design = Design(args.placed)
    report = Report(read_pending(args.pending))

    check_outline(report, settings, floorplan, masters)
    keep_outs = check_macros(report, settings, design, masters)
    check_keep_outs(report, design, masters, keep_outs)
    check_pins(report, settings, design)
    check_layers(report, settings, design, layers)
    check_scan(report, design, masters)
    check_spares(report, settings, design, masters)

    if report.open:
        print(f"{report.open} open, listed in {args.pending}")
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
