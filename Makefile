SHELL := /bin/bash
.DEFAULT_GOAL := all
THREADS ?= 8

RTL := rtl/mrfc_pkg.sv $(filter-out rtl/mrfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(sort $(wildcard sim/*.sv))

-include tools/tools.mk
-include flow/flow.mk
-include flow/picture.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include formal/formal.mk
-include scripts/release.mk
-include scripts/grade.mk

.PHONY: all test lint ci signoff-ci early check-floorplan signoff

all: handoff

# testbench on the RTL, every run of design.json
test:
	python3 scripts/run_bench.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module mrfc $(RTL) $(MODELS)

# sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/mrfc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)

early: $(PLACED_DEF)
	signoff run signoff/mrfc.toml --early $(PLACED_DEF) --out build/signoff/early -j $(THREADS)

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) $(PLACED_DEF)

ci: lint formal signoff-ci place check-flow-faults equiv early check-floorplan check-floorplan-faults \
  check-pins check-pins-faults check-release-netlist check-release-placed check-release-placed-fault check-release-faults check-bench-faults \
  check-bench-faults-escape bench-grade-period check-bench-grade-period-fault check-turnaround-fault check-grade-config \
  check-bench-lock check-bench-lock-faults

# every result from a clean checkout, the sign-off command and the project's own checks
signoff: gds signoff-full checks clock-report bus-plan handoff check-handoff-faults formal-faults formal-mutants \
  check-pins-final check-release-netlist check-release-layout
