#!/usr/bin/env python3
"""The flat runs on each level's own parasitics and on the merged ones, side by side: the worst slack
of each region, the worst slew and capacitance, and for each group of followed nets its worst figures
and the nets that changed most. A missing or unread figure fails the run."""

import argparse
import csv
import sys

REGIONS = ["worst", "top", "into", "out", "within"]
faults = []


def fault(text):
    faults.append(text)
    print(f"MISS  {text}")


def figures(path):
    try:
        with open(path) as file:
            return dict(line.rstrip("\n").split("\t", 1) for line in file if "\t" in line)
    except OSError as error:
        fault(f"{path}: {error}")
        return {}


def nets(path):
    try:
        with open(path) as file:
            return {(row["group"], row["net"]): row for row in csv.DictReader(file, delimiter="\t")}
    except OSError as error:
        fault(f"{path}: {error}")
        return {}


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", required=True, help="folder of the run on each level's own parasitics")
    parser.add_argument("--merged", required=True, help="folder of the run on merged parasitics")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=5, help="nets listed for each group")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for mode in args.modes:
        for corner in args.corners:
            own = figures(f"{args.own}/{mode}.{corner}.tsv")
            merged = figures(f"{args.merged}/{mode}.{corner}.tsv")
            check = merged.get("check", own.get("check", "?"))
            lines.append(f"{mode} {corner} ({check})")
            lines.append(f"  {'figure':<34} {'own':>9} {'merged':>9} {'change':>8}")
            for region in REGIONS:
                key = f"{region}_ps"
                a, b = number(own.get(key)), number(merged.get(key))
                if own.get(key) == "none" and merged.get(key) == "none":
                    continue
                if a is None or b is None:
                    fault(f"{mode} {corner}: {key} is {own.get(key)} on own and {merged.get(key)} on merged parasitics")
                    continue
                lines.append(f"  {region + ' slack (ps)':<34} {a:>+9.1f} {b:>+9.1f} {b - a:>+8.1f}")
            for kind, unit in (("slew", "ps"), ("capacitance", "fF")):
                a, b = number(own.get(f"{kind}_worst")), number(merged.get(f"{kind}_worst"))
                if a is None or b is None:
                    fault(f"{mode} {corner}: no worst {kind}")
                    continue
                lines.append(f"  {'max ' + kind + ' (' + unit + ')':<34} {a:>9.2f} {b:>9.2f} {b - a:>+8.2f}"
                             f"  at {merged.get(kind + '_pin')}, {merged.get(kind + '_over')} over {merged.get(kind + '_limit')}")

            own_nets = nets(f"{args.own}/{mode}.{corner}.nets.tsv")
            merged_nets = nets(f"{args.merged}/{mode}.{corner}.nets.tsv")
            if set(own_nets) != set(merged_nets):
                fault(f"{mode} {corner}: the two runs follow different nets "
                      f"({len(set(own_nets) - set(merged_nets))} only on own, {len(set(merged_nets) - set(own_nets))} only on merged)")
            groups = sorted({group for group, _ in merged_nets})
            if not groups:
                fault(f"{mode} {corner}: no followed nets")
            for group in groups:
                keys = [key for key in merged_nets if key[0] == group and key in own_nets]
                rows = []
                for key in keys:
                    slew_a, slew_b = number(own_nets[key]["slew_ps"]), number(merged_nets[key]["slew_ps"])
                    slack_a, slack_b = number(own_nets[key]["slack_ps"]), number(merged_nets[key]["slack_ps"])
                    rows.append((key[1], slew_a, slew_b, slack_a, slack_b))
                worst_slew = [max((row[index] for row in rows if row[index] is not None), default=None) for index in (1, 2)]
                worst_slack = [min((row[index] for row in rows if row[index] is not None), default=None) for index in (3, 4)]
                lines.append(f"  {group} ({len(rows)} nets)")
                if None not in worst_slew:
                    lines.append(f"    {'worst slew (ps)':<32} {worst_slew[0]:>9.1f} {worst_slew[1]:>9.1f} "
                                 f"{worst_slew[1] - worst_slew[0]:>+8.1f}")
                if None not in worst_slack:
                    lines.append(f"    {'worst ' + check + ' slack (ps)':<32} {worst_slack[0]:>+9.1f} {worst_slack[1]:>+9.1f} "
                                 f"{worst_slack[1] - worst_slack[0]:>+8.1f}")
                slew_changes = sorted((row for row in rows if None not in row[1:3]), key=lambda row: row[1] - row[2])
                slack_changes = sorted((row for row in rows if None not in row[3:5]), key=lambda row: row[4] - row[3])
                if slew_changes:
                    mean = sum(row[2] - row[1] for row in slew_changes) / len(slew_changes)
                    lines.append(f"    mean slew change {mean:+.2f} ps; largest slew rises (own -> merged):")
                    for name, slew_a, slew_b, _, _ in slew_changes[:args.count]:
                        lines.append(f"      {name:<60} {slew_a:7.1f} -> {slew_b:7.1f}")
                if slack_changes:
                    lines.append(f"    largest {check} slack losses (own -> merged):")
                    for name, _, _, slack_a, slack_b in slack_changes[:args.count]:
                        lines.append(f"      {name:<60} {slack_a:+7.1f} -> {slack_b:+7.1f}")
            lines.append("")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"comparison failed: {len(faults)} faults")
        sys.exit(1)
    print(f"comparison written: {args.out}")


if __name__ == "__main__":
    main()
