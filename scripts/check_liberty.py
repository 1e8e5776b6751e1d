#!/usr/bin/env python3
import argparse
import bisect
import csv
import fnmatch
import re
import sys
import tomllib

# A view's arc may be looser than the flat figure by this much, because the view interpolates its
# tables and the flat run times the ports' real slews. A tighter arc costs the level above margin,
# not correctness, and is noted.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "late": -1, "early": 1}
OUTPUT_LOAD_FF = 5.0
EDGES = ("rising_edge", "falling_edge")
# The clock-to-output arcs carry no derate, so the budgets take the specification's 5% on them.
OCV_DERATE = 0.05


def fail(text):
    sys.exit(f"LIBERTY CHECK ERROR: {text}")


# LIBERTY
# Each pin with its direction and its timing groups: related pin, type, early (a group with an
# sdf_cond holds the early times) and the tables by name, each with its template's indexes.
def read_liberty(path, cell_name):
    templates = {}
    pins = {}
    cell = None
    pin = None
    timing = None
    table = None
    template = None
    text = open(path).read()
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if match := re.match(r'lu_table_template\((\w+)\)', line):
            template = templates.setdefault(match.group(1), {})
        elif template is not None and (match := re.match(r'index_(\d)\("([^"]*)"\)', line)):
            template[int(match.group(1))] = [float(value) for value in match.group(2).split(",")]
        elif match := re.match(r'cell\s*\("?([^")]+)"?\)', line):
            template = None
            cell = match.group(1)
        elif cell == cell_name and line.startswith("bus("):
            pin = None
            timing = None
        elif cell == cell_name and (match := re.match(r'pin\("([^"]+)"\)', line)):
            pin = pins.setdefault(match.group(1), {"direction": None, "capacitance": 0.0, "timing": []})
            timing = None
        elif pin is not None and (match := re.match(r"direction\s*:\s*(\w+)", line)):
            pin["direction"] = match.group(1)
        elif pin is not None and timing is None and (match := re.match(r"capacitance\s*:\s*([-\d.eE]+)", line)):
            pin["capacitance"] = float(match.group(1))
        elif pin is not None and line.startswith("timing()"):
            timing = {"related": None, "type": None, "early": False, "tables": {}}
            pin["timing"].append(timing)
        elif timing is not None and (match := re.match(r'related_pin\s*:\s*"([^"]+)"', line)):
            timing["related"] = match.group(1)
        elif timing is not None and (match := re.match(r"timing_type\s*:\s*(\w+)", line)):
            timing["type"] = match.group(1)
        elif timing is not None and line.startswith("sdf_cond"):
            timing["early"] = True
        elif timing is not None and (match := re.match(r"(\w+)\((\w+)\)\s*\{", line)):
            table = {"template": templates.get(match.group(2), {}), "values": None}
            timing["tables"][match.group(1)] = table
        elif table is not None and (match := re.match(r'values\((.*)\);', line)):
            rows = re.findall(r'"([^"]*)"', match.group(1))
            table["values"] = [[float(value) for value in row.split(",")] for row in rows]
            table = None
    if not pins:
        fail(f"{path} has no cell {cell_name} with pins")
    return pins


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


# The value of a table at zero input slews, and for a delay at the given load.
def at_zero_slew(table, load=None):
    values = table["values"]
    if values is None:
        return None
    first = values[0]
    if load is None or len(first) == 1:
        return first[0]
    return interpolate(table["template"].get(2, [load]), first, load)


def arc_value(pin, check, clock, period=None):
    kinds = {"setup": (("setup_rising",), ("rise_constraint", "fall_constraint"), False, max),
             "hold": (("hold_rising",), ("rise_constraint", "fall_constraint"), False, max),
             "late": (EDGES, ("cell_rise", "cell_fall"), False, max),
             "early": (EDGES, ("cell_rise", "cell_fall"), True, min)}
    types, names, early, pick = kinds[check]
    found = []
    for timing in pin["timing"]:
        if timing["type"] not in types or timing["related"] != clock:
            continue
        if types == EDGES and timing["early"] != early:
            continue
        # The delay tables count the output's own net, which the view gives as its capacitance.
        load = pin["capacitance"] + OUTPUT_LOAD_FF if types == EDGES else None
        # A flat figure counts from the rising edge; a falling edge comes half a period later.
        offset = period / 2 if period is not None and timing["type"] == "falling_edge" else 0.0
        found += [at_zero_slew(timing["tables"][name], load) + offset for name in names
                  if name in timing["tables"] and timing["tables"][name]["values"] is not None]
    found = [value for value in found if value is not None]
    return pick(found) if found else None


def clock_latency(pins, clock):
    """The view's mean clock insertion delay: midway between its early and late clock tree paths."""
    paths = {}
    for timing in pins.get(clock, {"timing": []})["timing"]:
        if timing["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
            paths[timing["type"]] = max(at_zero_slew(table) for table in timing["tables"].values())
    if len(paths) != 2:
        return None
    return (paths["min_clock_tree_path"] + paths["max_clock_tree_path"]) / 2


# LEF PINS
def lef_pins(path, cell):
    pins = {}
    inside = False
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == cell
        elif inside and words[0] == "PIN":
            name = words[1]
            pins[name] = {}
        elif inside and name and words[0] in ("DIRECTION", "USE"):
            pins[name][words[0]] = words[1]
    return {name: pin.get("DIRECTION") for name, pin in pins.items() if pin.get("USE", "SIGNAL") == "SIGNAL"}


# BUDGETS
# Port entries with a budget, and each clock's period and uncertainty by mode, from the level's limits
# and configuration, in ps.
def read_budgets(paths):
    ports = []
    clocks = []
    for path in paths:
        with open(path, "rb") as file:
            data = tomllib.load(file)
        timing = data.get("timing", {})
        ports += [entry for entry in timing.get("port", []) if any(key in entry for key in
                  ("input_ns", "output_ns", "input_pct", "output_pct"))]
        clocks += timing.get("clock", [])
    return ports, clocks


def clock_in_mode(clocks, name, mode):
    for entry in clocks:
        if name in entry["name"] and mode in entry.get("modes", [mode]):
            hold, setup = entry["uncertainty_ns"]
            return 1000 * entry["period_ns"], 1000 * hold, 1000 * setup
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--libs", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--ports", nargs=2, required=True, metavar=("SLOW_TSV", "FAST_TSV"))
    parser.add_argument("--limits", nargs="+", required=True)
    args = parser.parse_args()

    views = {corner: read_liberty(path, args.cell) for corner, path in zip(("slow", "typical", "fast"), args.libs)}
    faults = []
    notes = []

    # PINS
    lef = lef_pins(args.lef, args.cell)
    if not lef:
        fail(f"{args.lef} has no signal pin of {args.cell}")
    for corner, pins in views.items():
        for name, direction in sorted(lef.items()):
            if name not in pins:
                faults.append(f"{corner}: pin {name} of the LEF is not in the view")
            elif pins[name]["direction"] != direction.lower():
                faults.append(f"{corner}: pin {name} is {pins[name]['direction']} in the view, {direction} in the LEF")
        for name in sorted(set(pins) - set(lef)):
            faults.append(f"{corner}: pin {name} of the view is not in the LEF")

    # ARCS AND BUDGETS
    # Every port under a budget has its arcs in every view. At the slow corner the setup and late
    # clock-to-output arcs, with the view's mean insertion delay, must leave the budget's maximum,
    # and at the fast corner the hold and early arcs its minimum.
    entries, clocks = read_budgets(args.limits)
    flat = {}
    for path in args.ports:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                flat.setdefault(row["port"], []).append(row)
    budgets = 0
    least = (float("inf"), "")
    for name in sorted(lef):
        # A port that reaches no register, such as an input that the design leaves unread, has no arc.
        if name in flat and all(row["note"] == "no path" for row in flat[name]):
            notes.append(f"{name} reaches no register of its clock, so the views need no arc")
            continue
        for entry in entries:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
                continue
            input_port = lef[name] == "INPUT"
            key = "input" if input_port else "output"
            if f"{key}_ns" not in entry and f"{key}_pct" not in entry:
                continue
            clock = next((row["clock"] for row in flat.get(name, [])), "clk")
            for corner, pins in views.items():
                checks = ("setup", "hold") if input_port else ("late", "early")
                found = {timing["type"] for timing in pins.get(name, {"timing": []})["timing"]
                         if timing["related"] == clock}
                if input_port and not {"setup_rising", "hold_rising"} <= found:
                    faults.append(f"{corner}: {name} lacks setup_rising or hold_rising to {clock}")
                    continue
                if not input_port and not found & set(EDGES):
                    faults.append(f"{corner}: {name} lacks a clock-to-output arc from {clock}")
                    continue
                if corner == "typical":
                    continue
                latency = clock_latency(pins, clock)
                if latency is None:
                    faults.append(f"{corner}: {clock} has no clock tree paths")
                    continue
                for mode in entry.get("modes", ["func", "mbist", "shift", "tap"]):
                    timing = clock_in_mode(clocks, clock, mode)
                    if timing is None:
                        continue
                    period, hold_margin, setup_margin = timing
                    if f"{key}_ns" in entry:
                        low, high = (1000 * value for value in entry[f"{key}_ns"])
                    else:
                        low, high = (period * value / 100 for value in entry[f"{key}_pct"])
                    check = checks[0] if corner == "slow" else checks[1]
                    value = arc_value(pins[name], check, clock, period)
                    if not input_port:
                        value *= 1 + OCV_DERATE if corner == "slow" else 1 - OCV_DERATE
                    if corner == "slow":
                        room = period - setup_margin - high - latency - value if input_port else \
                            period - setup_margin - high - (value - latency)
                    else:
                        room = latency + low - hold_margin - value if input_port else \
                            (value - latency) + low - hold_margin
                    budgets += 1
                    if room < least[0]:
                        least = (room, f"{corner} {mode} {check} {name}")
                    if room < 0:
                        faults.append(f"{corner} {mode}: {name} misses its budget by {-room:.1f} ps "
                                      f"({check} arc {value:.1f} ps, insertion {latency:.1f} ps)")

    # FLAT FIGURES
    compared = 0
    worst = {"looser": (0.0, ""), "tighter": (0.0, "")}
    differences = []
    for corner, path in zip(("slow", "fast"), args.ports):
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            faults.append(f"{path} has no port figures")
        for row in rows:
            name = row["port"]
            if row["note"]:
                notes.append(f"{corner}: {name} {row['check']} not compared, {row['note']}")
                continue
            if name not in views[corner]:
                faults.append(f"{corner}: {name} has a flat {row['check']} figure and no pin in the view")
                continue
            value = arc_value(views[corner][name], row["check"], row["clock"], float(row["period"]))
            flat = float(row["ps"])
            if value is None:
                faults.append(f"{corner}: {name} has a flat {row['check']} of {flat:.1f} ps and no such arc to {row['clock']}")
                continue
            compared += 1
            # positive where the arc promises more than the flat run gives
            looser = OPTIMISTIC_SIGN[row["check"]] * (value - flat)
            kind = "looser" if looser > 0 else "tighter"
            differences.append((corner, looser, f"{row['check']} {name}"))
            if abs(looser) > abs(worst[kind][0]):
                worst[kind] = (abs(looser), f"{corner} {row['check']} {name}")
            if abs(looser) > TOLERANCE_PS + TOLERANCE_SHARE * abs(flat):
                text = f"{corner}: {name} {row['check']} arc {value:.1f} ps, flat {flat:.1f} ps"
                (faults if kind == "looser" else notes).append(text + ("" if kind == "looser" else ", tighter"))

    print(f"{args.cell}: {len(lef)} signal pins, {budgets} budget checks, least room {least[0]:.1f} ps ({least[1]}), "
          f"{compared} arcs compared with the flat run")
    for kind, (size, where) in worst.items():
        print(f"{args.cell}: largest {kind} arc than flat {size:.1f} ps{f' ({where})' if where else ''}")
    for corner in ("slow", "fast"):
        for kind, sign in (("looser", 1), ("tighter", -1)):
            largest = sorted(((sign * size, where) for at, size, where in differences if at == corner and sign * size > 0),
                             reverse=True)[:3]
            print(f"{args.cell}: {corner}, three largest {kind}: " +
                  (", ".join(f"{where} {size:.2f} ps" for size, where in largest) if largest else "none"))
    notes.sort(key=lambda note: "tighter" not in note)
    for note in notes[:10]:
        print(f"NOTE  {note}")
    if len(notes) > 10:
        print(f"NOTE  and {len(notes) - 10} more")
    for fault in faults[:30]:
        print(f"MISS  {fault}")
    if len(faults) > 30:
        print(f"MISS  and {len(faults) - 30} more")
    print(f"{'FAIL' if faults else 'PASS'}  Liberty views of {args.cell}: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
