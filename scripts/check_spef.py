#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    sys.exit(f"SPEF CHECK ERROR: {text}")


# Escaped names lose their backslashes on both sides, so that \u_a.b[3] and u_a\.b\[3\] compare equal.
def plain(name):
    return name.replace("\\", "")


# NETLIST
# The connections of every net: instance pins as instance:pin, bit by bit, and the top's ports.
TOKEN = re.compile(r"\\\S+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[(){},.;:]")


def tokens(path):
    with open(path) as file:
        for line in file:
            for token in TOKEN.findall(line):
                yield token


def bits(expression, buses):
    """The nets of a connection expression, most significant bit first."""
    nets = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if token[0].isdigit():
            nets.append(None)
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(expression) and expression[index + 1].startswith("["):
            select = expression[index + 1].strip("[] ").split(":")
            if len(select) == 1:
                nets.append(f"{name}[{int(select[0])}]")
            else:
                high, low = int(select[0]), int(select[1])
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            index += 2
            continue
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(name)
        index += 1
    return nets


def read_netlist(path, module):
    stream = tokens(path)
    connections = defaultdict(set)
    instances = set()
    ports = set()
    buses = {}
    found = False
    for token in stream:
        if token == "module":
            found = next(stream) == module
            for item in stream:
                if item == ";":
                    break
            continue
        if not found:
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            statement = []
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            width = None
            if statement and statement[0].startswith("["):
                high, low = (int(value) for value in statement[0].strip("[] ").split(":"))
                width = (high, low)
                statement = statement[1:]
            for name in statement:
                if name == ",":
                    continue
                name = plain(name)
                if width:
                    buses[name] = width
                if token != "wire":
                    ports.update([name] if not width else
                                 [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)])
            continue
        if token in ("assign",):
            fail(f"{path}: assign statements are not read")
        # An instance: CELL NAME ( .PIN(expression), ... );
        cell, name = token, plain(next(stream))
        if next(stream) != "(":
            fail(f"{path}: cannot read the instance {name} of {cell}")
        instances.add(name)
        depth = 1
        pin = None
        expression = []
        for item in stream:
            if item == "(":
                depth += 1
                if depth == 2:
                    expression = []
                    continue
            elif item == ")":
                depth -= 1
                if depth == 1:
                    nets = bits(expression, buses)
                    for position, net in enumerate(nets):
                        if net is None:
                            continue
                        label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                        connections[net].add(f"{name}:{label}")
                    continue
                if depth == 0:
                    break
            elif depth == 1 and item == ".":
                pin = plain(next(stream))
                continue
            if depth >= 2:
                expression.append(item)
        if next(stream) != ";":
            fail(f"{path}: no ';' after the instance {name}")
    if not instances:
        fail(f"{path} has no module {module} with instances")
    for port in ports:
        connections[port].add(port)
    return connections, instances


# SPEF
def read_spef(path):
    names = {}
    design = None
    nets = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*DESIGN":
                design = words[1].strip('"')
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                if net in nets:
                    fail(f"{path}: net {net} has two *D_NET sections")
                nets[net] = set()
                section = None
            elif head == "*CONN":
                section = "conn"
            elif head in ("*CAP", "*RES"):
                section = None
            elif head == "*END":
                net = None
            elif section == "map" and head.startswith("*"):
                names[head] = words[1]
            elif section == "conn" and head in ("*I", "*P"):
                pin = words[1]
                if head == "*I":
                    instance, _, name = pin.rpartition(":")
                    pin = f"{plain(names.get(instance, instance))}:{plain(name)}"
                else:
                    pin = plain(names.get(pin, pin))
                nets[net].add(pin)
    if design is None or not nets:
        fail(f"{path} has no *DESIGN or no *D_NET")
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    args = parser.parse_args()

    connections, instances = read_netlist(args.netlist, args.module)
    loaded = {net for net, pins in connections.items() if len(pins) >= 2}
    failed = 0
    for path in args.spef:
        design, nets = read_spef(path)
        faults = []
        if design != args.module:
            faults.append(f"*DESIGN is {design}, not {args.module}")
        for net in sorted(set(nets) - set(connections)):
            faults.append(f"net {net} is not in the netlist")
        for net in sorted(loaded - set(nets)):
            faults.append(f"net {net} has {len(connections[net])} connections in the netlist and no *D_NET")
        for net in sorted(set(nets) & set(connections)):
            if nets[net] != connections[net]:
                extra = sorted(nets[net] - connections[net])
                missing = sorted(connections[net] - nets[net])
                faults.append(f"net {net}: only in the SPEF {extra[:4]}, only in the netlist {missing[:4]}")
        print(f"{path}: {len(nets)} nets, {sum(len(pins) for pins in nets.values())} connections; "
              f"netlist {len(connections)} nets, {len(loaded)} with two or more connections")
        for fault in faults[:20]:
            print(f"MISS  {fault}")
        if len(faults) > 20:
            print(f"MISS  and {len(faults) - 20} more")
        print(f"{'FAIL' if faults else 'PASS'}  {path} against {args.netlist}: {len(faults)} faults")
        failed += bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
