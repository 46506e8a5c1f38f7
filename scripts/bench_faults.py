#!/usr/bin/env python3
"""Run the testbench runs of a design file on copies of the RTL that carry one fault each.

A case is a sed script named after the unit that it edits (rate_*.sed edits rtl/mrfc_rate.sv, regs_core_*.sed
rtl/mrfc_regs_core.sv: the longest unit name that the case's name starts with).
"""
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

import run_bench

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("cases", nargs="+", help="sed scripts")
parser.add_argument("-j", "--jobs", type=int, default=4, help="builds and runs at a time (4)")
parser.add_argument("--threads", type=int, default=2, help="threads of each build (2)")
parser.add_argument("--out", default="build/bench_faults", help="build folder (build/bench_faults)")
parser.add_argument("--design", default="design.json", help="design file (design.json)")
parser.add_argument("--source", default=".", help="folder of the rtl and tb folders that the cases change (.)")
arguments = parser.parse_args()

root = run_bench.root
out = os.path.join(root, arguments.out)
source = os.path.join(root, arguments.source)
design = json.load(open(os.path.join(root, arguments.design)))

# A design file may name copies of the units elsewhere, such as an ECO's patched ones; the runs take every unit and
# bench file from the source folder.
for files in (design["files"], design["bench"]["files"]):
    for index, name in enumerate(files):
        for folder in ("rtl/", "tb/"):
            if name.startswith(folder) or "/" + folder in name:
                files[index] = folder + name.split(folder, 1)[1]
                break
runs = design["bench"]["plusargs"]
period = design["clocks"][0]["period_ns"]
limit = run_bench.time_limit(design)
start = time.time()


def sed(options, path):
    return subprocess.run(["sed"] + options + [path], capture_output=True, text=True, check=True).stdout


# faulty copies, each command of a case seen to change the unit on its own
faults = []
for case in arguments.cases:
    name = os.path.basename(case).removesuffix(".sed")
    words = name.split("_")
    units = [os.path.join(source, "rtl", "mrfc_%s.sv" % "_".join(words[:count])) for count in range(len(words), 0, -1)]
    unit = next((path for path in units if os.path.exists(path)), units[-1])
    lines = open(case).read().splitlines()
    commands = [line for line in lines if line.strip() and not line.startswith("#")]
    if not os.path.exists(unit) or not commands:
        sys.exit("%s: no unit %s or no command" % (case, os.path.relpath(unit, root)))

    text = open(unit).read()
    for command in commands:
        if sed(["-e", command], unit) == text:
            sys.exit("%s: does not apply to %s: %s" % (case, os.path.relpath(unit, root), command))
    faulty = sed(["-f", case], unit)

    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(folder, "rtl"))
    open(os.path.join(folder, "rtl", os.path.basename(unit)), "w").write(faulty)
    faults.append((name, os.path.join(folder, "rtl")))


def bench(name, rtl):
    folder = os.path.join(out, name, "obj")
    begin = time.time()
    log_name = run_bench.build(design, folder, rtl, arguments.threads, os.path.join(source, "tb"))
    built = time.time() - begin
    if log_name:
        return built, 0.0, None, log_name

    begin = time.time()
    failures = []
    for plusargs in runs:
        failure = run_bench.run(folder, plusargs, period, limit)[0]
        if failure:
            failures.append("%s (%s)" % (plusargs.replace("+test=", "").replace(" +", ","), failure))
    return built, time.time() - begin, failures, None


good = True
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    clean = pool.submit(bench, "unfaulted", os.path.join(source, "rtl"))
    jobs = [(name, pool.submit(bench, name, rtl)) for name, rtl in faults]

    for name, job in [("unfaulted", clean)] + jobs:
        built, ran, failures, log_name = job.result()
        times = "build %3.0f s, runs %4.1f s" % (built, ran)
        if log_name:
            verdict = "build failed, see " + os.path.relpath(log_name, root)
            good = False
        elif name == "unfaulted":
            verdict = "FAIL in " + ", ".join(failures) if failures else "every run passes"
            good = good and not failures
        elif failures:
            verdict = "caught by " + ", ".join(failures)
        else:
            verdict = "ESCAPED"
            good = False
        print("%-20s %s  %s" % (name, times, verdict), flush=True)

print("%d runs, %d faults, %.0f s, %s" % (len(runs), len(faults), time.time() - start, "pass" if good else "FAIL"))
sys.exit(0 if good else 1)
