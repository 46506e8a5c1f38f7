#!/usr/bin/env python3
"""Wall time of every testbench run in RTL and on both netlists, from the logs of a sign-off run."""
import glob
import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: run_times.py SIGNOFF_FOLDER TIMEOUT_SECONDS TITLE")
folder, timeout, title = sys.argv[1], float(sys.argv[2]), sys.argv[3]
wall = re.compile(r"walltime ([0-9.]+) s")


def seconds(path):
    text = open(path, errors="replace").read()
    found = wall.findall(text)
    if not found:
        sys.exit("no wall time in " + path)
    return float(found[-1])


rtl = {}
for path in glob.glob(os.path.join(folder, "bench", "run.*.log")):
    rtl[os.path.basename(path)[4:-4]] = seconds(path)
if not rtl:
    sys.exit("no testbench logs in " + folder)

gates = {}
for netlist in ("synth", "final"):
    logs = glob.glob(os.path.join(folder, "gatesim", netlist, "run.*.log"))
    if not logs:
        sys.exit("no gate-level logs of the %s netlist in %s" % (netlist, folder))
    for path in logs:
        name, start = os.path.basename(path)[4:-4].rsplit(".", 1)
        gates.setdefault(name, {}).setdefault(netlist, []).append(seconds(path))

if set(gates) != set(rtl):
    sys.exit("runs differ between the testbench and the gate-level logs")
for name in rtl:
    for netlist in ("synth", "final"):
        if len(gates[name].get(netlist, [])) != 4:
            sys.exit("%s on the %s netlist has %d starts, not 4" % (name, netlist, len(gates[name].get(netlist, []))))

print(title)
print("-" * len(title))
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - run")
print("     - RTL (s)")
print("     - synthesized netlist, longest of 4 starts (s)")
print("     - final netlist, longest of 4 starts (s)")
longest = ("", 0.0)
for name in sorted(rtl, key=lambda run: -max(gates[run]["final"] + gates[run]["synth"])):
    worst = max(gates[name]["synth"] + gates[name]["final"])
    if worst > longest[1]:
        longest = (name, worst)
    print("   * - ``%s``" % name)
    print("     - %.2f" % rtl[name])
    print("     - %.1f" % max(gates[name]["synth"]))
    print("     - %.1f" % max(gates[name]["final"]))
print()
print("The longest gate-level run is ``%s`` at %.1f s, %.0f%% of the %s s time-out."
      % (longest[0], longest[1], 100 * longest[1] / timeout, format(round(timeout), ",")))
