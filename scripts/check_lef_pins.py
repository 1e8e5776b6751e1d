#!/usr/bin/env python3
import argparse
import re
import sys

# Shapes and sizes are compared on the database grid of 1 nm.
GRID_UM = 0.001


def fail(text):
    sys.exit(f"LEF CHECK ERROR: {text}")


# LEF ABSTRACT
def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    layer = None
    found = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = words[1] == macro
                continue
            if not found:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["shapes"].add(rect(layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                break
    if not found or size is None:
        fail(f"{path} has no macro {macro} with a SIZE")
    return size, pins


def rect(layer, x1, y1, x2, y2):
    return (layer,) + tuple(round(value / GRID_UM) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


# DEF PINS
# Each port's shapes are given about its placement point and turned by its orientation.
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_def(path):
    text = []
    units = None
    die = None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not text:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")

    xs, ys = die[0::2], die[1::2]
    width = (max(xs) - min(xs)) / units
    height = (max(ys) - min(ys)) / units
    origin = (min(xs), min(ys))

    pins = {}
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": set()})
        body = " ".join(words[2:])
        if match := re.search(r"\+ DIRECTION (\w+)", body):
            pin["direction"] = match.group(1)
        if match := re.search(r"\+ USE (\w+)", body):
            pin["use"] = match.group(1)
        ports = re.split(r"\+ PORT", body)
        if len(ports) > 1:
            ports = ports[1:]
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"{path}: pin {name} has a port that is not placed")
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            a, b, c, d = ORIENT[orient]
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [(a * int(x) + b * int(y), c * int(x) + d * int(y)) for x, y in ((x1, y1), (x2, y2))]
                (u1, v1), (u2, v2) = corners
                pin["shapes"].add(rect(layer, (x0 + u1 - origin[0]) / units, (y0 + v1 - origin[1]) / units,
                                       (x0 + u2 - origin[0]) / units, (y0 + v2 - origin[1]) / units))
    return (width, height), pins


def describe(shape):
    layer, *box = shape
    x1, y1, x2, y2 = (value * GRID_UM for value in box)
    return f"{layer} rectangle ({x1:g} {y1:g}) ({x2:g} {y2:g})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    lef_size, lef_pins = read_lef(args.lef, args.macro)
    def_size, def_pins = read_def(args.layout)
    faults = []

    # SIZE
    if any(round(a / GRID_UM) != round(b / GRID_UM) for a, b in zip(lef_size, def_size)):
        faults.append(f"SIZE {lef_size[0]} by {lef_size[1]} in the LEF, die {def_size[0]} by {def_size[1]} in the DEF")

    # PINS
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the LEF is not in the DEF")
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, layout = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != layout[key]:
                faults.append(f"pin {name}: {key} {lef[key]} in the LEF, {layout[key]} in the DEF")
        if not layout["shapes"]:
            faults.append(f"pin {name} has no shape in the DEF")
        for shape in sorted(layout["shapes"] - lef["shapes"]):
            faults.append(f"pin {name}: the DEF's {describe(shape)} is not in the LEF")
        for shape in sorted(lef["shapes"] - layout["shapes"]):
            faults.append(f"pin {name}: the LEF's {describe(shape)} is not in the DEF")
        shapes += len(layout["shapes"])

    print(f"{args.macro}: {len(def_pins)} pins and {shapes} shapes in the DEF, {len(lef_pins)} pins in the LEF, "
          f"size {lef_size[0]} by {lef_size[1]} um")
    for fault in faults[:40]:
        print(f"MISS  {fault}")
    if len(faults) > 40:
        print(f"MISS  and {len(faults) - 40} more")
    print(f"{'FAIL' if faults else 'PASS'}  LEF pins of {args.macro} against {args.layout}: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
