FLOW_BUILD ?= build/flow
HANDOFF_BUILD ?= build/handoff
FINAL_DEF ?= $(FLOW_BUILD)/final/mrfc.def
FINAL_GDS ?= $(FLOW_BUILD)/final/mrfc.gds
PYTHON_EXE ?= python3
export HANDOFF_BUILD

HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := $(sort $(wildcard constraints/*.sdc))
HANDOFF_FILES := $(addprefix $(HANDOFF_BUILD)/,mrfc.gds mrfc.v mrfc.lef mrfc_func.sdc mrfc_shift.sdc mrfc_views.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),mrfc_$(corner).spef mrfc_$(corner).lib))

.PHONY: bus-plan handoff

bus-plan: $(HANDOFF_BUILD)/bus_plan.tsv

handoff: $(HANDOFF_FILES) $(HANDOFF_BUILD)/bus_plan.tsv
	@ls -l $(HANDOFF_FILES)

# one session: command, log; the log's tail is shown and the target removed when it fails
define handoff_session
@mkdir -p $(HANDOFF_BUILD)
@start=$$(date +%s); \
$(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $@; exit 1; }; \
echo "$(notdir $(basename $(2))) $$(( $$(date +%s) - start )) s"
endef

# the table names the checkout that the layout was built from
layout_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain rtl constraints flow tools),+changes)

$(HANDOFF_BUILD)/bus_plan_SS.tsv: $(FINAL_DEF) scripts/bus_plan.tcl scripts/read_corner.tcl $(HANDOFF_SDC)
	$(call handoff_session,VIEW_CORNER=SS $(handoff_command) scripts/bus_plan.tcl,$(HANDOFF_BUILD)/bus_plan_SS.log)

$(HANDOFF_BUILD)/bus_plan.tsv: $(HANDOFF_BUILD)/bus_plan_SS.tsv
	$(call handoff_session,VIEW_CORNER=FF BUS_PLAN_SETUP=$< BUS_PLAN_LAYOUT="$(layout_commit)" \
	  $(handoff_command) scripts/bus_plan.tcl,$(HANDOFF_BUILD)/bus_plan_FF.log)
	@head -1 $@
	@grep -v '^#' $@ | cut -f1-7 | column -t

# layout, netlist and parasitics as the flow wrote them
$(HANDOFF_BUILD)/mrfc.gds: $(FINAL_GDS) scripts/check_gds.py
	@mkdir -p $(@D)
	cp $< $@
	$(PYTHON_EXE) scripts/check_gds.py $@ || { rm -f $@; exit 1; }

$(HANDOFF_BUILD)/mrfc.v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final/mrfc.v $@
	grep -q '^module mrfc *(' $@ || { rm -f $@; exit 1; }

# the extraction rules of the kit have one corner, so each corner gets the same parasitics
$(addprefix $(HANDOFF_BUILD)/,$(foreach corner,$(HANDOFF_CORNERS),mrfc_$(corner).spef)): $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final/mrfc.spef $@
	head -1 $@ | grep -q '^\*SPEF' || { rm -f $@; exit 1; }

# constraints of both modes, as the timer reads them
$(HANDOFF_BUILD)/mrfc_%.sdc: $(FINAL_DEF) $(HANDOFF_SDC) scripts/write_sdc.tcl scripts/check_sdc.tcl scripts/read_corner.tcl
	$(call handoff_session,VIEW_CORNER=SS VIEW_MODE=$* $(handoff_command) scripts/write_sdc.tcl,$(HANDOFF_BUILD)/write_sdc_$*.log)
	$(call handoff_session,VIEW_CORNER=SS VIEW_MODE=$* $(handoff_command) scripts/check_sdc.tcl,$(HANDOFF_BUILD)/check_sdc_$*.log)
	@grep "^sdc " $(HANDOFF_BUILD)/check_sdc_$*.log

# The timing views are written without the port driving cells, because the model would count the clock port's
# driver into every arc.
$(HANDOFF_BUILD)/mrfc_views.sdc: $(HANDOFF_SDC)
	@mkdir -p $(@D)
	awk '/^source constraints\//{file = $$2; while ((getline line < file) > 0) if (line !~ /^set_driving_cell/) print line; \
	  close(file); next} !/^set_driving_cell/' constraints/mrfc_func.sdc > $@
	! grep -q 'set_driving_cell\|^source constraints' $@ || { rm -f $@; exit 1; }
	grep -q '^create_clock -name clk' $@ || { rm -f $@; exit 1; }

$(HANDOFF_BUILD)/mrfc.lef: $(FINAL_DEF) scripts/write_abstract.tcl scripts/check_abstract.tcl
	$(call handoff_session,$(handoff_command) scripts/write_abstract.tcl,$(HANDOFF_BUILD)/write_abstract.log)
	$(call handoff_session,$(handoff_command) scripts/check_abstract.tcl,$(HANDOFF_BUILD)/check_abstract.log)
	@grep "^abstract " $(HANDOFF_BUILD)/check_abstract.log

$(HANDOFF_BUILD)/mrfc_%.lib: $(HANDOFF_BUILD)/mrfc_%.spef $(HANDOFF_BUILD)/mrfc_views.sdc $(HANDOFF_BUILD)/mrfc.lef \
  scripts/write_liberty.tcl scripts/check_liberty.tcl scripts/read_corner.tcl
	$(call handoff_session,VIEW_CORNER=$* $(handoff_command) scripts/write_liberty.tcl,$(HANDOFF_BUILD)/write_liberty_$*.log)
	$(call handoff_session,VIEW_CORNER=$* sta -no_init -no_splash -exit scripts/check_liberty.tcl,$(HANDOFF_BUILD)/check_liberty_$*.log)
	@grep "^liberty " $(HANDOFF_BUILD)/check_liberty_$*.log
