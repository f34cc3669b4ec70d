#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
from collections import defaultdict, namedtuple

MAIN_CLOCK = "clk"
RATE_TOLERANCE = 0.01
REPORT_TOLERANCE_MW = 0.1
SUM_TOLERANCE_MW = 1e-6
REGISTER_GROUPS_SHOWN = 40

CLOCK_GATE = "sg13g2_slgcp_1"
MEMORY = re.compile(r"RM_IHPSG13_")
REGISTER = re.compile(r"sg13g2_s?df")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+")

GROUPS = ("clock network", "registers", "memories", "combinational")

# kinds of the cells that layout adds, first match wins
LAYOUT_KINDS = (
    ("spares", "name", r"spare_\d+_\w+"),
    ("clock tree", "group", "clock"),
    ("clock tree", "name", r"clkbuf_\w+|clkload\d+"),
    ("ties", "name", r"\S+_tie|\S+\.u_macro_tie(hi|lo)_\d+"),
    # tie fanout repair names a new tie after its load (u_macro_42700, rebuffer165_24920)
    ("ties", "cell", TIE.pattern),
    # timing repair restructures logic into remap cells as well as buffering it
    ("setup repair", "name", r"rebuffer\d+|split\d+|remap\d+"),
    ("design repair", "name", r"max_(length|cap|slew)\d+|load_slew\d+|fanout\d+|wire\d+"),
    ("hold", "name", r"hold\d+"),
    ("port buffers", "name", r"input\d+|output\d+"),
    ("scan", "name", r"scan_en_buffer_\d+_\d+|scan_out_buffer_\d+"),
    ("fillers and decaps", "name", r"FILLER_\d+_\d+"),
    ("taps", "name", r"TAP_\d+|tap_\d+"),
    ("antenna diodes", "name", r"ANTENNA_\w+"),
)
LAYOUT_KIND_RULES = [(kind, field, re.compile(pattern)) for kind, field, pattern in LAYOUT_KINDS]
KIND_ORDER = list(dict.fromkeys(kind for kind, _, _ in LAYOUT_KINDS))

# layout writes these to the DEF only, so the power tool sees them but the netlist does not
PHYSICAL_KINDS = {"fillers and decaps", "taps"}

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^\\)]|\\.)+)\)" \{(\S+) (\S+)\}')
TCL_ESCAPE = re.compile(r"\\(.)")
CLOCKS_LINE = re.compile(r"GROUP (clock|sequential) (\S+)|CLOCK (\S+) (\S+) (\d+)")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (\S+)")
# an escaped name runs to the next white space and may hold ; / ( ) of its own
STATEMENT = re.compile(r"[^;\\]*(?:\\\S*[^;\\]*)*;")
COMMENT = re.compile(r"(\\\S*)|/\*.*?\*/|//[^\n]*", re.S)
KEYWORD = re.compile(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
CONNECTION = re.compile(r"\s*\.([A-Za-z_]\w*)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(?:,|\Z)")
NET = re.compile(r"\s*(?:\\(\S+)\s|([A-Za-z_][\w$]*))\s*(?:\[\s*(\d+)\s*\])?\s*")
INDEX = re.compile(r"\[\d+\]")
TRACED_PINS = {"A", "X", "Y", "CLK", "GCLK"}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam"}

INSTANCES_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def mw(watts):
    return f"{watts * 1e3:.2f}"


def share(part, total):
    return f"{100.0 * part / total:.1f}" if total else "-"


def table(title, headers, rows, left=1):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]

    def line(cells):
        return "  ".join(cell.ljust(width) if column < left else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [title, "", line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows] + [""]


def opened(path):
    try:
        return open(path)
    except FileNotFoundError:
        raise Failure(f"missing input {path}")


# readers

def read_instances(path):
    power = {}
    with opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCES_HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(INSTANCES_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCES_HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} fields instead of {len(INSTANCES_HEADER)}")
            try:
                power[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                raise Failure(f"{path}:{number}: power is not a number")
    return power


def read_report_power(path):
    with opened(path) as handle:
        try:
            report = json.load(handle)
        except ValueError:
            raise Failure(f"{path}: not JSON")
    try:
        return report.get("name", "?"), float(report["figures"]["power_mw"])
    except (KeyError, TypeError):
        raise Failure(f"{path}: no figures.power_mw")


def read_clocks(path):
    groups = {"clock": set(), "sequential": set()}
    clocks = {}
    last = None
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if last == "SCRIPT FINISHED":
                raise Failure(f"{path}:{number}: text after SCRIPT FINISHED")
            last = text
            if text == "SCRIPT FINISHED":
                continue
            match = CLOCKS_LINE.fullmatch(text)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {text[:80]}")
            if match.group(1):
                groups[match.group(1)].add(match.group(2))
            else:
                clocks[match.group(3)] = float(match.group(4))
    if last != "SCRIPT FINISHED":
        raise Failure(f"{path}: no SCRIPT FINISHED, the power run did not finish")
    return groups, clocks


def read_activity(path):
    activity = {}
    depth = 0
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            # the file ends in the loop that applies the table, which is skipped by brace count
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                if not line.strip():
                    continue
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            pin = match.group(1)
            if "\\" in pin:
                pin = TCL_ESCAPE.sub(r"\1", pin)
            try:
                activity[pin] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: activity is not a number")
    if depth:
        raise Failure(f"{path}: unbalanced braces at the end")
    return activity


def read_figures(path):
    figures = {}
    with opened(path) as handle:
        for line in handle:
            match = FIGURE_LINE.fullmatch(line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def net_of(text):
    match = NET.fullmatch(text)
    if not match:
        return None
    name = match.group(1) or match.group(2)
    return f"{name}[{match.group(3)}]" if match.group(3) else name


def read_netlist(path, traced=False):
    with opened(path) as handle:
        text = handle.read()
    if "/" in text:
        # blank out comments but keep their newlines, so line numbers stay right
        text = COMMENT.sub(lambda match: match.group(1) or "\n" * match.group().count("\n") or " ", text)

    def where(statement):
        body = statement.group()
        line = text.count("\n", 0, statement.start() + len(body) - len(body.lstrip())) + 1
        return f"{path}:{line}"

    cells = {}
    wiring = {}
    end = 0
    for statement in STATEMENT.finditer(text):
        end = statement.end()
        keyword = KEYWORD.match(statement.group())
        if keyword and keyword.group(1) in VERILOG_KEYWORDS:
            continue
        instance = INSTANCE.fullmatch(statement.group())
        if not instance:
            raise Failure(f"{where(statement)}: unparsed statement: {statement.group().strip()[:80]}")
        name = instance.group(2).rstrip().removeprefix("\\")
        cells[name] = instance.group(1)

        body = instance.group(3)
        pins = {}
        covered = 0
        count = 0
        for connection in CONNECTION.finditer(body):
            covered += connection.end() - connection.start()
            count += 1
            if not traced or connection.group(1) not in TRACED_PINS:
                continue
            wired = connection.group(2)
            net = net_of(wired)
            if net is None and wired.strip():
                raise Failure(f"{where(statement)}: {name} pin {connection.group(1)} is on "
                              f"{' '.join(wired.split())[:60]}, not on a single net")
            pins[connection.group(1)] = net
        if covered != len(body) and body.strip():
            raise Failure(f"{where(statement)}: unparsed connections of {name}: {' '.join(body.split())[:80]}")
        if pins:
            wiring[name] = (count, pins)

    if text[end:].split() not in ([], ["endmodule"]):
        raise Failure(f"{path}: unparsed text at the end: {' '.join(text[end:].split())[:80]}")
    return cells, wiring


def pin(activity, name):
    try:
        return activity[name]
    except KeyError:
        raise Failure(f"activity.tcl has no pin {name}")


def check_same_run(synthesized, layout):
    lost = [name for name, cell in synthesized.items() if REGISTER.match(cell) and name not in layout]
    if lost:
        raise Failure(f"{len(lost)} registers of the synthesized netlist are not in the layout, "
                      f"so the netlists are of different runs ({lost[0]})")


def layout_kind(name, cell, clock_group):
    for kind, field, rule in LAYOUT_KIND_RULES:
        if field == "group":
            if name in clock_group:
                return kind
        elif rule.fullmatch(name if field == "name" else cell):
            return kind
    raise Failure(f"layout cell {name} ({cell}) is of no known kind")


def unit_of(name, cell):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_engine["):
        if len(parts) > 3 and parts[2] == "u_cmac":
            return ".".join(parts[:3])
        return ".".join(parts[:2])
    if parts[0].startswith("g_survivor["):
        if MEMORY.match(cell):
            return name
        return ".".join(parts[:2]) + " (logic)"
    if parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0]


def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def add(totals, key, row):
    entry = totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for column in range(4):
        entry[column + 1] += row[column + 1]


def power_rows(totals, keys, total):
    rows = []
    for key in keys:
        count, internal, switching, leakage, power = totals[key]
        rows.append([key, str(count), mw(internal), mw(switching), mw(leakage), mw(power), share(power, total)])
    return rows


def check_sum(what, totals, total):
    summed = sum(entry[4] for entry in totals.values())
    if abs(summed - total) * 1e3 > SUM_TOLERANCE_MW:
        raise Failure(f"{what} add up to {summed * 1e3:.4f} mW, not the total of {total * 1e3:.4f} mW")


# tables

POWER_HEADERS = ["count", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]


def group_table(power, groups, total):
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, row in power.items():
        if name in groups["clock"]:
            group = "clock network"
        elif MEMORY.match(row[0]):
            group = "memories"
        elif name in groups["sequential"]:
            group = "registers"
        else:
            group = "combinational"
        add(totals, group, row)
    check_sum("power groups", totals, total)
    rows = power_rows(totals, GROUPS, total)
    rows.append(["total", str(len(power)), "", "", "", mw(total), "100.0"])
    return table("Power by group", ["group"] + POWER_HEADERS, rows)


def unit_table(power, synthesized, layout, groups, total):
    totals = {}
    unplaced = 0
    for name, row in power.items():
        if name in synthesized:
            unit = unit_of(name, row[0])
        else:
            kind = layout_kind(name, row[0], groups["clock"])
            if name not in layout and kind not in PHYSICAL_KINDS:
                unplaced += 1
                continue
            unit = f"layout: {kind}"
        add(totals, unit, row)
    check_sum(f"units ({unplaced} rows of instances.tsv in neither netlist)" if unplaced else "units",
              totals, total)
    design = sorted((unit for unit in totals if not unit.startswith("layout: ") and unit != "(top)"), key=natural)
    added = [f"layout: {kind}" for kind in KIND_ORDER if f"layout: {kind}" in totals]
    keys = design + (["(top)"] if "(top)" in totals else []) + added
    rows = power_rows(totals, keys, total)
    rows.append(["total", str(sum(totals[key][0] for key in keys)), "", "", "", mw(total), "100.0"])
    return table("Power by unit", ["unit"] + POWER_HEADERS, rows)


Register = namedtuple("Register", "name power clock data output clocking gate")


def trace_clocks(layout, wiring, sources):
    # loads on clock nets: CLK of registers and gates, A of single-input cells (two pins, A and X or Y)
    loads = defaultdict(list)
    follows = {}
    for name, (count, pins) in wiring.items():
        cell = layout[name]
        if cell == CLOCK_GATE or REGISTER.match(cell):
            if pins.get("CLK"):
                loads[pins["CLK"]].append(name)
        elif count == 2 and pins.get("A") and (pins.get("X") or pins.get("Y")):
            loads[pins["A"]].append(name)
            follows[name] = pins.get("X") or pins.get("Y")

    # walk each source down to the clock pins
    owner = {}
    for source, net in sources.items():
        seen = {net}
        waiting = [net]
        while waiting:
            for load in loads.get(waiting.pop(), ()):
                if load in follows:
                    if follows[load] not in seen:
                        seen.add(follows[load])
                        waiting.append(follows[load])
                elif owner.setdefault(load, source) != source:
                    raise Failure(f"{load} is clocked both from {owner[load]} and from {source} in the layout netlist")
    return owner


def match_registers(power, activity, clocks, layout, wiring):
    clock_rate = pin(activity, MAIN_CLOCK)[0]
    ports = [MAIN_CLOCK] + [name for name in clocks if name != MAIN_CLOCK]
    port_rates = {name: pin(activity, name)[0] for name in ports}
    sources = {name: name for name in port_rates}

    gates = {}
    for name, row in power.items():
        if row[0] != CLOCK_GATE:
            continue
        gate = name.removesuffix(".u_cell")
        duty = pin(activity, f"{name}.GATE")[1]
        rate = pin(activity, f"{name}.GCLK")[0]
        gates[gate] = {"duty": duty, "rate": rate, "registers": 0, "power": 0.0}
        output = wiring.get(name, (0, {}))[1].get("GCLK")
        if not output:
            raise Failure(f"clock gate {name} has no GCLK net in the layout netlist")
        sources[gate] = output
    owner = trace_clocks(layout, wiring, sources)

    # cross-check the tracing against toggle rates
    registers = []
    for name, row in power.items():
        if not REGISTER.match(row[0]) or name.startswith("spare_"):
            continue
        rate = pin(activity, f"{name}.CLK")[0]
        data = pin(activity, f"{name}.D")[0]
        output = pin(activity, f"{name}.Q")[0]
        source = owner.get(name)
        if source is None:
            raise Failure(f"register {name} is reached from no clock port and no clock gate in the layout netlist, "
                          f"its CLK toggles at {rate / clock_rate:.4f} of {MAIN_CLOCK}")

        gate = source if source in gates else None
        expected = gates[gate]["rate"] if gate else port_rates[source]
        if abs(rate - expected) > RATE_TOLERANCE * clock_rate:
            found = f"behind gate {gate} at" if gate else f"reached from no gate, only from port {source} at"
            raise Failure(f"register {name} toggles CLK at {rate / clock_rate:.4f} of {MAIN_CLOCK} "
                          f"but is {found} {expected / clock_rate:.4f}")
        if gate:
            gates[gate]["registers"] += 1
            gates[gate]["power"] += row[4]
        clocking = "behind a gate" if gate else f"on free-running {source}"
        registers.append(Register(name, row[4], rate / clock_rate, data / clock_rate, output / clock_rate,
                                  clocking, gate))
    return clock_rate, gates, registers


def gate_table(gates, clock_rate):
    grouped = defaultdict(list)
    for gate, entry in gates.items():
        grouped[INDEX.sub("[]", gate)].append(entry)
    rows = []
    for group in sorted(grouped, key=natural):
        entries = grouped[group]
        duties = [entry["duty"] for entry in entries]
        ratios = [entry["rate"] / clock_rate for entry in entries]
        rows.append([group, str(len(entries)),
                     f"{min(duties):.4f}", f"{sum(duties) / len(duties):.4f}", f"{max(duties):.4f}",
                     f"{min(ratios):.4f}", f"{sum(ratios) / len(ratios):.4f}", f"{max(ratios):.4f}",
                     str(sum(entry["registers"] for entry in entries)),
                     mw(sum(entry["power"] for entry in entries))])
    rows.append(["total", str(len(gates)), "", "", "", "", "", "",
                 str(sum(entry["registers"] for entry in gates.values())),
                 mw(sum(entry["power"] for entry in gates.values()))])
    return table(f"Clock gates ({CLOCK_GATE}), registers traced from GCLK in the layout netlist, "
                 f"nested gates keep their own",
                 ["gate", "count", "duty min", "duty mean", "duty max",
                  f"GCLK/{MAIN_CLOCK} min", "mean", "max", "registers", "registers mW"], rows)


def register_kind(name):
    if "$_DFFE_" in name:
        return "load enable ($_DFFE_)"
    if "$_DFF_" in name:
        return "plain ($_DFF_)"
    return "other"


def clocking_table(registers, clocks):
    total = sum(register.power for register in registers)
    classes = defaultdict(list)
    for register in registers:
        classes[(register.clocking, "all")].append(register)
        classes[(register.clocking, register_kind(register.name))].append(register)

    order = [f"on free-running {clock}" for clock in [MAIN_CLOCK] + [name for name in clocks if name != MAIN_CLOCK]]
    rows = []
    for clocking in order + ["behind a gate"]:
        for kind in ("all", "load enable ($_DFFE_)", "plain ($_DFF_)", "other"):
            members = classes.get((clocking, kind))
            if not members:
                continue
            watts = sum(member.power for member in members)
            rows.append([clocking if kind == "all" else "", kind, str(len(members)), mw(watts), share(watts, total),
                         f"{sum(member.data for member in members) / len(members):.4f}"])

    return table("Registers by clock as traced in the layout netlist, spares left out",
                 ["clock", "kind", "count", "mW", "share %", f"D/{MAIN_CLOCK}"], rows, left=2)


def register_group_table(registers):
    bundles = defaultdict(list)
    for register in registers:
        bundles[INDEX.sub("[]", register.name.partition("$")[0])].append(register)
    ranked = sorted(bundles.items(), key=lambda item: -sum(member.power for member in item[1]))

    rows = []
    for group, members in ranked[:REGISTER_GROUPS_SHOWN]:
        count = len(members)
        rows.append([group, str(count), mw(sum(member.power for member in members)),
                     str(sum(1 for member in members if "$_DFFE_" in member.name)),
                     f"{sum(member.clock for member in members) / count:.4f}",
                     f"{sum(member.output for member in members) / count:.4f}",
                     f"{sum(member.data for member in members) / count:.4f}"])
    return table(f"Register groups, the {min(REGISTER_GROUPS_SHOWN, len(ranked))} largest of {len(ranked)}",
                 ["register", "count", "mW", "$_DFFE_", f"CLK/{MAIN_CLOCK}", f"Q/{MAIN_CLOCK}", f"D/{MAIN_CLOCK}"],
                 rows)


def layout_table(power, synthesized, layout, groups):
    totals = {}
    for name, cell in layout.items():
        if name in synthesized:
            continue
        if name not in power:
            raise Failure(f"instances.tsv has no row for layout cell {name}")
        add(totals, layout_kind(name, cell, groups["clock"]), power[name])
    for name, row in power.items():
        if name not in layout and name not in synthesized:
            kind = layout_kind(name, row[0], groups["clock"])
            if kind in PHYSICAL_KINDS:
                add(totals, kind, row)

    keys = [kind for kind in KIND_ORDER if kind in totals]
    rows = [[kind, str(totals[kind][0]), mw(totals[kind][4])] for kind in keys]
    rows.append(["total", str(sum(totals[kind][0] for kind in keys)), mw(sum(totals[kind][4] for kind in keys))])
    lines = table("Cells added by layout", ["kind", "count", "mW"], rows)

    rules = [[kind, field, rule] for kind, field, rule in LAYOUT_KINDS]
    lines += table("Kind rules, first match wins", ["kind", "on", "rule"], rules, left=3)

    missing = [name for name in synthesized if name not in layout]
    buffers = sum(1 for name in missing if BUFFER.fullmatch(synthesized[name]))
    lines += [f"synthesized instances missing from the layout: {len(missing)} "
              f"({buffers} of them buffers and inverters)", ""]
    return lines


def memory_table(power, activity, cycles_per_symbol):
    # duty x cycles counts accesses only because the enables are registered and change on clock edges
    rows = []
    for name in sorted((name for name, row in power.items() if MEMORY.match(row[0])), key=natural):
        cell = power[name][0]
        if cell.startswith("RM_IHPSG13_1P_"):
            ports = ["A"]
        elif cell.startswith("RM_IHPSG13_2P_"):
            ports = ["A", "B"]
        else:
            raise Failure(f"memory {name} is of unknown type {cell}")
        for port in ports:
            enable = pin(activity, f"{name}.{port}_MEN")[1]
            write = pin(activity, f"{name}.{port}_WEN")[1]
            accesses = enable * cycles_per_symbol
            writes = write * cycles_per_symbol
            first = port == ports[0]
            rows.append([name if first else "", cell if first else "", mw(power[name][4]) if first else "", port,
                         f"{enable:.4f}", f"{accesses:.1f}", f"{writes:.1f}", f"{accesses - writes:.1f}"])
    return table(f"Memories, per symbol of {cycles_per_symbol:g} cycles",
                 ["macro", "cell", "mW", "port", "MEN duty", "accesses", "writes", "reads"], rows, left=2)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Break down the power figure of one sign-off run.")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--synth", required=True, type=pathlib.Path, help="synthesized netlist")
    parser.add_argument("--layout", required=True, type=pathlib.Path, help="routed netlist")
    arguments = parser.parse_args(argv)
    signoff = arguments.signoff

    try:
        power = read_instances(signoff / "power" / "instances.tsv")
        run, report_mw = read_report_power(signoff / "report.json")
        groups, clocks = read_clocks(signoff / "power" / "clocks.log")
        figures = read_figures(signoff / "activity" / "run.log")
        if "cycles_per_symbol" not in figures:
            raise Failure("run.log has no FIGURE cycles_per_symbol")
        synthesized, _ = read_netlist(arguments.synth)
        layout, wiring = read_netlist(arguments.layout, traced=True)
        check_same_run(synthesized, layout)
        activity = read_activity(signoff / "activity" / "activity.tcl")

        total = sum(row[4] for row in power.values())
        if abs(total * 1e3 - report_mw) > REPORT_TOLERANCE_MW:
            raise Failure(f"instances.tsv adds up to {total * 1e3:.2f} mW, report.json gives {report_mw:.2f} mW")
        for group, names in groups.items():
            for name in names:
                if name not in power:
                    raise Failure(f"clocks.log puts {name} in GROUP {group}, instances.tsv has no such row")

        heading = f"Power of {run}: {mw(total)} mW from instances.tsv, {report_mw:.2f} mW in report.json"
        if "engines" in figures:
            heading += f", {figures['engines']:g} engines"
        lines = [heading, ""]
        lines += group_table(power, groups, total)
        lines += unit_table(power, synthesized, layout, groups, total)
        clock_rate, gates, registers = match_registers(power, activity, clocks, layout, wiring)
        lines += gate_table(gates, clock_rate)
        lines += clocking_table(registers, clocks)
        lines += register_group_table(registers)
        lines += layout_table(power, synthesized, layout, groups)
        lines += memory_table(power, activity, figures["cycles_per_symbol"])
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1

    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
