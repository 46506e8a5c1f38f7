#!/usr/bin/env python3
"""Peak resident memory of a command's whole process tree, sampled from /proc."""

import argparse
import os
import subprocess
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def children_table():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree_kb(root):
    parents = children_table()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/statm") as statm:
                total += int(statm.read().split()[1]) * PAGE_KB
        except OSError:
            pass
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    peak_at = 0.0
    while process.poll() is None:
        used = tree_kb(process.pid)
        if used > peak:
            peak = used
            peak_at = time.time() - start
        time.sleep(args.every)
    wall = time.time() - start

    with open(args.out, "w") as out:
        out.write(f"command: {' '.join(command)}\n")
        out.write(f"exit: {process.returncode}\n")
        out.write(f"wall: {wall:.0f} s\n")
        out.write(f"peak: {peak / 1048576:.1f} GiB at {peak_at:.0f} s, sampled every {args.every:g} s\n")
    print(f"peak memory {peak / 1048576:.1f} GiB, wall {wall:.0f} s: {args.out}")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
