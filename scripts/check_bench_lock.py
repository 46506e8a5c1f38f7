#!/usr/bin/env python3
"""Compare the testbench with the locked one, which judges every level of the block.

The lock file lists a sha256 for every file under tb/ but its notes (.rst) and the list of open items (tb/pending, whose
rows change as items close), and for the bench section of each design file,
hashed as JSON with sorted keys. A file there that the lock does not list is a change too.
With --write the lock file is written from the tree (its generator).
"""
import argparse
import glob
import hashlib
import json
import os
import sys

DESIGNS = ["design.json", "designs/mrfc_1g2.json"]


def entries(root):
    found = {}
    for path in sorted(glob.glob(os.path.join(root, "tb", "*"))):
        if path.endswith(".rst") or os.path.basename(path) == "pending":
            continue
        found[os.path.relpath(path, root)] = hashlib.sha256(open(path, "rb").read()).hexdigest()
    for name in DESIGNS:
        bench = json.load(open(os.path.join(root, name)))["bench"]
        text = json.dumps(bench, sort_keys=True, separators=(",", ":")).encode()
        found[name + ":bench"] = hashlib.sha256(text).hexdigest()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lock", help="lock file, sha256 and name a line")
    parser.add_argument("--root", default=".", help="tree to compare (the repository)")
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()

    found = entries(arguments.root)
    if arguments.write:
        with open(arguments.lock, "w") as lock:
            lock.write("# testbench locked at Release 1.0.2; written by scripts/check_bench_lock.py --write\n")
            for name, digest in found.items():
                lock.write("%s  %s\n" % (digest, name))
        return 0

    locked = {}
    for number, line in enumerate(open(arguments.lock), 1):
        if line.startswith("#") or not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 64:
            print("MISS: %s:%d: unreadable line" % (arguments.lock, number))
            return 1
        locked[parts[1]] = parts[0]
    if not locked:
        print("MISS: %s lists nothing" % arguments.lock)
        return 1

    misses = []
    for name in sorted(set(locked) | set(found)):
        if name not in found:
            misses.append("%s is locked but missing" % name)
        elif name not in locked:
            misses.append("%s is not in the lock" % name)
        elif locked[name] != found[name]:
            misses.append("%s differs from the locked testbench" % name)
    for miss in misses:
        print("MISS: " + miss)
    if misses:
        return 1
    print("testbench as locked: %d entries" % len(locked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
