#!/usr/bin/env python3
"""How the extraction of the partition changes with its place and orientation alone, with no wire of the
top near it. A DEF of a top that holds one copy of the partition and nothing else is written for each
case, laid flat by scripts/flat_def.py and extracted by flow/lib/rcx.tcl, as the flat timing across the
levels does; each copy's nets are then set against the partition's own extraction at the origin, N.
The case 'N at the origin' must give the partition's own file again, or the run fails.

    scripts/rcx_position.py --partition build/htp_way/final.def --out build/rcx_position

TECH_LEF, SC_LEFS, MACRO_LEFS and PLATFORM_DIR come from the environment, as for flow/lib/rcx.tcl."""

import argparse
import os
import re
import statistics
import subprocess
import sys

CASES = [("origin_N", 0, 0, "N"), ("origin_FS", 0, 0, "FS"), ("up_1.08um_N", 0, 1080, "N"), ("up_0.018um_N", 0, 18, "N")]


def fake_top(partition_text, name, x, y, orient, lift):
    """A top DEF with one copy of the partition, its own vias and rules, and one net a port."""
    head = partition_text[:partition_text.index("\nVIAS ") + 1]
    head = head.replace(re.search(r"^DESIGN (\S+) ;", head, re.M).group(0), f"DESIGN {name} ;", 1)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", head)
    head = head.replace(die.group(0), f"DIEAREA ( 0 0 ) ( {die.group(1)} {int(die.group(2)) + lift} ) ;")
    design = re.search(r"^DESIGN (\S+) ;", partition_text, re.M).group(1)
    section = lambda key: partition_text[partition_text.index(f"\n{key} ") + 1:partition_text.index(f"END {key}") + len(f"END {key}")]
    pins = section("PINS")
    ports = re.findall(r"^\s*- (\S+) \+ NET \S+(.*)$", pins, re.M)
    nets = []
    for port, rest in ports:
        if "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest:
            continue
        nets.append(port)
    # A port whose net inside carries a rule joins a top net of the same rule.
    rules = {}
    for statement in re.findall(r"^\s*- [^;]*;", section("NETS"), re.M | re.S):
        rule = re.search(r"NONDEFAULTRULE (\S+)", statement.split("+ ROUTED")[0])
        if rule:
            for port in re.findall(r"\( PIN (\S+) \)", statement):
                rules[port] = rule.group(1)
    lines = [head.rstrip("\n"), section("VIAS"), section("NONDEFAULTRULES"),
             "COMPONENTS 1 ;", f"    - u {design} + FIXED ( {x} {y} ) {orient} ;", "END COMPONENTS",
             "SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS",
             f"NETS {len(nets)} ;"]
    lines += [f"    - {port} ( u {port} )" + (f" + NONDEFAULTRULE {rules[port]}" if port in rules else "") + " ;" for port in nets]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def spef_nets(path, prefix=""):
    """Total capacitance and the sum of resistances of each net, by name."""
    names, caps, ress = {}, {}, {}
    mapping = False
    net = None
    in_res = False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            mapping = True
            continue
        if mapping:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words:
                mapping = False
        if line.startswith("*D_NET"):
            words = line.split()
            net = names.get(words[1], words[1])
            caps[net] = float(words[2])
            ress[net] = 0.0
            in_res = False
        elif line.startswith("*RES"):
            in_res = True
        elif line.startswith("*END"):
            in_res = False
            net = None
        elif in_res and net is not None:
            words = line.split()
            if len(words) >= 4:
                ress[net] += float(words[3])
    if prefix:
        caps = {name[len(prefix):]: value for name, value in caps.items() if name.startswith(prefix)}
        ress = {name[len(prefix):]: value for name, value in ress.items() if name.startswith(prefix)}
    return caps, ress


def run(command, log, env=None):
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env).returncode
    return status


def extract(def_path, spef_path, log, threads):
    env = dict(os.environ, RCX_DEF=def_path, RCX_SPEF=spef_path)
    status = run(["openroad", "-exit", "-no_splash", "-threads", str(threads), "flow/lib/rcx.tcl"], log, env)
    text = open(log).read()
    if status != 0 or "RCX DONE" not in text or re.search(r"^\[(WARNING|ERROR)", text, re.M):
        print(f"FAILED  extraction of {def_path}, see {log}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's routed DEF")
    parser.add_argument("--out", required=True, help="a folder for the DEFs, SPEF files and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flat-def", default="scripts/flat_def.py", help="the flat DEF writer under test")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.partition).read()
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()

    own = os.path.join(args.out, "own.spef")
    extract(args.partition, own, os.path.join(args.out, "own.log"), args.threads)
    own_caps, own_ress = spef_nets(own)

    failed = False
    for name, x, y, orient in CASES:
        top = os.path.join(args.out, f"top_{name}.def")
        flat = os.path.join(args.out, f"flat_{name}.def")
        with open(top, "w") as file:
            file.write(fake_top(text, f"case_{name.replace('.', '_')}", x, y, orient, y))
        status = run([sys.executable, args.flat_def, "--top", top, "--partition", args.partition, "--lef", *lefs,
                      "--corridor-layer", "M6", "--under-layer", "M5", "--out", flat,
                      "--nets", os.path.join(args.out, f"nets_{name}.tsv")], os.path.join(args.out, f"flat_{name}.log"))
        if status != 0:
            print(f"FAILED  flat DEF of {name}, see {args.out}/flat_{name}.log")
            sys.exit(1)
        spef = os.path.join(args.out, f"{name}.spef")
        extract(flat, spef, os.path.join(args.out, f"rcx_{name}.log"), args.threads)
        caps, ress = spef_nets(spef, "u/")
        common = [net for net in caps if net in own_caps]
        total_own = sum(own_caps[net] for net in common)
        total = sum(caps[net] for net in common)
        change = [(caps[net] - own_caps[net]) / own_caps[net] * 100 for net in common if own_caps[net] > 0]
        equal_r = sum(1 for net in common if abs(ress[net] - own_ress[net]) <= 1e-9 * max(1.0, own_ress[net]))
        print(f"{name}: {len(common)} nets inside; total capacitance {(total / total_own - 1) * 100:+.2f}%, "
              f"median {statistics.median(change):+.2f}%, single nets {min(change):+.1f}% to {max(change):+.1f}%; "
              f"resistance equal on {equal_r}")
        differ = sum(1 for value in change if value != 0.0)
        print(f"  {differ} nets differ in capacitance, {len(own_caps) - len(common)} of the partition's nets are ports or missing")
        # At the origin, N, the copy is the partition itself: only the nets beside a port's pin shape,
        # which the flat DEF draws as a wire, may differ, and by a trace.
        if name == "origin_N" and (not common or equal_r != len(common) or max(abs(value) for value in change) > 0.01):
            print("FAILED  the copy at the origin, N, does not give the partition's own extraction")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
