#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import check_partitions, read_chains, read_netlist, trace_back


# PARTITION PINS
# The chain file reader skips the partitions' bus pins, so each partition's scan_in and scan_out bits
# are read here. A scan_out bit becomes a driver of its own, named INSTANCE/scan_out[BIT].
def partition_pins(path, master, instances, drivers):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(rf"^\s*{master}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        for pin, expression in re.findall(r"\.(scan_in|scan_out)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
            nets = [net.strip().lstrip("\\") for net in expression.strip("{} \n").split(",")]
            for bit, net in enumerate(reversed(nets)):
                pins[(name, f"{pin}[{bit}]")] = net
                if pin == "scan_out":
                    driver = f"{name}/scan_out[{bit}]"
                    drivers[net] = (driver, "scan_out")
                    instances[driver] = (master, {})
    return pins


def check(chains, instances, drivers, pins):
    faults = []
    for chain in chains:
        index = chain["index"]
        previous = ("port", chain["in"])
        inversions = 0
        for element in chain["elements"]:
            name = element["instance"]
            if element["kind"] == "partition":
                pin = (name, f"scan_in[{element['chain']}]")
                if pin not in pins:
                    faults.append(f"chain {index}: {name} has no pin scan_in[{element['chain']}] in the netlist")
                    break
                net = pins[pin]
                after = ("instance", f"{name}/scan_out[{element['chain']}]")
                passed = element["inversions"]
            else:
                if name not in instances:
                    faults.append(f"chain {index}: {name} is not in the netlist")
                    break
                cell, connections = instances[name]
                net = connections.get("SI" if element["kind"] == "flop" else "D")
                if element["kind"] == "flop" and not cell.startswith("SDFH"):
                    faults.append(f"chain {index}: {name} is a {cell}, not a scan flop")
                after = ("instance", name)
                passed = 1 if element["kind"] == "flop" else 0
            source, found = trace_back(net, instances, drivers, index, name)
            if source != previous:
                faults.append(f"chain {index}: element {element['position']} ({name}) is fed from {source[1]}, "
                              f"the chain file says {previous[1]}")
                break
            inversions += found + passed
            previous = after
        else:
            source, found = trace_back(chain["out"], instances, drivers, index, chain["out"])
            inversions += found
            if source != previous:
                faults.append(f"chain {index}: {chain['out']} is fed from {source[1]}, not from {previous[1]}")
            elif inversions != chain["inversions"]:
                faults.append(f"chain {index}: {inversions} inversions in the netlist, {chain['inversions']} in the file")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-chains", help="the partition's chain file, for the top's chains")
    parser.add_argument("--partition", default="htp_way", help="the partition's module")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    instances, drivers = read_netlist(args.netlist)
    pins = {}
    if args.partition_chains:
        check_partitions(chains, read_chains(args.partition_chains))
        pins = partition_pins(args.netlist, args.partition, instances, drivers)
    faults = check(chains, instances, drivers, pins)

    lengths = [chain["length"] for chain in chains]
    lockups = sum(element["kind"] == "lockup" for chain in chains for element in chain["elements"])
    print(f"{args.chains}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches")
    for fault in faults:
        print(f"MISS  {fault}")
    print(f"{'FAIL' if faults else 'PASS'}  chains of {args.chains} against {args.netlist}: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
