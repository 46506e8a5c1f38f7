#!/usr/bin/env python3
"""Build the top-level testbench in Verilator and run every run listed in design.json."""
import argparse
import json
import os
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load_design():
    return json.load(open(os.path.join(root, "design.json")))


def time_limit(design):
    return design["bench"].get("seconds", 40) * 3


def build(design, folder, rtl="rtl", threads=4, tb="tb"):
    """Build the bench into folder, taking the design's files from rtl and the bench's from tb; return the log name, or None on success."""
    bench = design["bench"]
    os.makedirs(folder, exist_ok=True)
    models = sorted(os.path.join("sim", name) for name in os.listdir(os.path.join(root, "sim")) if name.endswith(".sv"))
    design_files = [os.path.join(rtl, name[4:]) if name.startswith("rtl/") else name for name in design["files"]]
    bench_files = [os.path.join(tb, name[3:]) if name.startswith("tb/") else name for name in bench["files"]]

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", folder, "-o", "bench",
               "-j", str(threads), "--x-assign", "unique", "--x-initial", "unique"]
    command += ["+incdir+" + path for path in bench.get("inc", [])]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += design_files + models + bench_files
    log_name = os.path.join(folder, "build.log")
    with open(log_name, "w") as log:
        status = subprocess.call(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    return None if status == 0 else log_name


def run(folder, plusargs, period, seconds):
    """Run one entry of the plusargs list; return (failure or None, figures, seconds)."""
    name = plusargs.replace("+", "").replace(" ", ",")
    arguments = plusargs.split() + ["+period_ns=%g" % period]
    start = time.time()
    try:
        result = subprocess.run([os.path.join(folder, "bench")] + arguments, cwd=root,
                                capture_output=True, text=True, timeout=seconds)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        code = None
    elapsed = time.time() - start
    open(os.path.join(folder, name + ".log"), "w").write(output)

    # the simulator's own report lines, which start with "- ", follow the verdict
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    figures = [line.strip() for line in lines if line.startswith("FIGURE")]
    if code is None:
        failure = "time-out"
    elif code < 0:
        failure = "crash (signal %d)" % -code
    elif "BENCH FAIL" in output:
        failure = "BENCH FAIL"
    elif "Assertion failed" in output:
        failure = "assertion"
    elif "%Error" in output or "%Fatal" in output:
        failure = "$error"
    elif code != 0:
        failure = "exit status %d" % code
    elif not lines or lines[-1].strip() != "BENCH PASS":
        failure = "no verdict"
    else:
        failure = None
    return failure, figures, elapsed


def main():
    design = load_design()
    bench = design["bench"]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, default=design["clocks"][0]["period_ns"],
                        help="clk period in ns (the design's clock, %(default)g)")
    parser.add_argument("--out", default=os.path.join("build", "bench"), help="build folder (%(default)s)")
    parser.add_argument("--tb", default="tb", help="folder of the bench's files (%(default)s)")
    arguments = parser.parse_args()

    folder = os.path.join(root, arguments.out)
    log_name = build(design, folder, tb=arguments.tb)
    if log_name:
        print("bench build failed, see " + os.path.relpath(log_name, root))
        print("0 passed, 1 failed")
        return 1

    print("clk period %g ns" % arguments.period)
    passed = 0
    failed = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        failure, figures, elapsed = run(folder, plusargs, arguments.period, time_limit(design))
        verdict = "FAIL (%s)" % failure if failure else "pass"
        print("%-28s %s  %5.1f s  %s" % (name, verdict, elapsed, " ".join(figures)), flush=True)
        if failure:
            failed += 1
        else:
            passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
