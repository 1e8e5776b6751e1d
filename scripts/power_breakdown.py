#!/usr/bin/env python3
"""Breakdown of a level's sign-off power by kind and by unit, at the workload's power window.

Reads what a sign-off run wrote (power/instances.tsv, power/power.tcl for the Liberty files,
activity/activity.tcl for each pin's toggle density), the level's final netlist and, if given, the
register clock-pin split that scripts/power_split.tcl writes. Combinational cells are given to the
unit of the registers, macros or ports that their fanout reaches, split evenly where it reaches
several; the units are named by the register-name patterns below.

    scripts/power_breakdown.py --level htp_way --signoff build/signoff/htp_way \
        --netlist build/htp_way/final.v [--split build/power/htp_way] [--tsv OUT]

It fails (exit 1) on a missing file, on an instance of the netlist without a power row or the other
way round, on a cell without a Liberty direction, and when the kinds do not add up to the total.
"""
import argparse
import collections
import gzip
import json
import re
import sys

# Units by the name of a register, macro or port that the logic feeds. First match wins.
UNITS = {
    "htp_way": [
        (r"^g_sram\[\d\]\.u_sram\.u_macro$", "SRAM macros"),
        (r"^rst_n_q", "reset register"),
        (r"^u_hash\.", "hash settings"),
        (r"^p2_row", "hash"),
        (r"^u_layouts\.", "layout table"),
        (r"^p2_layout", "layout read"),
        (r"^u_mbist\.", "memory BIST"),
        (r"^u_word_update\.", "merge (holding word)"),
        (r"^p4_slot_key", "slot byte shifters (P3)"),
        (r"^p4_slot_action", "slot byte shifters (P3)"),
        (r"^p4_word", "word held for the candidate (P3)"),
        (r"^cand_|^port:cand_", "compare and slot select (P4)"),
        (r"^p1_|^port:bc_", "input register (P1)"),
        (r"^p2_", "P2 registers"),
        (r"^p3_", "P3 registers"),
        (r"^p4_", "P4 registers"),
        (r"^bist_hold|^port:bist", "BIST ownership"),
        (r"^port:scan|^g_scan", "scan"),
        (r".", "other"),
    ],
    "htp_top": [
        (r"^u_way\d\b", "partitions"),
        (r"^u_key_ingress\.", "key ingress (formats, byte shifters)"),
        (r"^format_", "key-format table"),
        (r"^u_stash\.", "stash"),
        (r"^u_cand_merge\.", "candidate merge"),
        (r"^u_column\[\d\]\.", "broadcast and column registers"),
        (r"^u_move_engine\.", "move engine"),
        (r"^u_ahb_slave\.|^port:ahb", "AHB slave"),
        (r"^u_tap\.|^port:t", "TAP"),
        (r"^u_bist_ctrl\.", "BIST control"),
        (r"^u_core_reset|^u_result_reset|^port:rst", "resets"),
        (r"^port:res_|^res_", "result port"),
        (r"^port:key_|^k1_", "key port"),
        (r"^port:scan", "scan"),
        (r".", "other"),
    ],
}


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_directions(paths):
    """cell -> {pin: direction} from Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with opener(path) as handle:
            for line in handle:
                m = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    cells.setdefault(cell, {})
                    continue
                m = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if m and cell:
                    pin = m.group(2)
                    continue
                m = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if m and cell and pin:
                    cells[cell][pin] = m.group(1)
                    pin = None
    return cells


def parse_netlist(path):
    """Instances as (name, cell, {pin: [nets]}) and the ports with their directions."""
    text = open(path).read()
    ports = {}
    for m in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        for name in m.group(3).split(","):
            ports[name.strip()] = m.group(1)
    instances = []
    for m in re.finditer(r"^ (\w+) (\\\S+ |\w+ )\s*\((.*?)\);", text, re.S | re.M):
        cell, name, conns = m.group(1), m.group(2).strip(), m.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", conns, re.S):
            value = pm.group(2).strip()
            if value.startswith("{"):
                nets = [n.strip() for n in value.strip("{}").split(",")]
            else:
                nets = [value] if value else []
            pins[pm.group(1)] = [n[1:].strip() if n.startswith("\\") else n for n in nets if n]
        instances.append((name, cell, pins))
    assigns = []
    for m in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns.append((m.group(1).lstrip("\\"), m.group(2).lstrip("\\")))
    return instances, ports, assigns


def base_port(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--level", required=True, choices=sorted(UNITS))
    ap.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--split", help="folder of scripts/power_split.tcl's reports")
    ap.add_argument("--tsv", help="write the unit table here too")
    args = ap.parse_args()
    faults = []

    power_tcl = open(f"{args.signoff}/power/power.tcl").read()
    m = re.search(r"set ::so::libs \[list (.*?)\]\n", power_tcl)
    if not m:
        print("FAILED  no Liberty list in power.tcl"); return 1
    libs = re.findall(r"\"([^\"]+)\"", m.group(1))
    directions = liberty_directions(libs)

    power = {}
    with open(f"{args.signoff}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"FAILED  instances.tsv header {header}"); return 1
        for line in handle:
            f = line.rstrip("\n").split("\t")
            power[f[0]] = (f[1], float(f[2]), float(f[3]), float(f[4]), float(f[5]))

    activity = {}
    with open(f"{args.signoff}/activity/activity.tcl") as handle:
        for line in handle:
            am = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if am:
                name = am.group(1).replace("\\", "")
                activity[name] = float(am.group(2))
    clock_density = activity.get("clk")
    if not clock_density:
        print("FAILED  no activity on the clk port"); return 1
    frequency = clock_density / 2.0

    instances, ports, assigns = parse_netlist(args.netlist)
    names = {i[0] for i in instances}
    missing = [n for n in names if n not in power]
    extra = [n for n in power if n not in names]
    if missing:
        faults.append(f"{len(missing)} netlist instances without a power row, e.g. {missing[:3]}")
    # Fill and tap cells stand only in the layout, and draw no power.
    extra = [n for n in extra if not (re.match(r"(FILLER|TAPCELL|DECAP)", power[n][0]) and power[n][4] == 0.0)]
    if extra:
        faults.append(f"{len(extra)} power rows not in the netlist, e.g. {extra[:3]}")

    # Drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell, pins in instances:
        pin_dirs = directions.get(cell)
        if pin_dirs is None:
            faults.append(f"no Liberty cell {cell}")
            continue
        for pin, nets in pins.items():
            d = pin_dirs.get(pin)
            if d is None:
                faults.append(f"no direction of {cell}/{pin}")
                continue
            for net in nets:
                if d == "output":
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    alias = collections.defaultdict(list)
    for left, right in assigns:
        alias[right].append(left)

    def is_register(cell):
        return bool(re.match(r"(SDF|DFF|DHL|DLL|ICG|fakeram|htp_way)", cell))

    def is_clock_cell(name, cell):
        return name.startswith("clkbuf_") or name.startswith("clkload") or cell.startswith("ICG")

    cell_of = {name: cell for name, cell, _ in instances}
    pins_of = {name: pins for name, cell, pins in instances}
    rules = [(re.compile(p), u) for p, u in UNITS[args.level]]

    def unit_of(endpoint):
        for pattern, unit in rules:
            if pattern.search(endpoint):
                return unit
        return "other"

    # Forward cone of each combinational cell, to its endpoints' units (memoised, iterative)
    memo = {}
    fanout = {}

    def next_cells(name):
        if name in fanout:
            return fanout[name]
        outs = [n for pin, nets in pins_of[name].items()
                if directions[cell_of[name]].get(pin) == "output" for n in nets]
        nexts = []
        ends = set()
        for net in outs:
            targets = list(loads.get(net, []))
            for other in alias.get(net, []):
                targets += loads.get(other, [])
                if other in ports or base_port(other) in ports:
                    ends.add(unit_of("port:" + other))
            if net in ports or base_port(net) in ports:
                ends.add(unit_of("port:" + net))
            for load, pin in targets:
                lc = cell_of[load]
                if is_register(lc) or is_clock_cell(load, lc):
                    ends.add(unit_of(load))
                else:
                    nexts.append(load)
        fanout[name] = (nexts, ends)
        return fanout[name]

    def endpoints(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in memo:
                stack.pop()
                continue
            nexts, ends = next_cells(name)
            pending = [n for n in nexts if n not in memo and n not in stack]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            result = set(ends)
            for n in nexts:
                result |= memo.get(n, set())
            memo[name] = result or {"unloaded"}
        return memo[start]

    # Kinds
    totals = collections.Counter()
    by_unit = collections.Counter()
    leakage_vt = collections.Counter()
    kinds = collections.Counter()
    clocked = 0.0
    changed = 0.0
    register_count = 0
    split = {}
    if args.split:
        def read_json(path):
            rows = json.load(open(path))
            return {r["name"].replace("\\", ""): r["total"] for r in rows}
        as_run = read_json(f"{args.split}/registers.json")
        split = read_json(f"{args.split}/clock_pins.json")
        # The split's first report must give sign-off's own figures for the registers.
        ours = sum(as_run.values())
        theirs = sum(power[n][4] for n in as_run if n in power)
        unknown = [n for n in as_run if n not in power]
        if unknown or abs(ours - theirs) > 0.01 * theirs:
            faults.append(f"the split's registers give {ours * 1e3:.4f} mW, sign-off's {theirs * 1e3:.4f} mW"
                          f" ({len(unknown)} not in sign-off's table)")
    for name, cell, pins in instances:
        if name not in power:
            continue
        _, internal, switching, leakage, total = power[name]
        totals["total"] += total
        vt = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}.get(re.sub(r".*_75t", "", cell), "macro or block")
        leakage_vt[vt] += leakage
        if cell.startswith("fakeram"):
            kinds["SRAM macros"] += total
        elif cell.startswith("htp_way"):
            kinds["partitions (their own runs)"] += total
        elif name.startswith("clkbuf_") or name.startswith("clkload"):
            kinds["clock tree buffers: internal and leakage"] += internal + leakage
            kinds["clock nets: wires and clock-pin capacitance, switched by the tree"] += switching
        elif cell.startswith("ICG"):
            kinds["clock gates: internal and leakage"] += internal + leakage
            kinds["clock nets: wires and clock-pin capacitance, switched by the tree"] += switching
        elif re.match(r"(SDF|DFF|DHL|DLL)", cell):
            register_count += 1
            d_clk = activity.get(f"{name}.CLK", 0.0)
            q_pin = "QN" if "QN" in pins else "Q"
            d_q = activity.get(f"{name}.{q_pin}", 0.0)
            clocked += d_clk / (2.0 * frequency)
            changed += d_q / frequency
            if name in split:
                kinds["registers: clock pins' internal and leakage"] += split[name]
                kinds["registers: data (internal and output switching)"] += total - split[name]
            else:
                kinds["registers: internal, switching, leakage"] += total
            by_unit[unit_of(name) + " (registers)"] += total
        else:
            kinds["combinational"] += total
            if total == 0.0:
                continue
            ends = endpoints(name)
            for unit in ends:
                by_unit[unit] += total / len(ends)

    if args.split and not split:
        faults.append(f"no rows in {args.split}")
    if abs(sum(kinds.values()) - totals["total"]) > 1e-9 * max(1.0, totals["total"]):
        faults.append("the kinds do not add up to the total")

    mw = 1e3
    print(f"{args.level}: total {totals['total'] * mw:.3f} mW at {frequency / 1e9:.3f} GHz")
    print("\nBy kind (mW)")
    for k, v in sorted(kinds.items(), key=lambda kv: -kv[1]):
        print(f"  {v * mw:9.3f}  {k}")
    print("\nCombinational logic and registers by unit (mW)")
    for k, v in sorted(by_unit.items(), key=lambda kv: -kv[1]):
        print(f"  {v * mw:9.3f}  {k}")
    print("\nLeakage by threshold voltage (mW)")
    for k, v in sorted(leakage_vt.items(), key=lambda kv: -kv[1]):
        print(f"  {v * mw:9.4f}  {k}")
    print(f"\nRegisters: {register_count}; clocked per cycle {clocked:.0f}, changing value per cycle {changed:.0f}")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("# written by scripts/power_breakdown.py\nsection\titem\tmw\n")
            for k, v in kinds.items():
                out.write(f"kind\t{k}\t{v * mw:.4f}\n")
            for k, v in by_unit.items():
                out.write(f"unit\t{k}\t{v * mw:.4f}\n")
            for k, v in leakage_vt.items():
                out.write(f"leakage\t{k}\t{v * mw:.5f}\n")
            out.write(f"registers\tcount\t{register_count}\nregisters\tclocked_per_cycle\t{clocked:.1f}\n"
                      f"registers\tchanging_per_cycle\t{changed:.1f}\n")
    for fault in faults[:20]:
        print(f"FAILED  {fault}")
    if faults:
        return 1
    print("written" if args.tsv else "done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
