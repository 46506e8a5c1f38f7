#!/usr/bin/env python3
"""Write damaged copies of a final DEF with spare cells: every spare cluster at the AW pins removed, a reserve flop without its
hold delay cell, and a spare flop clocked from a leaf of the register block but left off the chains."""
import re
import sys
from pathlib import Path

source, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
with open(source) as handle:
    lines = handle.readlines()


def section(name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"{source} has no {name} section")
    statements = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            statements.append([])
        statements[-1].append(line)
    return start, end, statements


components_start, components_end, components = section("COMPONENTS")
nets_start, nets_end, nets = section("NETS")


def name_of(statement):
    return statement[0].split()[1]


def write(fault, left_out, net_statements):
    kept = [statement for statement in components if name_of(statement) not in left_out]
    text = (lines[:components_start] + [f"COMPONENTS {len(kept)} ;\n"] + [line for s in kept for line in s]
            + lines[components_end:nets_start] + [f"NETS {len(net_statements)} ;\n"]
            + [line for s in net_statements for line in s] + lines[nets_end:])
    with open(folder / f"{fault}.def", "w") as handle:
        handle.writelines(text)


# spare clusters with their places; a reserve cluster is one with a second hold delay cell
clusters = {}
for statement in components:
    match = re.match(r"(spare_c\d+)_(\w+)$", name_of(statement))
    place = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", "".join(statement))
    if match and place:
        clusters.setdefault(match.group(1), {})[match.group(2)] = (int(place.group(1)), int(place.group(2)))
reserves = sorted(cluster for cluster, cells in clusters.items() if "hold1" in cells)
if not reserves:
    sys.exit(f"{source} holds no reserve cluster")
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "".join(lines[:components_start]))
north = int(die.group(4)) - 15000

# every cluster whose flops lie within 15 um of the north edge, with its tie nets, since a grid cluster there also
# counts toward the reserve's aim
aw = [cluster for cluster, cells in clusters.items() if "ff0" in cells and cells["ff0"][1] > north]
if not any(cluster in reserves for cluster in aw):
    sys.exit("no reserve cluster lies at the north edge")
gone = {f"{cluster}_{kind}" for cluster in aw for kind in clusters[cluster]}
ties = {f"{cluster}_{rail}" for cluster in aw for rail in ("lo", "hi")}
write("no_aw_reserve", gone, [statement for statement in nets if name_of(statement) not in ties])


def without(statement, pattern):
    text, count = re.subn(pattern, "", "".join(statement))
    if count != 1:
        sys.exit(f"{pattern} matches {count} times in the net {name_of(statement)}")
    return text.splitlines(keepends=True)


# the first reserve cluster's hold0 left out
lonely = f"{reserves[0]}_hold0"
tie = f"{reserves[0]}_lo"
write("lonely_flop", {lonely},
      [without(statement, rf"\( {lonely} A \) ?") if name_of(statement) == tie else statement for statement in nets])

# the first reserve flop taken from its tie to the clock leaf of a read data register, with no chain link
flop = f"{reserves[0]}_ff0"
leaf = next((statement for statement in nets
             if re.search(r"\( u_regs\.u_ahb\.ahb_hrdata\S* CLK \)", "".join(statement))), None)
if leaf is None:
    sys.exit("no read data register is clocked in the DEF")
clocked = []
for statement in nets:
    if name_of(statement) == tie:
        statement = without(statement, rf"\( {flop} CLK \) ?")
    elif statement is leaf:
        statement = [re.sub(r"^(\s*- \S+ )", rf"\1( {flop} CLK ) ", statement[0])] + statement[1:]
    clocked.append(statement)
write("clocked_spare", set(), clocked)

print(f"spare faults written to {folder}: {' '.join(aw)} removed, {lonely} removed, {flop} on {name_of(leaf)}")
