# A level other than mrfc names its own settings file in LEVEL_SETTINGS (make LEVEL_SETTINGS=...). That file sets
# the level's build folder, synthesis constraints and defines, its Tcl settings (FLOW_SETTINGS, sourced by
# flow/setup.tcl) and its own stage scripts (STAGE_SCRIPT_stage); mrfc reads none of them and keeps the defaults.
ifdef LEVEL_SETTINGS
include $(LEVEL_SETTINGS)
endif

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= rtl/mrfc_pkg.sv $(filter-out rtl/mrfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC ?= constraints/mrfc_func.sdc
SYNTH_DEFINES ?=
FLOW_SETTINGS ?=
# every Tcl file that a level's settings source, so that a change to any of them reruns the stages
LEVEL_TCL ?=
CHECK_UTILIZATION ?= 52.0
export FLOW_BUILD PLATFORM_DIR FLOW_SETTINGS CHECK_UTILIZATION

# the script of a layout stage: the level's own where its settings name one, else the shared one
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)

include tools/tools.mk

FLOW_SDC := $(sort $(wildcard constraints/*.sdc))
LAYOUT_STAGES := floorplan scan_swap pdn scan_stitch place cts route eco

.PHONY: synth floorplan place picture check-floorplan-faults check-floorplan-final check-floorplan-final-fault eco-paths check-flow-faults equiv FORCE

synth: $(FLOW_BUILD)/synth/mrfc.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

# each stage reruns when the content of its inputs changes, whatever their dates
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth.inputs: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(LEVEL_SETTINGS)
$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) $(call stage_script,floorplan) flow/pins.csv $(FLOW_SDC)
$(FLOW_BUILD)/scan_swap.inputs: $(FLOW_BUILD)/floorplan.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) $(call stage_script,scan_swap)
$(FLOW_BUILD)/pdn.inputs: $(FLOW_BUILD)/scan_swap.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) $(call stage_script,pdn)
$(FLOW_BUILD)/scan_stitch.inputs: $(FLOW_BUILD)/pdn.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) $(call stage_script,scan_stitch) $(FLOW_SDC)
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/scan_stitch.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) $(call stage_script,place) $(FLOW_SDC)
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) flow/corners.tcl $(call stage_script,cts) $(FLOW_SDC)
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/cts.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) flow/corners.tcl $(call stage_script,route) $(FLOW_SDC)
# The eco stage repairs the level's own routed database, or, for an ECO level, changes another level's final one.
ECO_START_INPUTS ?= $(FLOW_BUILD)/route.inputs
ECO_START_DB ?= $(FLOW_BUILD)/route.odb
ECO_INPUTS ?=
$(FLOW_BUILD)/eco.inputs: $(ECO_START_INPUTS) flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) flow/corners.tcl $(call stage_script,eco) $(FLOW_SDC) $(ECO_INPUTS)
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/eco.inputs flow/setup.tcl $(FLOW_SETTINGS) $(LEVEL_TCL) flow/corners.tcl $(call stage_script,final) $(FLOW_SDC)
$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/final.inputs flow/gds.py

$(FLOW_BUILD)/synth/mrfc.v: $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(synth_command) > $(FLOW_BUILD)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/synth.time
	@grep -h "cells:" $(FLOW_BUILD)/synth.log

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth/mrfc.v
$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan_swap.odb
$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/scan_stitch.odb
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/eco.odb: $(ECO_START_DB)

$(foreach stage,$(LAYOUT_STAGES),$(eval $(FLOW_BUILD)/$(stage).odb: $(FLOW_BUILD)/$(stage).inputs))

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(LAYOUT_STAGES))):
	@start=$$(date +%s); \
	$(layout_command) $(call stage_script,$(basename $(@F))) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }; \
	echo "$(basename $(@F)) $$(( $$(date +%s) - start )) s" | tee $(basename $@).time

picture: runs/placed.png
runs/placed.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# the floorplan check takes the placed DEF and also reads the floorplan DEF beside it
PLACED_DEF = $(FLOW_BUILD)/place.def
CHECK_FLOORPLAN = bash -o pipefail -c 'for stage in floorplan place; do \
  CHECK_DEF=$$0 CHECK_STAGE=$$stage $(layout_command) scripts/check_floorplan.tcl | grep -E "^(ok|MISS|check_floorplan)" || exit 1; done'
$(PLACED_DEF): $(FLOW_BUILD)/place.odb

# the placed checks (macros, pins, keep-outs, chains and their balance) on the final layout, for an ECO level
check-floorplan-final: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=place $(layout_command) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep -E "^(ok|MISS|check_floorplan)" $(FLOW_BUILD)/check_floorplan_final.log || tail -5 $(FLOW_BUILD)/check_floorplan_final.log; \
	  exit $$status

# worst setup at SS and hold at FF through an ECO level's cells, which its settings name in ECO_CELLS
eco-paths: $(FINAL_DEF)
	ECO_CELLS="$(ECO_CELLS)" $(layout_command) scripts/eco_paths.tcl > $(FLOW_BUILD)/eco_paths.log 2>&1 || \
	  { tail -5 $(FLOW_BUILD)/eco_paths.log; exit 1; }
	grep -E "^(eco_paths|Startpoint|Endpoint|Corner)|slack \(" $(FLOW_BUILD)/eco_paths.log

# a signal wire moved up to M8 in a copy of the final layout must fail the routing-layer rule
check-floorplan-final-fault: $(FINAL_DEF)
	mkdir -p $(FLOW_BUILD)/faults
	awk '/^NETS / { signals = 1 } signals && !done && /\+ ROUTED M3 \(/ { sub(/ROUTED M3 /, "ROUTED M8 "); done = 1 } { print }' \
	  $(FINAL_DEF) > $(FLOW_BUILD)/faults/final_m8.def
	! CHECK_DEF=$(FLOW_BUILD)/faults/final_m8.def CHECK_STAGE=place $(layout_command) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/faults/final_m8.log 2>&1
	grep -E "^(MISS|check_floorplan)" $(FLOW_BUILD)/faults/final_m8.log
	grep -q "^MISS: signal net .* is wired on M8$$" $(FLOW_BUILD)/faults/final_m8.log

# the check must fail on a placed design with a turned macro, a pin on the wrong edge and a cut chain
check-floorplan-faults: $(FLOW_BUILD)/place.odb
	CHECK_BUILD=$(FLOW_BUILD)/faults $(layout_command) tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/faults.log 2>&1
	! CHECK_STAGE=place CHECK_DEF=$(FLOW_BUILD)/faults/place.def $(layout_command) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/faults/check.log 2>&1
	grep -E "^(MISS|check_floorplan)" $(FLOW_BUILD)/faults/check.log
	grep -q "MISS: macro .* is placed MX" $(FLOW_BUILD)/faults/check.log
	grep -q "MISS: port axi_awvalid is on the south edge" $(FLOW_BUILD)/faults/check.log
	grep -q "MISS: scan chain 3 forks or breaks" $(FLOW_BUILD)/faults/check.log

# the stage checks must stop the flow on each of these faults
check-flow-faults: $(FLOW_BUILD)/pdn.odb
	$(layout_command) tests/cases/flow_faults.tcl > $(FLOW_BUILD)/flow_faults.log 2>&1 || { grep -E "fails as|ESCAPED" $(FLOW_BUILD)/flow_faults.log; exit 1; }
	grep -E "fails as|ESCAPED" $(FLOW_BUILD)/flow_faults.log

# the placed netlist of a level built from its floorplan, or an ECO level's changed one, written by the level's
# own script where its settings name one
EQUIV_DB ?= $(FLOW_BUILD)/place.odb
EQUIV_NETLIST_SCRIPT ?= flow/netlist.tcl
equiv: $(EQUIV_DB) $(FLOW_BUILD)/synth/mrfc.v
	rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/ref $(equiv_dir)/net
	$(reference_command)
	cp -r $(FLOW_BUILD)/synth/stages $(equiv_dir)/st
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(equiv_dir)/net/mrfc.v $(layout_command) $(EQUIV_NETLIST_SCRIPT)
	$(equiv_command)

.PHONY: cts route eco final gds clock-report check-clock-report-fault signoff-slack signoff-full pin-file check-pins check-pins-final check-pins-faults

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final/mrfc.def
gds: $(FLOW_BUILD)/final/mrfc.gds

PYTHON_EXE ?= python3
FINAL_DEF = $(FLOW_BUILD)/final/mrfc.def
FINAL_GDS = $(FLOW_BUILD)/final/mrfc.gds

# the final stage writes the database, DEF, netlist and SPEF of the repaired design
$(FINAL_DEF): $(FLOW_BUILD)/final.inputs $(FLOW_BUILD)/eco.odb
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(layout_command) $(call stage_script,final) > $(FLOW_BUILD)/final.log 2>&1 || { tail -20 $(FLOW_BUILD)/final.log; exit 1; }; \
	echo "final $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/final.time

$(FINAL_GDS): $(FLOW_BUILD)/gds.inputs $(FINAL_DEF)
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/gds.time

# the pin file again from PIN_DEF, with PIN_LAYOUT naming that layout in its header
PIN_FILE = flow/pins.csv
PIN_FAULTS = $(FLOW_BUILD)/pin_faults

pin-file:
	@test -n "$(PIN_DEF)" -a -n "$(PIN_LAYOUT)" || { echo "pin-file needs PIN_DEF and PIN_LAYOUT"; exit 1; }
	python3 scripts/pin_file.py --layout "$(PIN_LAYOUT)" $(PIN_DEF) $(PIN_FILE)

# pins do not move after the floorplan, so the placed layout is checked in CI and the final one at sign-off
check-pins: $(PLACED_DEF)
	python3 scripts/check_pins.py $(PLACED_DEF) $(PIN_FILE)

check-pins-final: $(FINAL_DEF)
	python3 scripts/check_pins.py $(FINAL_DEF) $(PIN_FILE)

# the check must fail on each damaged copy with the fault's own line and no other miss
define pin_fault
! python3 scripts/check_pins.py $(PIN_FAULTS)/$(1).def $(PIN_FILE) > $(PIN_FAULTS)/$(1).log
grep -E "$(2)" $(PIN_FAULTS)/$(1).log
test $$(grep -c "^MISS" $(PIN_FAULTS)/$(1).log) -le 1
endef

check-pins-faults: $(PLACED_DEF) tests/cases/pin_faults.py
	rm -rf $(PIN_FAULTS)
	python3 tests/cases/pin_faults.py $(PLACED_DEF) $(PIN_FAULTS)
	$(call pin_fault,moved,^MISS: pin axi_awvalid is at \([0-9.]+[^ ]* [0-9.]+\)[^ ]* not \([0-9.]+[^ ]* [0-9.]+\)$$)
	$(call pin_fault,removed,^MISS: pin smp_valid of the pin file is missing from the DEF$$)
	$(call pin_fault,extra,^MISS: pin irq_spare of the DEF is not in the pin file$$)
	$(call pin_fault,layer,^MISS: pin scan_en is on M6[^ ]* not M4$$)
	$(call pin_fault,no_pins,no PINS section$$)
	! python3 scripts/check_pins.py $(PLACED_DEF) $(PIN_FAULTS)/missing.csv > $(PIN_FAULTS)/no_file.log
	grep "^check_pins: cannot compare" $(PIN_FAULTS)/no_file.log

# skew of the port registers against the mean arrival, after the tree and on the routed design
# The insertion aim (ps, clk at SS) is held on the routed design only, because the placement estimate after the
# tree reads several ps high (306.4 ps against 292.7 ps routed in the release).
CLOCK_INSERTION_AIM ?= 300
clock_final = CLOCK_DB=$(FLOW_BUILD)/final/mrfc.odb CLOCK_SPEF=$(FLOW_BUILD)/final/mrfc.spef CLOCK_INSERTION_AIM=$(1) \
  $(layout_command) scripts/clock_report.tcl > $(2) 2>&1

# an ECO level builds no tree of its own, so its report is of the routed design alone
CLOCK_CTS_DB ?= $(FLOW_BUILD)/cts.odb
clock-report: $(CLOCK_CTS_DB) $(FINAL_DEF)
ifneq ($(CLOCK_CTS_DB),)
	CLOCK_DB=$(CLOCK_CTS_DB) $(layout_command) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_cts.log 2>&1 || \
	  { grep -E "^(clock|MISS)" $(FLOW_BUILD)/clock_cts.log; tail -5 $(FLOW_BUILD)/clock_cts.log; exit 1; }
	grep -E "^(clock|MISS)" $(FLOW_BUILD)/clock_cts.log
endif
	$(call clock_final,$(CLOCK_INSERTION_AIM),$(FLOW_BUILD)/clock_final.log) || \
	  { grep -E "^(clock|MISS)" $(FLOW_BUILD)/clock_final.log; tail -5 $(FLOW_BUILD)/clock_final.log; exit 1; }
	grep -E "^(clock|MISS)" $(FLOW_BUILD)/clock_final.log

# the routed layout against an aim 100 ps below the level's must fail on the insertion alone
check-clock-report-fault: $(FINAL_DEF)
	! $(call clock_final,$$(( $(CLOCK_INSERTION_AIM) - 100 )),$(FLOW_BUILD)/clock_aim_fault.log)
	grep "^MISS: clk insertion" $(FLOW_BUILD)/clock_aim_fault.log
	test $$(grep -c "^MISS" $(FLOW_BUILD)/clock_aim_fault.log) -eq 1

runs/routed.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1

# timing groups alone between layouts, and the whole sign-off once timing is near
signoff-slack: $(FINAL_GDS)
	signoff run signoff/$(LEVEL_NAME).toml --only slack,electrical,clocks --out build/signoff/slack_$(LEVEL_NAME) -j $(THREADS)

# the synthesized netlist that sign-off reads, a level's own unless its settings name another level's
LEVEL_SYNTH ?= $(FLOW_BUILD)/synth/mrfc.v
signoff-full: $(FINAL_GDS) $(LEVEL_SYNTH)
	@mkdir -p build/signoff
	python3 scripts/peak_memory.py --out build/signoff/$(LEVEL_NAME).memory -- \
	  signoff run signoff/$(LEVEL_NAME).toml --out build/signoff/$(LEVEL_NAME) -j $(THREADS) $(SIGNOFF_FLAGS)
