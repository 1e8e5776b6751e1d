#!/usr/bin/env python3
"""Chooses how the equivalence job reads an unknown value of the reference.

equiv_findings.py LISTED FOUND prints 'free' or 'dont_care' for the job's golden_x key.

FOUND is what 'gatesyn ref --findings' wrote. Its findings of the kinds x, z, undriven,
full_case and parallel_case, and its warnings that a read gives x in simulation, are the places
where the reference holds an unknown value. LISTED is the project's list of those places, each
with the reason that no run from reset reaches it. With no such finding and an empty list the
job keeps golden_x: free. With the found places equal to the listed ones it takes dont_care, so
that each listed x may be any value. A found place that is not listed, or a listed place that is
no longer found, stops the job: the list is then out of date, and a new unknown is never let off
unseen.
"""
import sys

KINDS = ("x", "z", "undriven", "full_case", "parallel_case")
X_WARNING = "simulation gives x"


def places(lines):
    found = set()
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind = line.split(None, 1)[0]
        if kind in KINDS or (kind == "warning" and X_WARNING in line):
            found.add(line)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_findings.py LISTED FOUND")
    with open(sys.argv[1]) as listed_file:
        listed_lines = listed_file.read().splitlines()
    with open(sys.argv[2]) as found_file:
        found_lines = found_file.read().splitlines()
    listed = places(listed_lines)
    for line in listed_lines:
        if line.strip() and not line.startswith("#") and line.strip() not in listed:
            sys.exit("equiv_findings.py: listed line of no known kind: " + line.strip())
    found = places(found_lines)
    new = sorted(found - listed)
    gone = sorted(listed - found)
    for line in new:
        print("unknown value of the reference, not listed: " + line, file=sys.stderr)
    for line in gone:
        print("listed unknown value no longer found: " + line, file=sys.stderr)
    if new or gone:
        sys.exit(1)
    print("dont_care" if found else "free")


if __name__ == "__main__":
    main()
