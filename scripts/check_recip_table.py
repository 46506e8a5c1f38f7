#!/usr/bin/env python3
"""Hold every entry of the weight-reciprocal table in the RTL to the specification's formula."""
import re
import sys

ENTRIES = 512

path = sys.argv[1] if len(sys.argv) > 1 else "rtl/mrfc_recip_table.sv"
entries = {}
for number, line in enumerate(open(path), 1):
    match = re.match(r"\s*9'd(\d+):\s*recip\s*=\s*17'd(\d+);\s*$", line)
    if not match:
        continue
    index, value = int(match.group(1)), int(match.group(2))
    if index in entries:
        print("MISS: entry %d appears twice (line %d)" % (index, number))
        sys.exit(1)
    entries[index] = value

wrong = 0
for index in range(ENTRIES):
    # entry n - 512 holds floor(2^26 / (n + 1)) for the normalized weight sum n
    weight_sum = ENTRIES + index
    expected = 2 ** 26 // (weight_sum + 1)
    if index not in entries:
        print("MISS: entry %d is missing" % index)
        wrong += 1
    elif entries[index] != expected:
        print("MISS: entry %d is %d, the formula gives %d" % (index, entries[index], expected))
        wrong += 1
extra = sorted(set(entries) - set(range(ENTRIES)))
if extra:
    print("MISS: entries beyond the table: %s" % extra[:5])
    wrong += 1
if wrong:
    sys.exit(1)
print("recip table: %d entries equal floor(2^26 / (n + 1))" % ENTRIES)
