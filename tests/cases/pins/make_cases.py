#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "pins"))
import compare_pins  # noqa: E402

# SMALL CASES
# A 100 x 40 um die and its B0 of 100 x 35.2 um, with one pin on each edge and a supply pin of
# two M9 stripes. B0 moves the north pin 10 um along its edge. Each bad case changes B0 once.
HORIZONTAL = ((-42, -12), (42, 12))
VERTICAL = ((-12, -42), (12, 42))
A0_HEIGHT = 40000
B0_HEIGHT = 35200


def supply_pin(height, stripes):
    middle = height // 2
    half = middle - 1071
    lines = ["    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER", "      + PORT"]
    for x in stripes:
        lines.append(f"        + LAYER M9 ( {x - 10800} -{half} ) ( {x - 9200} {half} )")
    lines.append(f"        + FIXED ( 10000 {middle} ) N ;")
    return "\n".join(lines)


def signal_pin(name, direction, layer, shape, point, status="PLACED"):
    (x0, y0), (x1, y1) = shape
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n"
            f"        + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )\n"
            f"        + {status} ( {point[0]} {point[1]} ) N ;")


def small_pins(height=B0_HEIGHT, width=100000, north_x=60000, north_y=None, east_y=25000,
               east_layer="M4", south=(30000, 42), south_shape=VERTICAL, stripes=(10000, 50000)):
    return {
        "VDD": supply_pin(height, stripes),
        "e_out": signal_pin("e_out", "OUTPUT", east_layer, HORIZONTAL, (width - 42, east_y)),
        "n_req": signal_pin("n_req", "INPUT", "M5", VERTICAL, (north_x, height - 42 if north_y is None else north_y)),
        "s_in": signal_pin("s_in", "INPUT", "M5", south_shape, south, "FIXED"),
        "w_in": signal_pin("w_in", "INPUT", "M4", HORIZONTAL, (42, 20000)),
    }


def small_def(pins, height=B0_HEIGHT, width=100000):
    body = "\n".join(pins[name] for name in sorted(pins))
    return (f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN small ;\n'
            f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {width} {height} ) ;\n"
            f"PINS {len(pins)} ;\n{body}\nEND PINS\nEND DESIGN\n")


def small_lef(height, north_x, east_y):
    def pin(name, use, layer, rects):
        text = f"  PIN {name}\n    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
        text += "".join(f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects)
        return text + f"    END\n  END {name}\n"
    top = height / 1000
    text = ("VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n\n"
            f"MACRO small\n  CLASS BLOCK ;\n  FOREIGN small 0 0 ;\n  SIZE 100 BY {top:.3f} ;\n")
    text += pin("VDD", "POWER", "M9", [(x - 0.8, 1.071, x + 0.8, top - 1.071) for x in (10, 50)])
    text += pin("e_out", "SIGNAL", "M4", [(99.916, east_y - 0.012, 100, east_y + 0.012)])
    text += pin("n_req", "SIGNAL", "M5", [(north_x - 0.012, top - 0.084, north_x + 0.012, top)])
    text += pin("s_in", "SIGNAL", "M5", [(29.988, 0, 30.012, 0.084)])
    text += pin("w_in", "SIGNAL", "M4", [(0, 19.988, 0.084, 20.012)])
    return text + "  OBS\n    LAYER M1 ;\n      RECT 0 0 100 1 ;\n  END\nEND small\n\nEND LIBRARY\n"


def small_cases():
    extra = small_pins()
    extra["s_new"] = signal_pin("s_new", "INPUT", "M5", VERTICAL, (70000, 42))
    missing = small_pins()
    del missing["w_in"]
    good = small_def(small_pins())
    unparsed = good.replace("+ PLACED ( 42 20000 ) N ;", "+ PLACED ( 42 20000 ) N SOUTHWEST ;")
    assert unparsed != good
    return {
        "small_a0.def": small_def(small_pins(height=A0_HEIGHT, north_x=50000), height=A0_HEIGHT),
        "small_b0.def": good,
        "small_east_moved.def": small_def(small_pins(east_y=25100)),
        "small_north_off_edge.def": small_def(small_pins(north_y=34000)),
        "small_missing_pin.def": small_def(missing),
        "small_extra_pin.def": small_def(extra),
        "small_side_changed.def": small_def(small_pins(south=(42, 8000), south_shape=HORIZONTAL)),
        "small_width_changed.def": small_def(small_pins(width=100100), width=100100),
        "small_layer_changed.def": small_def(small_pins(east_layer="M6")),
        "small_shape_changed.def": small_def(small_pins(south=(30000, 60), south_shape=((-12, -60), (12, 60)))),
        "small_supply_moved.def": small_def(small_pins(stripes=(10000, 50400))),
        "small_unparsed.def": unparsed,
        "small_empty.def": "",
        "small_a0.lef": small_lef(A0_HEIGHT, 50, 25),
        "small_b0.lef": small_lef(B0_HEIGHT, 60, 25),
        "small_east_moved.lef": small_lef(B0_HEIGHT, 60, 25.1),
    }


# CASES FROM B0
# One east pin moved 0.1 um north and one north pin 1 um below the edge, each in a copy of B0's
# placed DEF, to be compared with that DEF itself.
def moved_pin(text, name, dx, dy):
    entry = re.compile(r"(\n\s*- " + re.escape(name) + r" .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
    match = entry.search(text)
    if not match:
        raise SystemExit(f"pin {name} not found")
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def b0_cases(path):
    design = compare_pins.read_def(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(path).read()).group(1))
    by_side = {}
    for name in sorted(design.pins):
        pin = design.pins[name]
        if pin.use == "SIGNAL":
            by_side.setdefault(compare_pins.side(pin, design.width, design.height), name)
    text = open(path).read()
    east, north = by_side["east"], by_side["north"]
    print(f"cases from {path}: {east} moved 0.1 um north, {north} moved 1 um south")
    return {
        "b0_east_moved.def": moved_pin(text, east, 0, units // 10),
        "b0_north_off_edge.def": moved_pin(text, north, 0, -units),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("b0_def")
    parser.add_argument("out_dir")
    options = parser.parse_args()
    os.makedirs(options.out_dir, exist_ok=True)
    cases = small_cases()
    cases.update(b0_cases(options.b0_def))
    for name, text in cases.items():
        with open(os.path.join(options.out_dir, name), "w") as handle:
            handle.write(text)
    print(f"{len(cases)} case files in {options.out_dir}")


if __name__ == "__main__":
    main()
