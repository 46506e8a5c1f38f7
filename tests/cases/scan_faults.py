#!/usr/bin/env python3
"""Write a copy of the final netlist with two scan faults that only a shift simulation can see."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_trace import read_netlist, read_record  # noqa: E402

netlist_file, record_file, output_file = sys.argv[1:]
instances = read_netlist(netlist_file)
chains = read_record(record_file)
with open(netlist_file) as netlist:
    text = netlist.read()


def tie_low(text, name, pin):
    reference = "\\" + name + " " if re.search(r"\W", name) else name + " "
    start = re.search(r"^\s*\w+\s+" + re.escape(reference) + r"\s*\(", text, re.M).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", "." + pin + "(1'b0)", text[start:end])
    if count != 1:
        sys.exit("%s has no pin %s" % (name, pin))
    print("%s/%s tied low" % (name, pin))
    return text[:start] + statement + text[end:]


# a scan flop of chain 2 whose scan enable is lost, so it captures its functional input while shifting
text = tie_low(text, chains[2][1200], "SE")

# a clock gate on chain 5 whose test enable is lost, so its flops shift only when the functional enable happens to be high
drivers = {pins["GCLK" if cell.startswith("ICG") else "Y"]: name
           for name, (cell, pins) in instances.items()
           if re.match(r"^(ICG|BUF|INV|CKINV|HB)", cell) and ("GCLK" in pins or "Y" in pins)}
gate = None
for flop in chains[5][1200:]:
    net = instances[flop][1]["CLK"]
    while net in drivers:
        cell, pins = instances[drivers[net]]
        if cell.startswith("ICG"):
            gate = drivers[net]
            break
        net = pins["A"]
    if gate:
        break
if not gate:
    sys.exit("no gated flop found on chain 5")
text = tie_low(text, gate, "SE")

with open(output_file, "w") as output:
    output.write(text)
