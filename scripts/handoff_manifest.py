#!/usr/bin/env python3
"""Manifest of the hand-off views of one or more revisions, with a check of their pins and outline.

For each revision folder (the handoff/ folder beside a routed database) it lists every file with its
size and SHA-256, and checks that the LEF and every Liberty view name exactly the pins of the pin-order
table, each with the direction that the top module of the RTL gives it, and that the LEF's macro size is
the frozen outline. The Liberty views of the fast, typical and slow corners must give every output a
clock-to-output delay that grows from the fast to the slow view. It writes the manifest and ends with
status 1 if any check fails.

    handoff_manifest.py --pins doc/pin_order.csv --rtl rtl/peridot_mlse.sv --package rtl/mlse_pkg.sv \
        --out runs/handoff_manifest.txt base=build/flow/handoff respin=build/respin/flow/handoff
"""

import argparse
import csv
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import FROZEN  # noqa: E402

SUPPLY_USES = {"POWER", "GROUND"}


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def package_constants(path):
    text = strip_comments(pathlib.Path(path).read_text())
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def width_bound(text, constants):
    expression = text
    for name, value in sorted(constants.items(), key=lambda item: -len(item[0])):
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    if not re.fullmatch(r"[\d\s+\-*()]+", expression):
        raise ViewError(f"cannot read the port range '{text}'")
    return int(eval(expression))  # only digits and + - * ( ) reach here


def rtl_ports(path, constants):
    """Bit-level ports of the top module with their directions."""
    text = strip_comments(pathlib.Path(path).read_text())
    header = re.search(r"module\s+\w+\s*(?:import[^;]*;\s*)?(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"no module header in {path}")
    ports = {}
    for declaration in header.group(1).split(","):
        declaration = " ".join(declaration.split())
        if not declaration:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)", declaration)
        if not match:
            raise ViewError(f"cannot read the port declaration '{declaration}' in {path}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            top, bottom = width_bound(high, constants), width_bound(low, constants)
            for bit in range(min(top, bottom), max(top, bottom) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"no ports in the module header of {path}")
    return ports


def pin_order(path):
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    names = [row["pin"] for row in csv.DictReader(rows)]
    if not names:
        raise ViewError(f"no pins in {path}")
    if len(set(names)) != len(names):
        raise ViewError(f"{path} names a pin twice")
    return set(names)


def lef_view(path):
    """Signal pins with their directions, and the macro size, of a one-macro LEF."""
    text = pathlib.Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE statement")
    pins = {}
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(blocks) != len(re.findall(r"^\s*PIN\s+\S+", text, re.M)):
        raise ViewError(f"{path}: a PIN block without its END")
    for name, body in blocks:
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in SUPPLY_USES:
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        pins[name.replace("\\", "")] = direction.group(1).lower()
    return pins, (float(size.group(1)), float(size.group(2)))


def balanced_block(text, start, label):
    """The body of the group whose opening brace is at start, and the position after its closing brace."""
    depth, position = 1, start + 1
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    if depth:
        raise ViewError(f"an unclosed group {label}")
    return text[start + 1:position - 1], position


def liberty_groups(text):
    """Top-level groups of the cell: (kind, name, body), with nested groups kept in the body."""
    found = []
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body, position = balanced_block(text, match.end() - 1, f"{match.group(1)}({match.group(2)})")
        found.append((match.start(), position, match.group(1), match.group(2).strip(), body))
    # keep the outermost groups only
    outer = []
    for start, end, kind, name, body in found:
        if not any(start > other_start and end <= other_end for other_start, other_end, *_ in found):
            outer.append((kind, name, body))
    return outer


def own_direction(body):
    """The direction statement of a group, outside its nested groups."""
    flat = re.sub(r"\{[^{}]*\}", "", body)
    while re.search(r"\{[^{}]*\}", flat):
        flat = re.sub(r"\{[^{}]*\}", "", flat)
    match = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", flat)
    return match.group(1) if match else None


def liberty_view(path):
    """Signal pins with their directions of a one-cell Liberty view; buses are expanded by their type."""
    text = strip_comments(pathlib.Path(path).read_text())
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{([^}]*)\}", text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not (start and end):
            raise ViewError(f"{path}: bus type {name} without bit_from and bit_to")
        types[name.strip()] = (int(start.group(1)), int(end.group(1)))
    pins = {}
    cell_text = text[re.search(r"\bcell\s*\(", text).start():]
    for kind, name, body in liberty_groups(cell_text):
        direction = own_direction(body)
        if kind == "pin":
            if direction is None:
                raise ViewError(f"{path}: pin {name} has no direction")
            pins[name] = direction
            continue
        bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?\s*;", body)
        if not bus_type or bus_type.group(1) not in types:
            raise ViewError(f"{path}: bus {name} without a known bus_type")
        if direction is None:
            raise ViewError(f"{path}: bus {name} has no direction")
        first, last = types[bus_type.group(1)]
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{name}[{bit}]"] = direction
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins


def clock_to_output(path):
    """Smallest clock-to-output delay of each pin or bus group: the least value of the cell_rise and
    cell_fall tables of its rising_edge arcs."""
    text = strip_comments(pathlib.Path(path).read_text())
    cell_text = text[re.search(r"\bcell\s*\(", text).start():]
    delays = {}
    for _kind, name, body in liberty_groups(cell_text):
        values = []
        for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing, _ = balanced_block(body, match.end() - 1, f"timing() of {name}")
            if not re.search(r"\btiming_type\s*:\s*\"?rising_edge\"?\s*;", timing):
                continue
            for table in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{", timing):
                table_body, _ = balanced_block(timing, table.end() - 1, f"delay table of {name}")
                found = re.search(r"\bvalues\s*\((.*?)\)\s*;", table_body, re.S)
                if not found:
                    raise ViewError(f"{path}: a delay table of {name} without values")
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", found.group(1))
                if not numbers:
                    raise ViewError(f"{path}: a delay table of {name} with no number")
                values += [float(number) for number in numbers]
        if values:
            delays[name] = min(values)
    return delays


# each view's corner from its file name, ordered from the fastest
CORNER_ORDER = ["fast", "typ", "slow"]


def check_corner_order(name, libs, lines):
    """Each view's clock-to-output delays must grow from the fast to the slow corner. A view written with
    several corners loaded carries the slow corner's delays in its fast view and hides hold misses above."""
    by_corner = {}
    for path in libs:
        corner = path.stem.rsplit("_", 1)[-1]
        if corner in CORNER_ORDER:
            by_corner[corner] = path
    missing = [corner for corner in CORNER_ORDER if corner not in by_corner]
    if missing:
        return [f"{name}: no Liberty view of the {', '.join(missing)} corner for the corner order"]
    try:
        delays = {corner: clock_to_output(by_corner[corner]) for corner in CORNER_ORDER}
    except ViewError as error:
        return [f"{name}: {error}"]
    problems = []
    for corner in CORNER_ORDER:
        if not delays[corner]:
            problems.append(f"{name} {by_corner[corner].name}: no clock-to-output arc")
    if problems:
        return problems
    groups = set(delays["fast"]) | set(delays["typ"]) | set(delays["slow"])
    uneven = sorted(group for group in groups if any(group not in delays[corner] for corner in CORNER_ORDER))
    if uneven:
        problems.append(f"{name}: {len(uneven)} outputs without a clock-to-output arc at every corner, "
                        f"such as {', '.join(uneven[:4])}")
    common = sorted(groups - set(uneven))
    disordered = [group for group in common
                  if not delays["fast"][group] < delays["typ"][group] < delays["slow"][group]]
    if disordered:
        problems.append(f"{name}: {len(disordered)} outputs whose clock-to-output does not grow from the fast "
                        "to the slow view, such as " + ", ".join(
                            f"{group} ({' / '.join(f'{delays[corner][group]:.3f}' for corner in CORNER_ORDER)})"
                            for group in disordered[:4]))
    smallest = {corner: min(delays[corner].values()) for corner in CORNER_ORDER}
    lines.append(f"  clock to output: {len(common)} output pins and buses, "
                 + ("each ordered fast < typ < slow" if not disordered else f"{len(disordered)} NOT ordered")
                 + "; smallest " + ", ".join(f"{corner} {smallest[corner]:.3f} ns" for corner in CORNER_ORDER))
    return problems


def compare_pins(label, pins, expected_names, directions):
    problems = []
    missing = sorted(expected_names - set(pins))
    extra = sorted(set(pins) - expected_names)
    if missing:
        problems.append(f"{label}: {len(missing)} pins of the pin order missing, such as {', '.join(missing[:4])}")
    if extra:
        problems.append(f"{label}: {len(extra)} pins not in the pin order, such as {', '.join(extra[:4])}")
    wrong = sorted(name for name in expected_names & set(pins) if pins[name] != directions[name])
    if wrong:
        problems.append(f"{label}: {len(wrong)} pins with another direction than the RTL's, such as "
                        + ", ".join(f"{name} {pins[name]} (RTL {directions[name]})" for name in wrong[:4]))
    return problems


def check_revision(name, folder, expected_names, directions, outline, lines):
    folder = pathlib.Path(folder)
    problems = []
    files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
    if not files:
        return [f"{name}: no hand-off views in {folder}"]
    lines.append(f"revision {name}")
    lines.append(f"  {'file':<40} {'bytes':>12}  sha256")
    for path in files:
        lines.append(f"  {path.name:<40} {path.stat().st_size:>12}  {sha256(path)}")
    lefs = [path for path in files if path.suffix == ".lef"]
    libs = [path for path in files if path.suffix == ".lib"]
    if len(lefs) != 1:
        problems.append(f"{name}: {len(lefs)} LEF views, one expected")
    if len(libs) != 3:
        problems.append(f"{name}: {len(libs)} Liberty views, three corners expected")
    for path in lefs:
        try:
            pins, size = lef_view(path)
        except ViewError as error:
            problems.append(f"{name}: {error}")
            continue
        found = compare_pins(f"{name} {path.name}", pins, expected_names, directions)
        problems += found
        lines.append(f"  {path.name}: {len(pins)} signal pins, "
                     + ("the pin order's names and the RTL's directions" if not found else "pins DIFFER"))
        if any(abs(got - want) > 0.0005 for got, want in zip(size, outline)):
            problems.append(f"{name} {path.name}: size {size[0]} x {size[1]} um, frozen outline "
                            f"{outline[0]} x {outline[1]} um")
            lines.append(f"  {path.name}: size {size[0]} x {size[1]} um, NOT the frozen outline")
        else:
            lines.append(f"  {path.name}: size {size[0]} x {size[1]} um, the frozen outline")
    for path in libs:
        try:
            pins = liberty_view(path)
        except ViewError as error:
            problems.append(f"{name}: {error}")
            continue
        found = compare_pins(f"{name} {path.name}", pins, expected_names, directions)
        problems += found
        lines.append(f"  {path.name}: {len(pins)} pins, "
                     + ("the pin order's names and the RTL's directions" if not found else "pins DIFFER"))
    if libs:
        problems += check_corner_order(name, libs, lines)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pins", required=True, help="pin-order table (CSV)")
    parser.add_argument("--rtl", required=True, help="top module of the RTL, for the directions")
    parser.add_argument("--package", required=True, help="package with the constants of the port ranges")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--run", default="", help="name of the run that wrote the views, for the header")
    parser.add_argument("--engines", type=int, default=4, choices=sorted(FROZEN),
                        help="engine count of the views, which selects the frozen outline")
    parser.add_argument("revisions", nargs="+", help="NAME=FOLDER of each revision's hand-off views")
    arguments = parser.parse_args()

    outline = FROZEN[arguments.engines][1]
    problems = []
    try:
        directions = rtl_ports(arguments.rtl, package_constants(arguments.package))
        expected = pin_order(arguments.pins)
    except ViewError as error:
        print(f"HANDOFF MANIFEST FAIL: {error}")
        return 1
    if expected != set(directions):
        problems.append(f"the pin order and the RTL's top module differ: {sorted(expected ^ set(directions))[:4]}")

    lines = [
        "# generated by scripts/handoff_manifest.py from the hand-off views"
        + (f" of run {arguments.run}" if arguments.run else "") + "; do not edit",
        f"# pins: {arguments.pins} ({len(expected)}), directions: top module in {arguments.rtl}, "
        f"outline: {outline[0]} x {outline[1]} um ({arguments.engines} engines)",
    ]
    for item in arguments.revisions:
        if "=" not in item:
            parser.error(f"'{item}' is not NAME=FOLDER")
        name, folder = item.split("=", 1)
        problems += check_revision(name, folder, expected, directions, outline, lines)
    verdict = "HANDOFF MANIFEST PASS" if not problems else f"HANDOFF MANIFEST FAIL: {len(problems)} problems"
    lines += [f"problem: {problem}" for problem in problems]
    lines.append(verdict)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    for problem in problems:
        print(f"problem: {problem}")
    print(verdict)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
