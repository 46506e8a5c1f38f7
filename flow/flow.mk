FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= rtl/mrfc_pkg.sv $(filter-out rtl/mrfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_BUILD PLATFORM_DIR

include tools/tools.mk

FLOW_SDC := $(sort $(wildcard constraints/*.sdc))
LAYOUT_STAGES := floorplan scan_swap pdn scan_stitch place

.PHONY: synth floorplan place picture check-floorplan-faults check-flow-faults equiv FORCE

synth: $(FLOW_BUILD)/synth/mrfc.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

# each stage reruns when the content of its inputs changes, whatever their dates
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth.inputs: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.inputs flow/setup.tcl flow/floorplan.tcl $(FLOW_SDC)
$(FLOW_BUILD)/scan_swap.inputs: $(FLOW_BUILD)/floorplan.inputs flow/setup.tcl flow/scan_swap.tcl
$(FLOW_BUILD)/pdn.inputs: $(FLOW_BUILD)/scan_swap.inputs flow/setup.tcl flow/pdn.tcl
$(FLOW_BUILD)/scan_stitch.inputs: $(FLOW_BUILD)/pdn.inputs flow/setup.tcl flow/scan_stitch.tcl $(FLOW_SDC)
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/scan_stitch.inputs flow/setup.tcl flow/place.tcl $(FLOW_SDC)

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

$(foreach stage,$(LAYOUT_STAGES),$(eval $(FLOW_BUILD)/$(stage).odb: $(FLOW_BUILD)/$(stage).inputs))

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(LAYOUT_STAGES))):
	@start=$$(date +%s); \
	$(layout_command) flow/$(basename $(@F)).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }; \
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

equiv: $(FLOW_BUILD)/place.odb
	rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/ref $(equiv_dir)/net
	$(reference_command)
	cp -r $(FLOW_BUILD)/synth/stages $(equiv_dir)/st
	EQUIV_NETLIST=$(equiv_dir)/net/mrfc.v $(layout_command) flow/netlist.tcl
	$(equiv_command)
