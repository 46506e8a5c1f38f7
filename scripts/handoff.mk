FLOW_BUILD ?= build/flow
HANDOFF_BUILD ?= build/handoff
FINAL_DEF ?= $(FLOW_BUILD)/final/mrfc.def
FINAL_GDS ?= $(FLOW_BUILD)/final/mrfc.gds
PYTHON_EXE ?= python3

# A level's constraints and sign-off configuration go by its name, and an ECO level names the level whose constraints
# it keeps in LEVEL_CONSTRAINTS. LEVEL_SDC is set here with := because a make of another level exports its own.
# The views keep the top module's name.
LEVEL_NAME ?= mrfc
LEVEL_SDC := $(or $(LEVEL_CONSTRAINTS),$(LEVEL_NAME))
export HANDOFF_BUILD LEVEL_NAME LEVEL_SDC

HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := $(sort $(wildcard constraints/*.sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_BUILD)/,mrfc.gds mrfc.v mrfc.lef mrfc_func.sdc mrfc_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),mrfc_$(corner).spef mrfc_$(corner).lib) bus_plan.tsv)

.PHONY: bus-plan handoff check-handoff-faults

bus-plan: $(HANDOFF_BUILD)/bus_plan.tsv

# the check lines hold the figures of the integration notes' tables
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)
	@grep -h -E "^(gds|netlist|spef|sdc|liberty|abstract|bus plan)" $(HANDOFF_BUILD)/check_*.log $(HANDOFF_BUILD)/write_liberty_*.log

# one session: command, log; the log's tail is shown and the target removed when it fails
define handoff_session
@mkdir -p $(HANDOFF_BUILD)
@start=$$(date +%s); \
$(1) > $(2) 2>&1 || { grep "^MISS" $(2); tail -5 $(2); rm -f $@; exit 1; }; \
echo "$(notdir $(basename $(2))) $$(( $$(date +%s) - start )) s"
endef

# the table names the checkout that the layout was built from
layout_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain rtl constraints flow tools),+changes)

$(HANDOFF_BUILD)/bus_plan_SS.tsv: $(FINAL_DEF) scripts/bus_plan.tcl scripts/read_corner.tcl $(HANDOFF_SDC)
	$(call handoff_session,VIEW_CORNER=SS $(handoff_command) scripts/bus_plan.tcl,$(HANDOFF_BUILD)/bus_plan_SS.log)

$(HANDOFF_BUILD)/bus_plan.tsv: $(HANDOFF_BUILD)/bus_plan_SS.tsv scripts/check_bus_plan.tcl
	$(call handoff_session,VIEW_CORNER=FF BUS_PLAN_SETUP=$< BUS_PLAN_LAYOUT="$(layout_commit)" \
	  $(handoff_command) scripts/bus_plan.tcl,$(HANDOFF_BUILD)/bus_plan_FF.log)
	$(call handoff_session,tclsh scripts/check_bus_plan.tcl $@,$(HANDOFF_BUILD)/check_bus_plan.log)
	@head -1 $@
	@grep -v '^#' $@ | cut -f1-7 | column -t

# layout with the macro cells merged
$(HANDOFF_BUILD)/mrfc.gds: $(FINAL_GDS) $(FINAL_DEF) scripts/write_gds.py scripts/check_gds.py
	$(call handoff_session,$(PYTHON_EXE) scripts/write_gds.py $(FINAL_GDS) $@,$(HANDOFF_BUILD)/write_gds.log)
	$(call handoff_session,$(PYTHON_EXE) scripts/check_gds.py $@ $(FINAL_DEF),$(HANDOFF_BUILD)/check_gds.log)

# routed netlist with its scan chains, as the final stage wrote it
netlist_check = VIEW_CORNER=SS VIEW_NETLIST=$(HANDOFF_BUILD)/mrfc.v
$(HANDOFF_BUILD)/mrfc.v: $(FINAL_DEF) scripts/check_netlist.tcl scripts/def_ports.tcl scripts/read_corner.tcl
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final/mrfc.v $@
	$(call handoff_session,$(netlist_check) $(handoff_command) scripts/check_netlist.tcl,$(HANDOFF_BUILD)/check_netlist.log)

# the extraction rules of the kit have one corner, so each corner gets the same parasitics
$(HANDOFF_BUILD)/mrfc_%.spef: $(FINAL_DEF) $(HANDOFF_BUILD)/mrfc.v scripts/check_spef.tcl scripts/read_corner.tcl
	cp $(FLOW_BUILD)/final/mrfc.spef $@
	$(call handoff_session,VIEW_CORNER=$* VIEW_NETLIST=$(HANDOFF_BUILD)/mrfc.v CHECK_SPEF=$@ \
	  $(handoff_command) scripts/check_spef.tcl,$(HANDOFF_BUILD)/check_spef_$*.log)

# constraints of both modes as the timer expands them, then read alone on the netlist
$(HANDOFF_BUILD)/mrfc_%.sdc: $(FINAL_DEF) $(HANDOFF_BUILD)/mrfc.v $(HANDOFF_SDC) scripts/write_sdc.tcl scripts/check_sdc.tcl \
  scripts/read_corner.tcl
	$(call handoff_session,VIEW_CORNER=SS VIEW_MODE=$* $(handoff_command) scripts/write_sdc.tcl,$(HANDOFF_BUILD)/write_sdc_$*.log)
	$(call handoff_session,VIEW_CORNER=SS VIEW_MODE=$* VIEW_NETLIST=$(HANDOFF_BUILD)/mrfc.v \
	  $(handoff_command) scripts/check_sdc.tcl,$(HANDOFF_BUILD)/check_sdc_$*.log)

# The timing views are written without the port driving cells, because the model would count the driver of the
# clock port into every arc.
$(HANDOFF_BUILD)/mrfc_views.sdc: $(HANDOFF_BUILD)/mrfc_func.sdc
	grep -v '^set_driving_cell' $< > $@
	grep -q '^create_clock -name clk' $@ || { rm -f $@; exit 1; }

# each corner in a session of its own, so that no other corner's delays reach its view
$(HANDOFF_BUILD)/mrfc_%.lib: $(HANDOFF_BUILD)/mrfc_%.spef $(HANDOFF_BUILD)/mrfc_views.sdc scripts/write_liberty.tcl \
  scripts/check_liberty.tcl scripts/def_ports.tcl scripts/read_corner.tcl
	$(call handoff_session,VIEW_CORNER=$* $(handoff_command) scripts/write_liberty.tcl,$(HANDOFF_BUILD)/write_liberty_$*.log)
	$(call handoff_session,VIEW_CORNER=$* $(handoff_command) scripts/check_liberty.tcl,$(HANDOFF_BUILD)/check_liberty_$*.log)

$(HANDOFF_BUILD)/mrfc.lef: $(FINAL_DEF) signoff/$(LEVEL_NAME).toml scripts/write_abstract.tcl scripts/check_abstract.tcl \
  scripts/def_ports.tcl
	$(call handoff_session,$(handoff_command) scripts/write_abstract.tcl,$(HANDOFF_BUILD)/write_abstract.log)
	$(call handoff_session,$(handoff_command) scripts/check_abstract.tcl,$(HANDOFF_BUILD)/check_abstract.log)

# every view check must fail on a damaged copy of its view, with its own message
FAULTS = $(HANDOFF_BUILD)/faults
expect_fault = { ! $(1) > $(FAULTS)/$(2).log 2>&1 || { echo "$(2): the check passed a damaged view"; exit 1; }; } && \
  grep -h "^MISS" $(FAULTS)/$(2).log
check-handoff-faults: $(HANDOFF_VIEWS) tests/cases/handoff_faults.tcl
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	tclsh tests/cases/handoff_faults.tcl $(HANDOFF_BUILD) $(FAULTS) $(FLOW_BUILD)/scan_chains.tsv
	$(call expect_fault,CHECK_LEF=$(FAULTS)/mrfc.lef $(handoff_command) scripts/check_abstract.tcl,abstract)
	grep -q "MISS: port mc_in_data\[5\] of the DEF has no pin in the abstract" $(FAULTS)/abstract.log
	grep -q "MISS: pin smp_valid is at {M4 .*} in the abstract and at M4 {.*} in the DEF" $(FAULTS)/abstract.log
	grep -q "MISS: the abstract has no obstruction on M3" $(FAULTS)/abstract.log
	grep -q "MISS: supply pin VSS has no shape on M8" $(FAULTS)/abstract.log
	$(call expect_fault,VIEW_CORNER=SS CHECK_LIBERTY=$(FAULTS)/mrfc_SS.lib $(handoff_command) scripts/check_liberty.tcl,liberty)
	grep -q "MISS: port irq has no pin in" $(FAULTS)/liberty.log
	$(call expect_fault,VIEW_MODE=func CHECK_SDC=$(FAULTS)/mrfc_func.sdc $(netlist_check) $(handoff_command) scripts/check_sdc.tcl,sdc_func)
	grep -q "MISS: line .* runs source, which is no constraint of the SDC" $(FAULTS)/sdc_func.log
	grep -q "MISS: line .* calls at_mean_arrival, which is no object query of the SDC" $(FAULTS)/sdc_func.log
	$(call expect_fault,VIEW_MODE=shift CHECK_SDC=$(FAULTS)/mrfc_shift.sdc $(netlist_check) $(handoff_command) scripts/check_sdc.tcl,sdc_shift)
	grep -q "MISS: the shift SDC does not hold test_mode at 1" $(FAULTS)/sdc_shift.log
	$(call expect_fault,$(PYTHON_EXE) scripts/check_gds.py $(FINAL_GDS) $(FINAL_DEF),gds)
	grep -q "MISS: macro cell fakeram7_64x256 is empty" $(FAULTS)/gds.log
	$(call expect_fault,VIEW_CORNER=SS VIEW_NETLIST=$(FAULTS)/mrfc.v $(handoff_command) scripts/check_netlist.tcl,netlist)
	grep -q "MISS: chain 3 forks or breaks after 100 flops" $(FAULTS)/netlist.log
	grep -q "MISS: the netlist has no scan port scan_en" $(FAULTS)/netlist.log
	$(call expect_fault,VIEW_CORNER=SS CHECK_SPEF=$(FAULTS)/mrfc_SS.spef VIEW_NETLIST=$(HANDOFF_BUILD)/mrfc.v $(handoff_command) scripts/check_spef.tcl,spef)
	grep -q "MISS: the net driven by smp_valid has no parasitics" $(FAULTS)/spef.log
	$(call expect_fault,tclsh scripts/check_bus_plan.tcl $(FAULTS)/bus_plan.tsv,bus_plan)
	grep -q "MISS: bus cost-sram has no stage" $(FAULTS)/bus_plan.log
	@echo "every view check failed on its damaged copy"
