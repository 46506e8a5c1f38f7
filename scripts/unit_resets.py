#!/usr/bin/env python3
"""Find every register that the synchronized resets feed and write the list, with RTL or netlist paths, as a header."""
import argparse
import os
import re
import sys

from scan_trace import plain, read_netlist

SYNCHRONIZER = "mrfc_reset_sync"
FABRIC_PIN = "frst_n"

instance_pattern = re.compile(r"\b(mrfc_\w+)\s+(u_\w+)\s*\((.*?)\);", re.S)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\w+)\s*\)")


def source(path):
    with open(path) as text:
        return re.sub(r"//[^\n]*", "", text.read())


def uses(text, name):
    """Uses of a signal, leaving out port names in connections."""
    return len(re.findall(r"(?<!\.)\b%s\b" % name, text))


def find_registers(rtl):
    """Unit reset registers as (path, pin)."""
    top = source(os.path.join(rtl, "mrfc.sv"))
    instances = [(module, name, connection_pattern.findall(body))
                 for module, name, body in instance_pattern.findall(top)]

    # synchronized reset nets and the pins behind them
    pins = {}
    for module, name, connections in instances:
        if module == SYNCHRONIZER:
            ports = dict(connections)
            pins[ports["rst_sync_n"]] = ports["rst_async_n"]
    if sorted(pins.values()) != ["frst_n", "rst_n"]:
        sys.exit("unit_resets: expected one synchronizer for rst_n and one for frst_n, found %s" % pins)

    registers = []
    for net, pin in pins.items():
        # a net used in mrfc.sv beyond its declaration and its connections could feed logic that the list misses
        connected = [(module, name, port) for module, name, connections in instances if module != SYNCHRONIZER
                     for port, signal in connections if signal == net]
        if uses(top, net) != 2 + len(connected):
            sys.exit("unit_resets: %s is used in mrfc.sv other than by a unit port" % net)

        for module, name, port in connected:
            unit = source(os.path.join(rtl, module + ".sv"))
            found = re.findall(r"^\s*(\w+)\s*<=\s*!\s*%s\s*;" % port, unit, re.M)
            if not found or uses(unit, port) != 1 + len(found):
                sys.exit("unit_resets: %s.%s (%s) feeds more than a unit reset register" % (name, port, net))
            registers += [("%s.%s" % (name, register), pin) for register in found]
    return registers


def netlist_paths(registers, netlist_file):
    """The inverted output net of each register's flop, since every register maps to a flop with a QN output."""
    instances = read_netlist(netlist_file)
    paths = []
    for path, _ in registers:
        pattern = re.compile(re.escape(path) + r"(?![\w.\[])")
        flops = [name for name, (cell, pins) in instances.items()
                 if pattern.match(name) and re.match(r"^(DFFHQN|SDFH)", cell) and "QN" in pins]
        if len(flops) != 1:
            sys.exit("unit_resets: %d flops in the netlist for %s" % (len(flops), path))
        paths.append("!dut.\\%s " % plain(instances[flops[0]][1]["QN"]))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--netlist")
    parser.add_argument("header")
    arguments = parser.parse_args()

    registers = find_registers(arguments.rtl)
    if arguments.netlist:
        paths = netlist_paths(registers, arguments.netlist)
    else:
        paths = ["dut." + path for path, _ in registers]

    with open(arguments.header, "w") as header:
        header.write("localparam int UNITS = %d;\n" % len(registers))
        names = ", ".join('"%s"' % path for path, _ in registers)
        header.write("localparam string UNIT_NAME [UNITS] = '{%s};\n" % names)
        fabric = ", ".join(str(int(pin == FABRIC_PIN)) for _, pin in registers)
        header.write("localparam bit UNIT_FABRIC [UNITS] = '{%s};\n" % fabric)
        header.write("wire [UNITS-1:0] unit_reset;\n")
        for index, path in enumerate(paths):
            header.write("assign unit_reset[%d] = %s;\n" % (index, path))
    for path, pin in registers:
        print("%s follows %s" % (path, pin))


if __name__ == "__main__":
    main()
