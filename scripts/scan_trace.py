#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_out back to scan_in and write its length and parity."""
import re
import sys

CHAINS = 8

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Instances of a flat netlist as name: (cell, {pin: net})."""
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = instance_pattern.match(statement)
        if match:
            cell, name, body = match.groups()
            instances[plain(name)] = (cell, {pin: plain(net) for pin, net in pin_pattern.findall(body) if net})
    return instances


def read_record(path):
    """Chains as the stitching recorded them, first flop nearest scan_in."""
    chains = [[] for _ in range(CHAINS)]
    with open(path) as record:
        next(record)
        for line in record:
            chain, position, name = line.rstrip("\n").split("\t")
            chains[int(chain)].append(name.replace("\\", ""))
    return chains


def path_drivers(instances):
    """Nets driven by the cells that may sit on a scan path, with the kind of cell."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDFH"):
            kind, output = "flop", "QN"
        elif re.match(r"^(BUF|HB)", cell):
            kind, output = "buffer", "Y"
        elif re.match(r"^(INV|CKINV)", cell):
            kind, output = "inverter", "Y"
        else:
            continue
        if output in pins:
            drivers[pins[output]] = (kind, name)
    return drivers


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_trace.py NETLIST SCAN_CHAINS.tsv OUT.svh")
    netlist_file, record_file, header_file = sys.argv[1:]
    instances = read_netlist(netlist_file)
    drivers = path_drivers(instances)
    recorded = read_record(record_file)

    lengths = []
    inversions = []
    failed = False
    for chain in range(CHAINS):
        net = "scan_out[%d]" % chain
        flops = []
        counts = {"buffer": 0, "inverter": 0}
        seen = set()
        while net != "scan_in[%d]" % chain:
            if net in seen or net not in drivers:
                print("chain %d: net %s is not driven by a scan flop, buffer or inverter" % (chain, net))
                failed = True
                break
            seen.add(net)
            kind, name = drivers[net]
            pins = instances[name][1]
            if kind == "flop":
                flops.append(name)
                net = pins.get("SI", "")
            else:
                counts[kind] += 1
                net = pins.get("A", "")
        flops.reverse()
        invert = (len(flops) + counts["inverter"]) % 2
        lengths.append(len(flops))
        inversions.append(invert)
        print("chain %d: %d flops, %d buffers, %d inverters, %s" % (
            chain, len(flops), counts["buffer"], counts["inverter"], "inverted" if invert else "not inverted"))
        if flops != recorded[chain]:
            differ = [position for position, pair in enumerate(zip(flops, recorded[chain])) if pair[0] != pair[1]]
            print("chain %d: the netlist differs from the stitching record (%d flops recorded, first difference at %d)" % (
                chain, len(recorded[chain]), differ[0] if differ else min(len(flops), len(recorded[chain]))))
            failed = True

    if failed:
        sys.exit(1)
    with open(header_file, "w") as header:
        header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
        header.write("localparam bit CHAIN_INVERT [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inversions))))


if __name__ == "__main__":
    main()
