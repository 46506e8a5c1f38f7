#!/usr/bin/env python3
"""Print the worst setup and hold paths of a sign-off run's timing reports as reStructuredText tables.

Reads OUT/timing/MODE/CORNER/{setup,hold}.rpt of every mode and corner, keeps each path's start, end and slack, and
lists the N worst of each kind over all of them, a path timed alike in several modes once with its modes.
"""
import argparse
import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            found.append((start.group(1), end.group(1), 1000 * float(slack.group(1))))
        elif start or end:
            raise ValueError("%s: a path without start, end or slack" % report)
    if not found:
        raise ValueError("%s: no path" % report)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="the sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    tables = {}
    for kind in ("setup", "hold"):
        reports = sorted((arguments.out / "timing").glob("*/*/%s.rpt" % kind))
        if not reports:
            print("worst_paths: no %s report under %s" % (kind, arguments.out), file=sys.stderr)
            return 1
        merged = {}
        for report in reports:
            mode, corner = report.parent.parent.name, report.parent.name
            for start, end, slack in paths(report):
                key = (start, end, corner, round(slack, 1))
                merged.setdefault(key, []).append(mode)
        rows = sorted(merged.items(), key=lambda item: item[0][3])[: arguments.count]
        tables[kind] = rows

    for kind, rows in tables.items():
        title = kind.capitalize()
        print(title)
        print("-" * len(title))
        print()
        cells = [("rank", "start", "end", "corner", "mode", "slack")]
        for rank, ((start, end, corner, slack), modes) in enumerate(rows, 1):
            cells.append((str(rank), "``%s``" % start, "``%s``" % end, corner, ", ".join(sorted(set(modes))), "%.1f" % slack))
        widths = [max(len(row[i]) for row in cells) for i in range(6)]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        for number, row in enumerate(cells):
            print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
            if number == 0:
                print(rule)
        print(rule)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
