import argparse
import collections
import csv
import glob
import math
import os
import re
import sys
import textwrap
import tomllib

import numpy
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle

RAILS = ("VDD", "VSS")
VERTICAL = {"M5": True, "M6": False, "M7": True, "M8": False, "M9": True}

parser = argparse.ArgumentParser(description="static drop map and strap currents from the sign-off ir check")
parser.add_argument("ir_dir", help="folder with NET.voltage.csv, NET.current.csv and NET.log of each rail")
parser.add_argument("def_file", help="final DEF of the layout that was judged")
parser.add_argument("png_file")
parser.add_argument("--config", help="sign-off configuration whose power.sources are the bumps")
parser.add_argument("--title", required=True)
parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
parser.add_argument("--bin", type=float, default=1.0, help="map resolution in um")
parser.add_argument("--window", type=float, default=12.5, help="half width in um of the neighbourhood of a point")
parser.add_argument("--at", type=float, nargs=2, action="append", default=[], metavar=("X", "Y"),
                    help="also list the straps around this point")
args = parser.parse_args()


def fail(message):
    sys.exit(f"drop_map: {message}")


def read_supply(log_file):
    if not os.path.exists(log_file):
        fail(f"{log_file} is missing")
    with open(log_file) as text:
        for line in text:
            found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                return float(found.group(1))
    fail(f"{log_file} gives no supply voltage")


def read_voltages(csv_file):
    if not os.path.exists(csv_file):
        fail(f"{csv_file} is missing")
    names, xs, ys, volts = [], [], [], []
    with open(csv_file, newline="") as text:
        reader = csv.reader(text)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{csv_file}: unexpected columns {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"{csv_file} line {reader.line_num} is not read: {row}")
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        fail(f"{csv_file} holds no node")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_lef_sizes(lef_dir):
    sizes = {}
    blocks = set()
    for lef in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        with open(lef) as text:
            for line in text:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                if master and re.match(r"\s*CLASS BLOCK", line):
                    blocks.add(master)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return {master: size for master, size in sizes.items() if master in blocks}


# die, macros and supply straps from the DEF
def read_def(def_file, sizes):
    die = None
    units = 1000.0
    macros = []
    straps = []
    section = None
    net = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(found.group(3)) / units
                    y = int(found.group(4)) / units
                    macros.append((found.group(1).replace("\\", ""), found.group(2), x, y, x + width, y + height))
            elif section == "specialnets":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                found = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if found and found.group(1) in VERTICAL and int(found.group(2)) > 0:
                    layer = found.group(1)
                    half = int(found.group(2)) / units / 2
                    x0, y0 = int(found.group(3)) / units, int(found.group(4)) / units
                    x1 = x0 if found.group(5) == "*" else int(found.group(5)) / units
                    y1 = y0 if found.group(6) == "*" else int(found.group(6)) / units
                    if VERTICAL[layer]:
                        if x0 != x1:
                            continue
                        straps.append((net, layer, x0, half, min(y0, y1), max(y0, y1)))
                    else:
                        if y0 != y1:
                            continue
                        straps.append((net, layer, y0, half, min(x0, x1), max(x0, x1)))
    if die is None:
        fail(f"{def_file} has no DIEAREA")
    if not macros:
        fail(f"{def_file}: no macro of {sorted(sizes)} is placed")
    return die, macros, straps


# Each row of NET.current.csv is one resistor of the solved grid: its two nodes (layer, x, y in um) and
# the magnitude of its current in A, which the log's maximum current confirms.
def read_strap_currents(csv_file, straps):
    if not os.path.exists(csv_file):
        fail(f"{csv_file} is missing")
    by_line = collections.defaultdict(list)
    for index, (_, layer, centre, half, low, high) in enumerate(straps):
        by_line[layer].append((centre - half, centre + half, low, high, index))
    segments = collections.defaultdict(list)
    largest = (0.0, "")
    with open(csv_file, newline="") as text:
        reader = csv.reader(text)
        header = next(reader)
        if len(header) != 7 or not header[6].startswith("Current"):
            fail(f"{csv_file}: unexpected columns {header}")
        for row in reader:
            if len(row) != 7:
                fail(f"{csv_file} line {reader.line_num} is not read: {row}")
            current = abs(float(row[6]))
            if current > largest[0]:
                place = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
                largest = (current, f"{place} ({float(row[1]):.1f}, {float(row[2]):.1f}) to ({float(row[4]):.1f}, {float(row[5]):.1f})")
            layer = row[0]
            if layer != row[3] or layer not in by_line:
                continue
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            across, along0, along1 = (x0, y0, y1) if VERTICAL[layer] else (y0, x0, x1)
            for lower, upper, low, high, index in by_line[layer]:
                if lower - 1e-3 <= across <= upper + 1e-3 and low - 1e-3 <= min(along0, along1) and max(along0, along1) <= high + 1e-3:
                    segments[index].append((min(along0, along1), max(along0, along1), current))
                    break
    return segments, largest


def read_bumps(config_file):
    if not os.path.exists(config_file):
        fail(f"{config_file} is missing")
    with open(config_file, "rb") as text:
        power = tomllib.load(text).get("power", {})
    bumps = {}
    for rail in RAILS:
        columns = collections.defaultdict(list)
        for _, x, y in power.get("sources", {}).get(rail, []):
            columns[x].append(y)
        centres = []
        for x, ys in columns.items():
            ys.sort()
            run = [ys[0]]
            for y in ys[1:] + [None]:
                if y is not None and y - run[-1] <= 2.5:
                    run.append(y)
                    continue
                centres.append((x, (run[0] + run[-1]) / 2))
                if y is not None:
                    run = [y]
        bumps[rail] = centres
    return bumps


def short_name(instance):
    found = re.match(r"u_(\w+)\.g_\w+\[(\d+)\]", instance)
    if not found:
        return instance
    unit = {"rate": "cost", "fifo0": "fifo0.", "fifo1": "fifo1.", "map": "map"}.get(found.group(1), found.group(1))
    return f"{unit}{found.group(2)}" if unit.endswith(".") else f"{unit} {found.group(2)}"


def where(x, y, macros):
    distances = []
    for name, _, x0, y0, x1, y1 in macros:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        distances.append((math.hypot(dx, dy), short_name(name), (x0, y0, x1, y1)))
    distances.sort()
    return distances


# inputs
sizes = read_lef_sizes(args.lef_dir)
if not sizes:
    fail(f"no macro abstract in {args.lef_dir}")
die, macros, straps = read_def(args.def_file, sizes)
supply = read_supply(os.path.join(args.ir_dir, "VDD.log"))
bumps = read_bumps(args.config) if args.config else {}

# drop of every pin, in mV
maps = {}
worst = {}
macro_drops = {}
macro_names = {macro[0] for macro in macros}
for rail in RAILS:
    names, xs, ys, volts = read_voltages(os.path.join(args.ir_dir, f"{rail}.voltage.csv"))
    drops = (supply - volts if rail == "VDD" else volts) * 1000.0
    peak = int(numpy.argmax(drops))
    worst[rail] = (drops[peak], xs[peak], ys[peak], names[peak])
    columns = int(math.ceil((die[2] - die[0]) / args.bin))
    rows = int(math.ceil((die[3] - die[1]) / args.bin))
    column = numpy.clip(((xs - die[0]) / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die[1]) / args.bin).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, drops)
    flat[numpy.isinf(flat)] = numpy.nan
    maps[rail] = flat.reshape(rows, columns)

    # the file gives each macro a single supply point
    plain = [name.replace("\\", "") for name in names]
    macro_drops[rail] = {name: drop for name, drop in zip(plain, drops) if name in macro_names}
    if len(macro_drops[rail]) != len(macro_names):
        fail(f"{rail}: {len(macro_drops[rail])} of {len(macro_names)} macros have a supply point")

# picture
limit_mv = supply * 1000.0 * args.limit / 100.0
top = max(1.1 * limit_mv, max(value[0] for value in worst.values()))
colours = matplotlib.colormaps["inferno_r"]
figure, axes = pyplot.subplots(1, 2, figsize=(9.0, 6.4), sharey=True, layout="constrained")
for axis, rail in zip(axes, RAILS):
    image = axis.imshow(maps[rail], origin="lower", extent=(die[0], die[2], die[1], die[3]),
                        cmap=colours, vmin=0.0, vmax=top, interpolation="nearest")
    for name, _, x0, y0, x1, y1 in macros:
        drop = macro_drops[rail].get(name)
        face = colours(drop / top) if drop is not None else "none"
        axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=face, edgecolor="#1f5fbf", linewidth=1.0))
        label = short_name(name) if drop is None else f"{short_name(name)}  {drop:.1f}"
        axis.text((x0 + x1) / 2, (y0 + y1) / 2, label, color="#0b2f6b", fontsize=6.5,
                  ha="center", va="center", rotation=90 if y1 - y0 > 2 * (x1 - x0) else 0,
                  bbox={"boxstyle": "square,pad=0.1", "facecolor": "white", "edgecolor": "none", "alpha": 0.7})
    if rail in bumps:
        axis.plot([x for x, _ in bumps[rail]], [y for _, y in bumps[rail]], "s", markersize=5,
                  markerfacecolor="none", markeredgecolor="#2a9d3a", markeredgewidth=1.0, label=f"{rail} bumps")
        axis.legend(loc="upper right", fontsize=7, framealpha=0.8)
    drop, x, y, _ = worst[rail]
    axis.plot(x, y, "x", color="#00b4ff", markersize=9, markeredgewidth=2)
    axis.annotate(f"worst {drop:.1f} mV", (x, y), xytext=(x + 22, y - 14), fontsize=8, color="#003a70",
                  bbox={"boxstyle": "round,pad=0.2", "facecolor": "white", "edgecolor": "none", "alpha": 0.85},
                  arrowprops={"arrowstyle": "-", "color": "#003a70"})
    axis.set_title(f"{rail}, worst {100 * drop / (supply * 1000):.2f}% at ({x:.1f}, {y:.1f})", fontsize=10)
    axis.set_xlim(die[0], die[2])
    axis.set_ylim(die[1], die[3])
    axis.set_xlabel("x (um)")
axes[0].set_ylabel("y (um)")
bar = figure.colorbar(image, ax=list(axes), shrink=0.9)
bar.set_label(f"static drop (mV), limit {limit_mv:.1f} mV (line); a macro shows its supply point")
bar.ax.axhline(limit_mv, color="#00b4ff", linewidth=1.5)
figure.suptitle(textwrap.fill(args.title, 100), fontsize=10)
figure.savefig(args.png_file, dpi=100)
pyplot.close(figure)

# worst point, its neighbours and the straps around it
def report_point(rail, x, y, rail_straps, segments):
    for distance, macro, box in where(x, y, macros)[:3]:
        inside = "inside" if distance == 0.0 else f"{distance:.1f} um from"
        print(f"  {inside} {macro} ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})")
    for bump_x, bump_y in sorted(bumps.get(rail, []), key=lambda bump: math.hypot(bump[0] - x, bump[1] - y))[:4]:
        print(f"  bump at ({bump_x:.2f}, {bump_y:.2f}), {math.hypot(bump_x - x, bump_y - y):.1f} um away")
    print(f"  straps within {args.window} um, with their largest current within {args.window} um along them, and along the whole strap")
    print(f"  {'layer':5} {'strap':>12} {'near (mA)':>10} {'at':>8} {'whole strap (mA)':>17} {'at':>8}")
    for layer in VERTICAL:
        rows = []
        for index, (_, strap_layer, centre, half, low, high) in enumerate(rail_straps):
            if strap_layer != layer or not segments.get(index):
                continue
            across, along = (x, y) if VERTICAL[layer] else (y, x)
            if abs(centre - across) > args.window + half:
                continue
            near = [segment for segment in segments[index] if segment[1] >= along - args.window and segment[0] <= along + args.window]
            if not near:
                continue
            best_near = max(near, key=lambda segment: segment[2])
            best = max(segments[index], key=lambda segment: segment[2])
            axis_name = "x" if VERTICAL[layer] else "y"
            rows.append((best_near[2], f"{axis_name} {centre:.3f}", (best_near[0] + best_near[1]) / 2, best[2], (best[0] + best[1]) / 2))
        for near_current, label, near_at, whole_current, whole_at in sorted(rows, reverse=True)[:4]:
            print(f"  {layer:5} {label:>12} {1000 * near_current:10.3f} {near_at:8.1f} {1000 * whole_current:17.3f} {whole_at:8.1f}")


for rail in RAILS:
    drop, x, y, name = worst[rail]
    print(f"{rail}: worst {drop:.2f} mV ({100 * drop / (supply * 1000):.3f}%) at ({x:.3f}, {y:.3f}), pin of {name}")
    ranked = sorted(macro_drops[rail].items(), key=lambda item: -item[1])
    print("  macros: " + ", ".join(f"{short_name(name)} {value:.1f}" for name, value in ranked) + " (mV)")

    rail_straps = [strap for strap in straps if strap[0] == rail]
    if not rail_straps:
        fail(f"{args.def_file} has no strap of {rail} on {', '.join(VERTICAL)}")
    segments, largest = read_strap_currents(os.path.join(args.ir_dir, f"{rail}.current.csv"), rail_straps)
    print(f"  largest resistor current of the rail: {1000 * largest[0]:.3f} mA, {largest[1]}")
    report_point(rail, x, y, rail_straps, segments)
    for point_x, point_y in args.at:
        print(f"{rail} at ({point_x:.3f}, {point_y:.3f})")
        report_point(rail, point_x, point_y, rail_straps, segments)
