#!/usr/bin/env python3
"""Write damaged copies of a DEF, each with one pin fault that the pin check must report."""
import re
import sys
from pathlib import Path

source, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
with open(source) as handle:
    lines = handle.readlines()

start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END PINS"))
statements = []
for line in lines[start + 1:end]:
    if line.lstrip().startswith("- "):
        statements.append([])
    statements[-1].append(line)


def find(name):
    for statement in statements:
        if statement[0].split()[1] == name:
            return statement
    sys.exit(f"{source} has no pin {name}")


def write(fault, section):
    text = lines[:start] + [f"PINS {len(section)} ;\n"] + [line for statement in section for line in statement]
    with open(folder / f"{fault}.def", "w") as handle:
        handle.writelines(text + lines[end:])


def replaced(statement, pattern, replacement):
    text, count = re.subn(pattern, replacement, "".join(statement))
    if count != 1:
        sys.exit(f"{pattern} matches {count} times in {statement[0].strip()}")
    return text.splitlines(keepends=True)


# axi_awvalid one track east
moved = find("axi_awvalid")
shifted = replaced(moved, r"(PLACED|FIXED) \( (-?\d+) ", lambda match: f"{match[1]} ( {int(match[2]) + 96} ")
write("moved", [shifted if statement is moved else statement for statement in statements])

# smp_valid left out
write("removed", [statement for statement in statements if statement is not find("smp_valid")])

# a copy of irq under a name the design does not have
extra = [line.replace("irq", "irq_spare") for line in find("irq")]
write("extra", statements + [extra])

# scan_en on M6 instead of M4
layer = find("scan_en")
write("layer", [replaced(layer, r"LAYER M4 ", "LAYER M6 ") if statement is layer else statement
                for statement in statements])

# no PINS section at all
with open(folder / "no_pins.def", "w") as handle:
    handle.writelines(lines[:start] + lines[end + 1:])

print(f"pin faults written to {folder}")
