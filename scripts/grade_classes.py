#!/usr/bin/env python3
"""Group the endpoints that scripts/grade_timing.tcl reports by class and unit, and print reStructuredText tables."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# rate loop steps by cycle, after the specification's turnaround table, each with the registers that it writes
LOOP_STEPS = [
    ("-1", "row sums complete, SW and REFSTEP taken",
     r"u_rate\.(weight_sum|weight_width|row_refstep|row_sum|above_sum)\["),
    ("0", "last choice, e and n from SW",
     r"u_rate\.(table_index|table_shift)\[|u_choose\.(choice_\w+|hold|tile_valid|row_parity)[\[$]"
     r"|u_choose\.g_queue\[\d+\]\.data\[|u_choose\.u_choice_gate\."),
    ("1", "row bytes and u, RW from the table",
     r"u_rate\.(row_bytes|row_units|turn_pending|used_pending|table_recip|product_shift)[\[$]"),
    ("2", "S * RT and W * RW in carry-save form, B less 32u",
     r"u_rate\.(base_sum|base_carry|loop_negative|width_low|width_high|width_shift|remaining_bytes|loop_valid|loop_first"
     r"|coming_tiles|coming_rows|coming_recip|coming_plane|coming_first|rows_done\d|ratio_count|job_state|first_pending)[\[$]"
     r"|u_rate\.u_base_gate\."),
    ("3", "base, WR", r"u_rate\.(base|weight_recip)\["),
    ("4", "G in carry-save form", r"u_rate\.(g_sum|g_carry|base_delayed)\[|u_rate\.u_g_gate\."),
    ("5", "G", r"u_rate\.(g_value|g_first|g_refstep|g_valid)[\[$]"),
    ("6", "share + 2 in carry-save form", r"u_rate\.(share_sum|share_carry|share_valid)[\[$]|u_rate\.u_share_gate\."),
    ("7", "target of the first tile", r"u_rate\.(target_entry|target_write|target_count)[\[$]"),
]
BACKGROUND_STEPS = [
    ("row", "frame start, P and RT during the row",
     r"u_rate\.(u_multiply|u_divide|u_product_gate)\.|u_rate\.(coming_product|coming_negated|spare_start|reserve"
     r"|reserve_part|following_\w+|plane_tiles\d|coming_limit|coming_negative)[\[$]"),
    ("row", "weight reads and cost writes",
     r"u_rate\.(weight_entry|weight_count|weight_read|weight_write|write_entry|write_head|write_tail|read_\w+)[\[$]"),
]

GROUP_LABELS = {
    "axi_w_out": "AXI write data outputs (axi_w*)",
    "axi_other_out": "other AXI outputs",
    "axi_in": "AXI inputs",
    "mc_in": "pass-through entry (mc_in_*)",
    "mc_out": "pass-through exit (mc_out_*)",
    "smp_in": "sample port inputs",
    "smp_out": "sample port output (smp_ready)",
    "ahb_in": "AHB inputs",
    "ahb_out": "AHB outputs and irq",
    "sram_cost": "cost SRAM reads",
    "sram_fifo": "packing FIFO SRAM reads",
    "sram_map": "size-map SRAM reads",
    "crossing_clk_fclk": "crossings clk to fclk",
    "crossing_fclk_clk": "crossings fclk to clk",
    "scan_in": "scan_in (static)",
    "scan_out": "scan_out (static)",
    "static_in": "functional inputs (static)",
    "static_out": "functional outputs (static)",
    "reset_core": "rst_n",
    "reset_fabric": "frst_n",
    "loop_first_choice": "rate targets to the chooser",
    "axi_wready": "axi_wready",
    "axi_awready": "axi_awready",
    "smp_sideband": "sample sideband inputs",
    "axi_aw_out": "AXI write address outputs (axi_aw*)",
    "class_quant": "quantizer partial products",
    "class_rate": "rate controller",
    "class_axi": "AXI master internal",
    "class_pack": "packer",
}

STAGES = {
    "place": "at placement, with ideal clocks",
    "cts": "after the tree, with placement parasitics",
    "final": "on the routed layout",
}


def ps(seconds):
    return seconds * 1e12


def read_checks(path):
    if not path.exists():
        sys.exit(f"grade_classes: {path} is missing")
    text = path.read_text()
    try:
        return json.loads(text)["checks"]
    except (json.JSONDecodeError, KeyError) as error:
        sys.exit(f"grade_classes: {path} is not a timing report: {error}")


def is_port(name):
    return "/" not in name


def instance(name):
    return name.rsplit("/", 1)[0]


def unit(name, side):
    if is_port(name):
        return port_group(name, side)
    parts = instance(name).split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_regs" and parts[1].startswith("u_") and len(parts) > 2:
        return "u_regs." + parts[1]
    if "u_macro" in parts:
        return parts[0] + " SRAM"
    return parts[0]


def port_group(name, side):
    if side == "start":
        for prefix, label in (("axi_", "axi inputs"), ("mc_in_", "mc_in_*"), ("smp_", "smp_*"), ("ahb_", "ahb inputs"),
                              ("scan_in", "scan_in"), ("rst_n", "rst_n"), ("frst_n", "frst_n")):
            if name.startswith(prefix):
                return label
    else:
        for prefix, label in (("axi_w", "axi_w* outputs"), ("axi_", "other axi outputs"), ("mc_out_", "mc_out_*"),
                              ("smp_", "smp_ready"), ("ahb_", "ahb outputs"), ("irq", "ahb outputs"),
                              ("scan_out", "scan_out")):
            if name.startswith(prefix):
                return label
    return name


def path_class(check):
    start = check["startpoint"]
    end = check["endpoint"]
    if check["type"] == "path_delay":
        if start in ("rst_n", "frst_n"):
            return "reset bound"
        if start.startswith("scan_in") or end.startswith("scan_out"):
            return "scan bound"
        if is_port(start) or is_port(end):
            return "static port bound"
        return f"crossing {check.get('source_clock', '?')} to {check.get('target_clock', '?')}"
    if is_port(start) and is_port(end):
        return "port to port"
    if is_port(start):
        return "input"
    if is_port(end):
        return "output"
    if "u_macro" in start:
        return "SRAM read"
    if end.endswith("/ENA"):
        return "clock gate enable"
    if end.endswith(("/RESETN", "/SETN")):
        return "recovery"
    return "register " + check.get("target_clock", "?")


# Before the tree the clocks are ideal, and the clock paths of a report carry the delays of the unbuffered clock
# nets, which the timing does not use. The launch then counts from the clock edge, and both latencies are zero.
IDEAL_CLOCKS = False


def facts(check):
    """Slack, depth, cell and wire delay, clock latencies and gates of one reported path, in ps."""
    source = check.get("source_path", [])
    launch_clock = check.get("source_clock_path", [])
    capture_clock = check.get("target_clock_path", [])
    bounded = check["type"] == "path_delay"
    if IDEAL_CLOCKS:
        launch = 0.0 if launch_clock and not bounded else None
        capture = 0.0 if capture_clock and not bounded else None
        launch_at = launch_clock[0]["arrival"] if launch_clock else None
    else:
        launch = ps(launch_clock[-1]["arrival"] - launch_clock[0]["arrival"]) if launch_clock and not bounded else None
        capture = ps(capture_clock[-1]["arrival"] - capture_clock[0]["arrival"]) if capture_clock and not bounded else None
        launch_at = launch_clock[-1]["arrival"] if launch_clock else None
        if source and launch_clock and source[0]["arrival"] < launch_at:
            sys.exit(f"grade_classes: {check['startpoint']} launches before its clock arrives, so the clocks are ideal;"
                     " give --stage place")

    cell = wire = 0.0
    cells = set()
    if source and launch_clock:
        cell += ps(source[0]["arrival"] - launch_at)
    for before, after in zip(source, source[1:]):
        step = ps(after["arrival"] - before["arrival"])
        if before["instance"] and before["instance"] == after["instance"]:
            cell += step
            cells.add(before["instance"])
        else:
            wire += step

    gates = [point["instance"] for point in launch_clock if point["cell"].startswith("ICG") and point["pin"].endswith("/GCLK")]
    capture_gates = [point["instance"] for point in capture_clock
                     if point["cell"].startswith("ICG") and point["pin"].endswith("/GCLK")]
    return {
        "slack": ps(check["slack"]),
        "start": check["startpoint"],
        "end": check["endpoint"],
        "depth": len(cells),
        "cell": cell,
        "wire": wire,
        "launch": launch,
        "capture": capture,
        "gates": gates,
        "capture_gates": capture_gates,
    }


def gate_note(path):
    if not path["gates"] or path["launch"] is None or path["capture"] is None:
        return ""
    late = path["launch"] - path["capture"]
    name = path["gates"][-1].replace(".u_icg", "")
    if late > 0:
        return f"launch behind {name}, {late:.1f} ps late"
    return f"launch behind {name}"


def fmt(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    """A simple reStructuredText table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) if rows else len(header[i]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def class_table(checks):
    groups = collections.defaultdict(list)
    for check in checks:
        path = facts(check)
        if path["slack"] >= 0:
            continue
        groups[(path_class(check), unit(path["start"], "start"), unit(path["end"], "end"))].append(path)
    rows = []
    totals = collections.Counter()
    counts = collections.Counter()
    for key, paths in sorted(groups.items(), key=lambda item: sum(p["slack"] for p in item[1])):
        worst = min(paths, key=lambda p: p["slack"])
        tns = sum(p["slack"] for p in paths)
        totals[key[0]] += tns
        counts[key[0]] += len(paths)
        skew = None if worst["launch"] is None or worst["capture"] is None else worst["capture"] - worst["launch"]
        rows.append([key[0], key[1], key[2], len(paths), fmt(worst["slack"]), fmt(tns), worst["depth"],
                     f"{worst['cell']:.0f} / {worst['wire']:.0f}", fmt(skew), gate_note(worst)])
    return rows, totals, counts


def near_table(checks):
    """Every reported endpoint, failing or within the report's 50 ps, by class: count, failing, worst."""
    groups = collections.defaultdict(list)
    for check in checks:
        path = facts(check)
        groups[(path_class(check), unit(path["start"], "start"), unit(path["end"], "end"))].append(path)
    rows = []
    for key, paths in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(paths, key=lambda p: p["slack"])
        skew = None if worst["launch"] is None or worst["capture"] is None else worst["capture"] - worst["launch"]
        rows.append([key[0], key[1], key[2], len(paths), sum(1 for p in paths if p["slack"] < 0), fmt(worst["slack"]),
                     fmt(skew), gate_note(worst)])
    return rows


def group_rows(folder, name, groups):
    rows = []
    for group in groups:
        path = folder / f"group_{group}_{name}.json"
        checks = read_checks(path)
        if not checks:
            rows.append([GROUP_LABELS[group], "no path", "", "", "", "", "", ""])
            continue
        worst = min((facts(check) for check in checks), key=lambda p: p["slack"])
        skew = None if worst["launch"] is None or worst["capture"] is None else worst["capture"] - worst["launch"]
        rows.append([GROUP_LABELS[group], fmt(worst["slack"]), worst["start"], worst["end"], worst["depth"],
                     f"{worst['cell']:.0f} / {worst['wire']:.0f}", fmt(skew), gate_note(worst)])
    return rows


def loop_rows(folder, second=None):
    other = {row[0] + row[1]: row[4] for row in loop_rows(second)} if second else None
    checks = read_checks(folder / "loop_func_SS.json")
    paths = [facts(check) for check in checks]
    rows = []
    for cycle, text, pattern in LOOP_STEPS + BACKGROUND_STEPS:
        found = [p for p in paths if re.match(pattern, p["end"])]
        if not found:
            sys.exit(f"grade_classes: no endpoint of step {cycle} ({text}) in the rate loop report")
        worst = min(found, key=lambda p: p["slack"])
        failing = sum(1 for p in found if p["slack"] < 0)
        rows.append([cycle, text, len(found), failing, fmt(worst["slack"]), worst["start"], worst["end"], worst["depth"]])
        if other:
            rows[-1].insert(5, other[cycle + text])
    choice = [facts(check) for check in read_checks(folder / "group_loop_first_choice_func_SS.json")]
    if not choice:
        sys.exit("grade_classes: no path from the rate targets to the chooser")
    worst = min(choice, key=lambda p: p["slack"])
    rows.append(["8", "first choice of the next row", "", "", fmt(worst["slack"]), worst["start"], worst["end"],
                 worst["depth"]])
    if other:
        rows[-1].insert(5, other["8first choice of the next row"])
    return rows


def summary_rows(folder):
    summary = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = folder / f"summary_{mode}_{corner}.txt"
            if not path.exists():
                sys.exit(f"grade_classes: {path} is missing")
            figures = {}
            for line in path.read_text().splitlines():
                fields = line.split()
                if len(fields) != 7 or fields[3] != "worst" or fields[5] != "tns":
                    sys.exit(f"grade_classes: {path}: unread line {line!r}")
                figures[fields[2]] = (float(fields[4]), float(fields[6]))
            if set(figures) != {"max", "min"}:
                sys.exit(f"grade_classes: {path} lacks setup or hold")
            setup_failing = sum(1 for c in read_checks(folder / f"setup_{mode}_{corner}.json") if c["slack"] < 0)
            hold_failing = len(read_checks(folder / f"hold_{mode}_{corner}.json"))
            summary.append([mode, corner, fmt(figures["max"][0]), fmt(figures["max"][1]), setup_failing,
                            fmt(figures["min"][0]), fmt(figures["min"][1]), hold_failing])
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of scripts/grade_timing.tcl")
    parser.add_argument("--second", type=Path,
                        help="output folder of a second run on other parasitics, for the summary and the rate loop")
    parser.add_argument("--stage", choices=sorted(STAGES), help="layout stage that the folder times, for the title")
    args = parser.parse_args()
    folder = args.folder
    global IDEAL_CLOCKS
    IDEAL_CLOCKS = args.stage == "place"

    out = []
    if args.stage:
        title = f"Timing of the grade {STAGES[args.stage]}"
        out += [title, "=" * len(title), ""]
    summary = summary_rows(folder)
    if args.second:
        for row, other in zip(summary, summary_rows(args.second)):
            row[5:5] = other[2:5]
            row.append(other[5])
    out += ["Summary", "-------", "",
            table(["mode", "corner", "setup worst (ps)", "setup TNS (ps)", "setup failing"]
                  + (["second: worst (ps)", "TNS (ps)", "failing"] if args.second else [])
                  + ["hold worst (ps)", "hold TNS (ps)", "hold failing"]
                  + (["second: hold worst (ps)"] if args.second else []), summary), ""]

    rows, totals, counts = class_table(read_checks(folder / "setup_func_SS.json"))
    out += ["Failing setup endpoints in func at SS", "-------------------------------------", "",
            table(["class", "start unit", "end unit", "count", "worst (ps)", "TNS (ps)", "depth", "cell / wire (ps)",
                   "capture - launch (ps)", "clock gate"], rows), ""]
    total_rows = [[name, counts[name], fmt(tns)] for name, tns in sorted(totals.items(), key=lambda item: item[1])]
    total_rows.append(["all", sum(counts.values()), fmt(sum(totals.values()))])
    out += ["Total negative slack by class", "-----------------------------", "",
            table(["class", "endpoints", "TNS (ps)"], total_rows), ""]

    out += ["Setup endpoints within 50 ps in func at SS", "------------------------------------------", "",
            table(["class", "start unit", "end unit", "endpoints", "failing", "worst (ps)", "capture - launch (ps)",
                   "clock gate"], near_table(read_checks(folder / "setup_func_SS.json"))), ""]

    for mode, corner in (("func", "FF"), ("shift", "SS"), ("shift", "FF")):
        other, _, _ = class_table(read_checks(folder / f"setup_{mode}_{corner}.json"))
        if other:
            out += [f"Failing setup endpoints in {mode} at {corner}", "-" * (34 + len(mode) + len(corner)), "",
                    table(["class", "start unit", "end unit", "count", "worst (ps)", "TNS (ps)", "depth",
                           "cell / wire (ps)", "capture - launch (ps)", "clock gate"], other), ""]

    hold = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            rows_hold, _, _ = class_table(read_checks(folder / f"hold_{mode}_{corner}.json"))
            hold += [[mode, corner] + row[:6] for row in rows_hold]
    out += ["Failing hold endpoints", "----------------------", ""]
    out += [table(["mode", "corner", "class", "start unit", "end unit", "count", "worst (ps)", "TNS (ps)"], hold)
            if hold else "No hold endpoint fails in either mode at either corner.", ""]

    ports = group_rows(folder, "func_SS", ["axi_w_out", "axi_other_out", "axi_in", "mc_in", "mc_out", "smp_in",
                                           "smp_out", "ahb_in", "ahb_out", "sram_cost", "sram_fifo", "sram_map",
                                           "crossing_clk_fclk", "crossing_fclk_clk", "scan_in", "scan_out",
                                           "reset_core", "reset_fabric"])
    ports += [[row[0] + " (shift)"] + row[1:] for row in
              group_rows(folder, "shift_SS", ["static_in", "static_out", "crossing_clk_fclk", "crossing_fclk_clk",
                                              "reset_core", "reset_fabric"])]
    out += ["Ports, SRAM reads and bounds at SS", "----------------------------------", "",
            table(["group", "worst (ps)", "start", "end", "depth", "cell / wire (ps)", "capture - launch (ps)", "clock gate"], ports),
            ""]

    classes = group_rows(folder, "func_SS", ["class_quant", "class_rate", "class_axi", "axi_wready", "axi_awready",
                                             "smp_sideband", "axi_aw_out", "axi_w_out", "mc_in", "mc_out",
                                             "class_pack"])
    out += ["Classes of the draft plan at SS", "-------------------------------", "",
            table(["class", "worst (ps)", "start", "end", "depth", "cell / wire (ps)", "capture - launch (ps)", "clock gate"],
                  classes), ""]

    out += ["Rate loop by cycle at SS", "------------------------", "",
            table(["cycle", "step", "endpoints", "failing", "worst (ps)"]
                  + (["worst, second (ps)"] if args.second else []) + ["start", "end", "depth"],
                  loop_rows(folder, args.second)), ""]
    print("\n".join(out))


if __name__ == "__main__":
    main()
