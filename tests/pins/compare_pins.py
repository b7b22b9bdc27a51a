#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = {"POWER", "GROUND"}


class InputError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x0, y0, x1, y1) in microns from the southwest corner

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))


class Abstract:
    def __init__(self, path, kind, width, height, pins):
        self.path = path
        self.kind = kind
        self.width = width
        self.height = height
        self.pins = pins


def microns(text, scale=1):
    try:
        return Fraction(text) / scale
    except (ValueError, ZeroDivisionError):
        raise InputError(f"not a number: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# DEF

def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise InputError(f"{path}: no DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) != 2:
        raise InputError(f"{path}: DIEAREA is not a rectangle of two points")
    (x0, y0), (x1, y1) = [(microns(x, scale), microns(y, scale)) for x, y in points]
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no PINS section")
    entries = [entry for entry in re.split(r"(?m)^\s*-\s+", section.group(2)) if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise InputError(f"{path}: PINS says {section.group(1)} pins, {len(entries)} found")
    pins = {}
    for entry in entries:
        pin = parse_def_pin(entry, scale, x0, y0, path)
        if pin.name in pins:
            raise InputError(f"{path}: pin {pin.name} given twice")
        pins[pin.name] = pin
    return Abstract(path, "DEF", x1 - x0, y1 - y0, pins)


def parse_def_pin(entry, scale, die_x, die_y, path):
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[-1] != ";":
        raise InputError(f"{path}: pin entry not closed by ';': {entry[:60]!r}")
    pin = Pin(tokens[0])
    ports = [[]]
    placements = []
    index = 1
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise InputError(f"{path}: {pin.name}: unparsed token {tokens[index]!r}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1] or placements:
                ports.append([])
            continue
        if keyword == "USE":
            pin.use = tokens[index]
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 2  # MASK, SPACING or DESIGNRULEWIDTH and its value
            shape = tokens[index:index + 8]
            if len(shape) < 8 or [shape[0], shape[3], shape[4], shape[7]] != ["(", ")", "(", ")"]:
                raise InputError(f"{path}: {pin.name}: unparsed LAYER shape")
            ports[-1].append([layer] + [microns(number, scale) for number in (shape[1], shape[2], shape[5], shape[6])])
            index += 8
            continue
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise InputError(f"{path}: {pin.name}: unparsed {keyword} point")
            orient = tokens[index + 4]
            if orient not in ORIENTATIONS:
                raise InputError(f"{path}: {pin.name}: unknown orientation {orient}")
            point = (microns(tokens[index + 1], scale), microns(tokens[index + 2], scale))
            placements.append((len(ports) - 1, point, orient))
            index += 5
            continue
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"{path}: {pin.name}: {keyword} pin shapes are not read")
        while index < len(tokens) - 1 and tokens[index] != "+":
            index += 1

    placed = {port: (point, orient) for port, point, orient in placements}
    for number, shapes in enumerate(ports):
        if not shapes:
            continue
        if number not in placed:
            raise InputError(f"{path}: pin {pin.name} is not placed")
        (px, py), orient = placed[number]
        for layer, ax, ay, bx, by in shapes:
            corners = [ORIENTATIONS[orient](ax, ay), ORIENTATIONS[orient](bx, by)]
            xs = [px + cx - die_x for cx, _ in corners]
            ys = [py + cy - die_y for _, cy in corners]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin.shapes:
        raise InputError(f"{path}: pin {pin.name} has no shape")
    return pin


# LEF

def read_lef(path, macro_name):
    text = read_text(path)
    text = re.sub(r"#.*", "", text)
    tokens = text.replace(";", " ; ").split()
    macros = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "MACRO":
            name = tokens[index + 1]
            end = find_end(tokens, index + 2, name, path)
            macros[name] = tokens[index + 2:end]
            index = end + 2
        else:
            index += 1
    if macro_name is None:
        if len(macros) != 1:
            raise InputError(f"{path}: {len(macros)} macros, name the one to compare")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise InputError(f"{path}: no macro {macro_name}")
    return parse_macro(macros[macro_name], path)


def find_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise InputError(f"{path}: no END {name}")


def statements(tokens, path):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise InputError(f"{path}: statement not closed by ';': {' '.join(statement[:6])}")


def parse_macro(tokens, path):
    size = origin = None
    pins = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            size = (microns(tokens[index + 1]), microns(tokens[index + 3]))
            index += 5
        elif token == "ORIGIN":
            origin = (microns(tokens[index + 1]), microns(tokens[index + 2]))
            index += 4
        elif token == "PIN":
            name = tokens[index + 1]
            end = find_end(tokens, index + 2, name, path)
            pins[name] = parse_lef_pin(name, tokens[index + 2:end], path)
            index = end + 2
        elif token == "OBS":
            index = tokens.index("END", index) + 1
        else:
            index += 1
    if size is None:
        raise InputError(f"{path}: macro has no SIZE")
    ox, oy = origin or (0, 0)
    for pin in pins.values():
        pin.shapes = [(layer, x0 + ox, y0 + oy, x1 + ox, y1 + oy) for layer, x0, y0, x1, y1 in pin.shapes]
    return Abstract(path, "LEF", size[0], size[1], pins)


def parse_lef_pin(name, tokens, path):
    pin = Pin(name)
    body = []
    for token in tokens:
        if token in ("PORT", "END"):
            body.append(";")
        else:
            body.append(token)
    layer = None
    for statement in statements(body, path):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "USE":
            pin.use = statement[1]
        elif keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            numbers = statement[1:]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            if len(numbers) != 4 or layer is None:
                raise InputError(f"{path}: {name}: unparsed RECT {' '.join(statement)}")
            x0, y0, x1, y1 = [microns(number) for number in numbers]
            pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"{path}: {name}: {keyword} pin shapes are not read")
    if not pin.shapes:
        raise InputError(f"{path}: pin {name} has no shape")
    return pin


def read_abstract(path, macro_name):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".lef"):
        return read_lef(path, macro_name)
    raise InputError(f"{path}: neither a .def nor a .lef file")


# COMPARISON

def side(pin, width, height):
    x0, y0, x1, y1 = pin.box()
    sides = [name for name, touches in (("west", x0 == 0), ("east", x1 == width),
                                        ("south", y0 == 0), ("north", y1 == height)) if touches]
    return "+".join(sides) if sides else "inside"


def outlines(pin):
    return sorted((layer, x1 - x0, y1 - y0) for layer, x0, y0, x1, y1 in pin.shapes)


def um(value):
    return f"{float(value):.3f}"


def compare(a0, b0, lines):
    failures = []
    moved = 0

    def fail(name, text):
        failures.append(name)
        lines.append(f"FAIL   {name}: {text}")

    if a0.width != b0.width:
        fail("die", f"width {um(a0.width)} um in A0, {um(b0.width)} um in B0")
    if b0.height > a0.height:
        fail("die", f"height {um(b0.height)} um in B0 above A0's {um(a0.height)} um")
    for name in sorted(set(a0.pins) - set(b0.pins)):
        fail(name, "in A0, not in B0")
    for name in sorted(set(b0.pins) - set(a0.pins)):
        fail(name, "in B0, not in A0")

    for name in sorted(set(a0.pins) & set(b0.pins)):
        old, new = a0.pins[name], b0.pins[name]
        if old.use in SUPPLY_USES or new.use in SUPPLY_USES:
            problem = compare_supply(old, new, b0.height)
            if problem:
                fail(name, problem)
            continue
        old_side, new_side = side(old, a0.width, a0.height), side(new, b0.width, b0.height)
        if old_side == "north" and new_side != "north":
            fail(name, f"north pin off the north edge: top at {um(new.box()[3])} um, edge at {um(b0.height)} um")
            continue
        if old_side != new_side:
            fail(name, f"side {old_side} in A0, {new_side} in B0")
            continue
        if outlines(old) != outlines(new):
            fail(name, f"layer or shape changed: {describe(old)} in A0, {describe(new)} in B0")
            continue
        if old_side == "north":
            shift = new.box()[0] - old.box()[0]
            depth_old = [(layer, y0 - a0.height, y1 - a0.height) for layer, x0, y0, x1, y1 in sorted(old.shapes)]
            depth_new = [(layer, y0 - b0.height, y1 - b0.height) for layer, x0, y0, x1, y1 in sorted(new.shapes)]
            relative_old = sorted((layer, x0 - old.box()[0]) for layer, x0, y0, x1, y1 in old.shapes)
            relative_new = sorted((layer, x0 - new.box()[0]) for layer, x0, y0, x1, y1 in new.shapes)
            if depth_old != depth_new or relative_old != relative_new:
                fail(name, "north pin's shapes do not sit on the edge as in A0")
            elif new.box()[0] < 0 or new.box()[2] > b0.width:
                fail(name, "north pin outside the die")
            elif shift:
                moved += 1
                lines.append(f"MOVED  {name}: north, along the edge by {um(shift)} um "
                             f"(x {um(old.box()[0])} to {um(new.box()[0])} um)")
            continue
        if sorted(old.shapes) != sorted(new.shapes):
            dx = new.box()[0] - old.box()[0]
            dy = new.box()[1] - old.box()[1]
            fail(name, f"{old_side} pin moved by ({um(dx)}, {um(dy)}) um "
                       f"from ({um(old.box()[0])}, {um(old.box()[1])}) um")
    return failures, moved


# A supply pin keeps its layers, its shapes' x extents and their south ends. Shapes that run
# north end lower in B0 with the die, and those wholly above B0's north edge are gone.
def compare_supply(old, new, b0_height):
    kept = sorted((layer, x0, x1, y0) for layer, x0, y0, x1, y1 in old.shapes if y0 < b0_height)
    found = sorted((layer, x0, x1, y0) for layer, x0, y0, x1, y1 in new.shapes)
    if kept != found:
        return (f"supply shapes differ: {len(kept)} in A0 below B0's edge, {len(found)} in B0, "
                f"{len(set(kept) ^ set(found))} not matched by layer, x extent and south end")
    for layer, x0, y0, x1, y1 in new.shapes:
        if y1 > b0_height:
            return f"supply shape on {layer} at x {um(x0)} um reaches above B0's edge"
    return None


def describe(pin):
    return ", ".join(f"{layer} {um(w)} x {um(h)}" for layer, w, h in outlines(pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("NAME", "A0", "B0"), help="a view of each revision")
    parser.add_argument("--macro", help="macro of a LEF file, where it holds several")
    parser.add_argument("--report")
    options = parser.parse_args()

    lines = []
    failed = False
    for name, a0_path, b0_path in options.pair:
        lines.append(f"{name}: A0 {a0_path}, B0 {b0_path}")
        try:
            a0 = read_abstract(a0_path, options.macro)
            b0 = read_abstract(b0_path, options.macro)
        except (InputError, IndexError) as error:
            lines.append(f"FAIL   {name}: {error if isinstance(error, InputError) else 'input cut short'}")
            lines.append(f"{name}: FAIL, input not read")
            failed = True
            continue
        failures, moved = compare(a0, b0, lines)
        north = sum(1 for pin in b0.pins.values() if side(pin, b0.width, b0.height) == "north")
        lines.append(f"{name}: die {um(a0.width)} x {um(a0.height)} um in A0, "
                     f"{um(b0.width)} x {um(b0.height)} um in B0; "
                     f"{len(a0.pins)} pins in A0, {len(b0.pins)} in B0, {north} on B0's north edge, "
                     f"{moved} moved along it, {len(failures)} failed: {'FAIL' if failures else 'PASS'}")
        failed = failed or bool(failures)

    lines.append("pin comparison: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
