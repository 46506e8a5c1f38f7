#!/usr/bin/env python3
"""Build the top-level testbench in Verilator and run every run listed in design.json."""
import json
import os
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)
design = json.load(open("design.json"))
bench = design["bench"]
build = os.path.join("build", "bench")
os.makedirs(build, exist_ok=True)

period = design["clocks"][0]["period_ns"]
models = sorted(os.path.join("sim", name) for name in os.listdir("sim") if name.endswith(".sv"))
sources = design["files"] + models + bench["files"]

command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", bench["top"], "-Mdir", build, "-o", "bench",
           "-j", "4", "--x-assign", "unique", "--x-initial", "unique"]
command += ["+incdir+" + path for path in bench.get("inc", [])]
if bench.get("timescale"):
    command += ["--timescale", bench["timescale"]]
command += sources
log = open(os.path.join(build, "build.log"), "w")
if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
    print("bench build failed, see " + os.path.join(build, "build.log"))
    print("0 passed, 1 failed")
    sys.exit(1)

passed = 0
failed = 0
for plusargs in bench["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    arguments = plusargs.split() + ["+period_ns=%s" % period]
    start = time.time()
    try:
        result = subprocess.run([os.path.join(build, "bench")] + arguments,
                                capture_output=True, text=True, timeout=bench.get("seconds", 40) * 3)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        code = -1
    open(os.path.join(build, name + ".log"), "w").write(output)
    # the simulator's own report lines, which start with "- ", follow the verdict
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    good = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    figures = [line.strip() for line in lines if line.startswith("FIGURE")]
    print("%-28s %s  %5.1f s  %s" % (name, "pass" if good else "FAIL", time.time() - start, " ".join(figures)))
    if good:
        passed += 1
    else:
        failed += 1

print("%d passed, %d failed" % (passed, failed))
sys.exit(0 if failed == 0 else 1)
