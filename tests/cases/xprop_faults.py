#!/usr/bin/env python3
"""Write a copy of a netlist in which the registers behind axi_awvalid and irq have lost their reset."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_trace import read_netlist  # noqa: E402

netlist_file, output_file = sys.argv[1:]
instances = read_netlist(netlist_file)
with open(netlist_file) as netlist:
    text = netlist.read()


def reference(name):
    return "\\" + name + " " if re.search(r"\W", name) else name


def connect(text, name, pin, net):
    start = re.search(r"^\s*\w+\s+" + re.escape(reference(name)) + r"\s*\(", text, re.M).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)",
                               lambda match: "." + pin + "(" + reference(net) + ")", text[start:end])
    if count != 1:
        sys.exit("%s has no pin %s" % (name, pin))
    print("%s/%s now reads %s" % (name, pin, net))
    return text[:start] + statement + text[end:]


drivers = {}
for name, (cell, pins) in instances.items():
    if re.match(r"^(DFFHQN|SDFH)", cell) and "QN" in pins:
        drivers[pins["QN"]] = name
    elif re.match(r"^(BUF|HB|INV)", cell) and "Y" in pins:
        drivers[pins["Y"]] = name

# each register feeds back its own output, as a register without reset would hold its state
for port in ("axi_awvalid", "irq"):
    net = port
    while net in drivers and not re.match(r"^(DFFHQN|SDFH)", instances[drivers[net]][0]):
        net = instances[drivers[net]][1]["A"]
    if net not in drivers:
        sys.exit("no register found behind %s" % port)
    flop = drivers[net]
    text = connect(text, flop, "D", instances[flop][1]["QN"])

with open(output_file, "w") as output:
    output.write(text)
