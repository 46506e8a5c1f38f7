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
-include scripts/eco.mk
-include scripts/spare.mk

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
	signoff run signoff/$(LEVEL_NAME).toml --early $(PLACED_DEF) --out build/signoff/early_$(LEVEL_NAME) -j $(THREADS)

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) $(PLACED_DEF)

# the 1.2 GHz grade: any target of this Makefile on the grade's own settings and build folders
GRADE_SETTINGS = flow/mrfc_1g2/level.mk
# ECO 1 on the released database: any target on the ECO level's settings and build folders
ECO1_SETTINGS = flow/mrfc_eco1/level.mk
eco1-%:
	$(MAKE) LEVEL_SETTINGS=$(ECO1_SETTINGS) $*

# the tape-out base with spare cells on ECO 1's final database: any target on its settings and build folders
SPARE_SETTINGS = flow/mrfc_spare/level.mk
spare-%:
	$(MAKE) LEVEL_SETTINGS=$(SPARE_SETTINGS) $*

# ECO 2 on the tape-out base: any target on its own settings and build folders
ECO2_SETTINGS = flow/mrfc_eco2/level.mk
eco2-%:
	$(MAKE) LEVEL_SETTINGS=$(ECO2_SETTINGS) $*

grade-%:
	$(MAKE) LEVEL_SETTINGS=$(GRADE_SETTINGS) $*

ci: lint formal signoff-ci place check-flow-faults equiv early check-floorplan check-floorplan-faults \
  check-pins check-pins-faults check-release-netlist check-release-placed check-release-placed-fault check-release-faults check-bench-faults \
  check-bench-faults-escape bench-grade-period check-bench-grade-period-fault check-turnaround-fault check-grade-config \
  check-bench-lock check-bench-lock-faults check-reset-bypass check-reset-bypass-fault grade-ci eco1-ci spare-ci eco2-ci

# ECO 1: its patches, with their fault case, the ECO level's lock, design and testbench on the patched copies, the
# ECO stage on the released final database, the changed netlist's equivalence with the patched RTL and the early
# sign-off of the changed layout
eco1-ci: eco1-source check-eco1-patch-fault final
	signoff run signoff/mrfc_eco1.toml --only lock,design,bench --out build/signoff/ci_mrfc_eco1 -j $(THREADS)
	$(MAKE) LEVEL_SETTINGS=$(ECO1_SETTINGS) eco equiv
	signoff run signoff/mrfc_eco1.toml --early build/flow_eco1/eco.def --out build/signoff/early_mrfc_eco1 -j $(THREADS)

# the tape-out base: the spare stage on ECO 1's final database, its spare table and the chain rule for spare flops,
# each with its fault case
spare-ci: eco1-final
	$(MAKE) LEVEL_SETTINGS=$(SPARE_SETTINGS) final spare-table check-spare-table-fault check-floorplan-final \
	  check-floorplan-spare-fault

# ECO 2: its patches, with their fault case, the level's lock, design and testbench on the patched copies, the
# metal-only stage on the tape-out base's final database, its equivalence with the patched RTL and the early sign-off
# of the changed layout
eco2-ci: eco2-source check-eco2-patch-fault spare-ci
	signoff run signoff/mrfc_eco2.toml --only lock,design,bench --out build/signoff/ci_mrfc_eco2 -j $(THREADS)
	$(MAKE) LEVEL_SETTINGS=$(ECO2_SETTINGS) eco equiv
	signoff run signoff/mrfc_eco2.toml --early build/flow_eco2/eco.def --out build/signoff/early_mrfc_eco2 -j $(THREADS)

# the grade's synthesis, placement and equivalence, with its floorplan and pin checks
grade-ci:
	$(MAKE) LEVEL_SETTINGS=$(GRADE_SETTINGS) place equiv early check-floorplan check-pins

# Every result of a level from a clean checkout: its layout, the sign-off command and the project's own checks.
signoff-level: gds signoff-full checks clock-report check-clock-report-fault bus-plan handoff check-handoff-faults \
  check-pins-final

# The released block with its hashes and the proofs' fault cases beside the grade, then the three levels that each
# start from the final database of the one before: their layouts in turn, with ECO 1's hashes checked before the
# spares are built on it, then ECO 1 beside ECO 2, and the tape-out base.
# Each sign-off run takes half the threads beside another and all of them alone, so that at most two run at once.
signoff:
	$(MAKE) -j 2 signoff-mrfc signoff-grade
	$(MAKE) eco1-gds
	$(MAKE) eco1-check-release-netlist eco1-check-release-layout RELEASE_HASHES=runs/release_eco1.sha256
	$(MAKE) spare-gds eco2-gds
	$(MAKE) -j 2 THREADS=$(SIGNOFF_THREADS) signoff-eco1 signoff-eco2
	$(MAKE) THREADS=$(THREADS) signoff-spare

signoff-mrfc:
	$(MAKE) THREADS=$(SIGNOFF_THREADS) signoff-level formal-faults formal-mutants check-release-netlist check-release-layout

signoff-grade:
	$(MAKE) LEVEL_SETTINGS=$(GRADE_SETTINGS) THREADS=$(SIGNOFF_THREADS) signoff-level

# the ECO's own checks: equivalence of the changed database with the patched RTL, the placed checks with the chain
# balance on its final layout, with a fault case, the patches' fault case and the layout picture with the ECO's cells
signoff-eco1: final
	$(MAKE) LEVEL_SETTINGS=$(ECO1_SETTINGS) signoff-level equiv check-floorplan-final check-floorplan-final-fault eco-paths picture-eco
	$(MAKE) check-eco1-patch-fault check-eco1-bench-faults

# ECO 2's own checks on the tape-out base's final database: equivalence of the changed database with the patched RTL,
# the placed checks with the chain balance on its final layout, with a fault case, the paths through the used spares,
# their table and picture, and the patches' fault cases
signoff-eco2: spare-final
	$(MAKE) LEVEL_SETTINGS=$(ECO2_SETTINGS) signoff-level equiv check-floorplan-final check-floorplan-final-fault eco-paths \
	  used-spares picture-used-spares
	$(MAKE) check-eco2-patch-fault check-eco2-bench-faults

SIGNOFF_THREADS ?= 4
.PHONY: grade-ci eco1-ci spare-ci eco2-ci signoff-level signoff-mrfc signoff-grade signoff-eco1 signoff-eco2
