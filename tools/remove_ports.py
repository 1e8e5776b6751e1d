#!/usr/bin/env python3
import re
import sys

# remove_ports.py PORT... < netlist.v > copy.v turns the named outputs of the module into wires.
ports = set(sys.argv[1:])
text = sys.stdin.read()
head, _, body = text.partition(");")

names = [name.strip() for name in head[head.index("(") + 1:].split(",")]
kept = [name for name in names if name not in ports]
missing = ports - set(names)
if missing:
    sys.exit("remove_ports.py: no port " + ", ".join(sorted(missing)))

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\S+);$")


def rewrite(line):
    match = declaration.match(line)
    if match and match.group(3) in ports:
        return match.group(1) + "wire" + match.group(2) + match.group(3) + ";"
    return line


module = head[:head.index("(") + 1]
lines = [rewrite(line) for line in body.split("\n")]
sys.stdout.write(module + ",\n    ".join(kept) + ");" + "\n".join(lines))
