#!/usr/bin/env python3
"""Hand-off table of the spare cells of a final DEF, with each reserve counted against its aim."""
import argparse
import glob
import os
import re
import sys

GATES = {
    "settings_gate": "u_regs.u_settings_gate.u_icg",
    "shadow_gate": "u_regs.u_shadow_gate.u_icg",
    "core_settings_gate": "u_regs.u_core.u_settings_gate.u_icg",
}
READ_DATA = "u_regs.u_ahb.ahb_hrdata"
AW_REGISTER = "u_axi.axi_awid"
AW_PINS = "axi_aw"
OTHER_GATES = ("nand", "nor", "inv", "buf", "aoi22", "xor")

# reserve aims: spares of a kind within a Manhattan distance (um) of their targets
GATE_FLOPS = 12
GATE_REACH = 30.0
READ_AO21 = 4
READ_OTHERS = 12
READ_REACH = 30.0
AW_FLOPS = 4
AW_INVERTERS = 4
AW_PIN_REACH = 15.0
AW_LEAF_REACH = 30.0
HOLD_REACH = 10.0

SPARE_NAME = re.compile(r"^spare_c(\d+)_(ff|nand|nor|inv|buf|hold|ao21|aoi22|xor|tiehi|tielo)(\d?)$")
TREE_CELL = re.compile(r"^(BUF|CKINV|INV)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_outputs(platform):
    """Output pins of every cell of the kit, by master."""
    outputs = {}
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not files:
        sys.exit(f"spare_table: no LEF files in {platform}/lef")
    for lef in files:
        master = pin = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs.setdefault(master, set()).add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def(path):
    """Components (name: master, x, y), pin centres and net connections of a DEF, in um."""
    scale = None
    components = {}
    pins = {}
    nets = {}
    section = None
    record = ""
    net = None
    in_connections = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
                continue
            if re.match(r"(COMPONENTS|PINS|NETS) \d+", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                record += " " + stripped
                if not stripped.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    words = record.split()
                    place = re.search(r"(?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", record)
                    if place:
                        components[plain(words[1])] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale)
                else:
                    name = plain(record.split()[1])
                    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
                    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
                    if shape and place:
                        corners = [transform(place.group(3), int(shape.group(i)), int(shape.group(i + 1))) for i in (1, 3)]
                        x = int(place.group(1)) + (corners[0][0] + corners[1][0]) / 2
                        y = int(place.group(2)) + (corners[0][1] + corners[1][1]) / 2
                        pins[name] = (x / scale, y / scale)
                record = ""
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    nets[net] = []
                    in_connections = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if in_connections:
                    head = stripped.split("+", 1)
                    nets[net] += [(plain(inst), pin) for inst, pin in CONNECTION.findall(head[0])]
                    if len(head) > 1 or stripped.endswith(";"):
                        in_connections = False
    if scale is None or not components or not nets:
        sys.exit(f"spare_table: {path} has no units, components or nets")
    return components, pins, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(place, places):
    return min((distance(place, other) for other in places), default=float("inf"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    outputs = read_outputs(args.platform)
    components, pins, nets = read_def(args.def_file)

    # every pin's net, and each net's driver (an instance, or a port for a net without one)
    pin_nets = {}
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                drivers.setdefault(net, ("port", pin))
                continue
            pin_nets[(inst, pin)] = net
            if inst in components and pin in outputs.get(components[inst][0], ()):
                drivers[net] = ("inst", inst)

    def master(inst):
        return components[inst][0]

    def place(inst):
        return components[inst][1:]

    def tied(net):
        driver = drivers.get(net)
        return driver is not None and driver[0] == "inst" and master(driver[1]).startswith("TIE")

    # the gate or port at the root of a leaf clock net, through the tree's buffers and inverters
    def clock_root(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                return net
            if not TREE_CELL.match(master(driver[1])):
                return driver[1]
            net = pin_nets.get((driver[1], "A"))
            if net is None:
                return None
        return None

    # leaves of released registers, by root
    leaf_drivers = {}
    roots = {}
    for inst, (cell, _, _) in components.items():
        if not cell.startswith("SDFH") or inst.startswith("spare_"):
            continue
        net = pin_nets.get((inst, "CLK"))
        if net is None or net not in drivers or drivers[net][0] != "inst":
            continue
        if net not in roots:
            roots[net] = clock_root(net)
            leaf_drivers.setdefault(roots[net], set()).add(place(drivers[net][1]))
    for key, gate in GATES.items():
        if gate not in leaf_drivers:
            sys.exit(f"spare_table: no leaf of {gate} found in {args.def_file}")
    aw_roots = {roots.get(pin_nets.get((inst, "CLK"))) for inst in components if inst.startswith(AW_REGISTER)}
    if len(aw_roots) != 1 or None in aw_roots:
        sys.exit(f"spare_table: the registers {AW_REGISTER}* have clock roots {sorted(map(str, aw_roots))}")
    ungated = leaf_drivers[aw_roots.pop()]
    read_data = [place(inst) for inst in components if inst.startswith(READ_DATA) and master(inst).startswith("SDFH")]
    aw_pins = [centre for name, centre in pins.items() if name.startswith(AW_PINS)]
    if not read_data or not aw_pins:
        sys.exit(f"spare_table: no {READ_DATA} register or {AW_PINS} pin in {args.def_file}")

    # spares, free while every input is on a tie net
    spares = []
    clusters = {}
    for inst, (cell, x, y) in components.items():
        match = SPARE_NAME.match(inst)
        if not match:
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), match.group(3)
        spares.append({"name": inst, "cluster": cluster, "kind": kind + index, "base": kind, "index": index,
                       "master": cell, "x": x, "y": y})
        clusters.setdefault(cluster, []).append(spares[-1])
    if not spares:
        sys.exit(f"spare_table: {args.def_file} holds no spare cells")
    inputs_of = {}
    for (inst, pin), net in pin_nets.items():
        if inst.startswith("spare_"):
            inputs_of.setdefault(inst, []).append((pin, net))
    for spare in spares:
        cell_outputs = outputs.get(spare["master"], set())
        own = [net for pin, net in inputs_of.get(spare["name"], []) if pin not in cell_outputs]
        spare["free"] = spare["base"] in ("tiehi", "tielo") or (bool(own) and all(tied(net) for net in own))
        spare["reserve_cluster"] = any(other["kind"] == "hold1" for other in clusters[spare["cluster"]])
        spare["reserves"] = []

    # reserves
    counts = {}

    def count(key, members):
        counts[key] = members
        for spare in members:
            spare["reserves"].append(key)

    free = [spare for spare in spares if spare["free"]]
    flops = [spare for spare in free if spare["base"] == "ff"]
    for key, gate in GATES.items():
        count(key, [spare for spare in flops if nearest((spare["x"], spare["y"]), leaf_drivers[gate]) <= GATE_REACH])
    count("read_data_ao21", [spare for spare in free if spare["base"] == "ao21" and
                             nearest((spare["x"], spare["y"]), read_data) <= READ_REACH])
    count("read_data_gates", [spare for spare in free if spare["base"] in OTHER_GATES and
                              nearest((spare["x"], spare["y"]), read_data) <= READ_REACH])
    count("aw_flops", [spare for spare in flops if nearest((spare["x"], spare["y"]), aw_pins) <= AW_PIN_REACH and
                       nearest((spare["x"], spare["y"]), ungated) <= AW_LEAF_REACH])
    count("aw_inverters", [spare for spare in free if spare["base"] == "inv" and
                           nearest((spare["x"], spare["y"]), aw_pins) <= AW_PIN_REACH])

    aims = [
        ("settings_gate", GATE_FLOPS, f"flops within {GATE_REACH:g} um of a leaf of {GATES['settings_gate']}"),
        ("shadow_gate", GATE_FLOPS, f"flops within {GATE_REACH:g} um of a leaf of {GATES['shadow_gate']}"),
        ("core_settings_gate", GATE_FLOPS, f"flops within {GATE_REACH:g} um of a leaf of {GATES['core_settings_gate']}"),
        ("read_data_ao21", READ_AO21, f"AO21 within {READ_REACH:g} um of a {READ_DATA} flop"),
        ("read_data_gates", READ_OTHERS, f"other gates within {READ_REACH:g} um of a {READ_DATA} flop"),
        ("aw_flops", AW_FLOPS, f"flops within {AW_PIN_REACH:g} um of an {AW_PINS}* pin and {AW_LEAF_REACH:g} um of an ungated clk leaf"),
        ("aw_inverters", AW_INVERTERS, f"inverters within {AW_PIN_REACH:g} um of an {AW_PINS}* pin"),
    ]

    # a hold delay cell of its own cluster beside each reserve flop
    lonely = []
    reserve_flops = [spare for spare in spares if spare["reserve_cluster"] and spare["base"] == "ff"]
    for spare in reserve_flops:
        partner = [other for other in clusters[spare["cluster"]] if other["kind"] == "hold" + spare["index"]]
        if not partner or distance((spare["x"], spare["y"]), (partner[0]["x"], partner[0]["y"])) > HOLD_REACH:
            lonely.append(spare["name"])

    start_cells = sum(1 for inst, (cell, _, _) in components.items()
                      if not inst.startswith("spare_") and not cell.startswith(("FILLER", "TAPCELL")))
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "spares.csv"), "w") as table:
        table.write("name,cluster,kind,master,x_um,y_um,cluster_use,state,reserves\n")
        for spare in sorted(spares, key=lambda one: (one["cluster"], one["kind"])):
            table.write("%s,c%02d,%s,%s,%.3f,%.3f,%s,%s,%s\n" % (
                spare["name"], spare["cluster"], spare["kind"], spare["master"], spare["x"], spare["y"],
                "reserve" if spare["reserve_cluster"] else "grid", "free" if spare["free"] else "used",
                " ".join(spare["reserves"])))

    lines = []
    reserve_clusters = sorted(cluster for cluster, members in clusters.items() if any(m["kind"] == "hold1" for m in members))
    lines.append(f"spares: {len(spares)} cells in {len(clusters)} clusters ({len(clusters) - len(reserve_clusters)} grid, "
                 f"{len(reserve_clusters)} reserve), {len(free)} free, "
                 f"{100.0 * len(spares) / start_cells:.2f}% of {start_cells} cells without fill and taps")
    for cluster in reserve_clusters:
        members = clusters[cluster]
        x = sum(m["x"] for m in members) / len(members)
        y = sum(m["y"] for m in members) / len(members)
        near = sorted({key for m in members for key in m["reserves"]})
        lines.append(f"reserve cluster c{cluster:02d} at ({x:.1f}, {y:.1f}) um: {' '.join(near) or 'no aim'}")
    misses = 0
    for key, aim, text in aims:
        found = len(counts[key])
        if found >= aim:
            lines.append(f"ok: {found} {text} (aim {aim})")
        else:
            misses += 1
            lines.append(f"MISS: {found} {text}, aim {aim}")
    if lonely:
        misses += 1
        lines.append(f"MISS: reserve flops without their hold delay cell within {HOLD_REACH:g} um: {' '.join(lonely)}")
    else:
        lines.append(f"ok: each of {len(reserve_flops)} reserve flops has its hold delay cell within {HOLD_REACH:g} um")
    for key in GATES:
        lines.append(f"{key}: " + " ".join(spare["name"] for spare in counts[key]))
    lines.append("aw_flops: " + " ".join(spare["name"] for spare in counts["aw_flops"]))
    lines.append(f"spare_table: {misses} misses" if misses else "spare_table: every reserve meets its aim")
    with open(os.path.join(args.out_dir, "spares_summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
