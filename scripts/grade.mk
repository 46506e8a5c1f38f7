# 1.2 GHz speed grade (mrfc_1g2): its configuration, and the first look at the release layout with its
# constraints. GRADE_LAYOUT is a flow build folder, the release's by default.
GRADE_LAYOUT ?= $(FLOW_BUILD)
GRADE_TIMING_BUILD ?= build/grade_timing
GRADE_PLACE_BUILD ?= build/grade_timing_place
GRADE_CTS_BUILD ?= build/grade_timing_cts
GRADE_CASES := func_SS func_FF shift_SS shift_FF

# the routed layout of the gate latency report, which may come from another flow folder than the stages before it
GRADE_ROUTED ?= $(GRADE_LAYOUT)
GATE_LATENCY_BUILD ?= build/gate_latency

.PHONY: check-grade-config grade-timing grade-timing-place grade-timing-cts grade-gate-latency grade-signoff-timing \
  grade-signoff-drop

check-grade-config:
	signoff validate signoff/mrfc_1g2.toml
	signoff validate signoff/mrfc_1g2.limits.toml

# every mode and corner of the grade's SDC on the layout, and the failing endpoints by class
grade-timing: $(GRADE_LAYOUT)/final/mrfc.spef
	mkdir -p $(GRADE_TIMING_BUILD)
	for mode in func shift; do for corner in SS FF; do \
	  GRADE_MODE=$$mode GRADE_CORNER=$$corner GRADE_OUT=$(GRADE_TIMING_BUILD) FLOW_BUILD=$(GRADE_LAYOUT) \
	    openroad -no_splash -threads 1 -exit scripts/grade_timing.tcl > $(GRADE_TIMING_BUILD)/$${mode}_$${corner}.log 2>&1 || \
	    { tail -5 $(GRADE_TIMING_BUILD)/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	python3 scripts/grade_classes.py $(GRADE_TIMING_BUILD) > $(GRADE_TIMING_BUILD)/tables.rst

# the same on the placed DEF (ideal clocks) and the clock-built DEF, with parasitics estimated from placement; each
# mode and corner is a session of its own, so make -j runs them side by side
grade-timing-place: $(addprefix place-timing-,$(GRADE_CASES))
	python3 scripts/grade_classes.py --stage place $(GRADE_PLACE_BUILD) > $(GRADE_PLACE_BUILD)/tables.rst

grade-timing-cts: $(addprefix cts-timing-,$(GRADE_CASES))
	python3 scripts/grade_classes.py --stage cts $(GRADE_CTS_BUILD) > $(GRADE_CTS_BUILD)/tables.rst

# the script itself refuses a missing or empty DEF
define grade_stage_session
$(1)-timing-%:
	mkdir -p $(2)
	GRADE_STAGE=$(1) GRADE_MODE=$$(word 1,$$(subst _, ,$$*)) GRADE_CORNER=$$(word 2,$$(subst _, ,$$*)) GRADE_OUT=$(2) \
	  FLOW_BUILD=$$(GRADE_LAYOUT) openroad -no_splash -threads 1 -exit scripts/grade_timing.tcl > $(2)/$$*.log 2>&1 || \
	  { tail -5 $(2)/$$*.log; exit 1; }
endef
$(eval $(call grade_stage_session,place,$(GRADE_PLACE_BUILD)))
$(eval $(call grade_stage_session,cts,$(GRADE_CTS_BUILD)))

# clock arrival at the registers behind each clock gate of clk against the ungated ones, at SS and FF, after the
# tree and on the routed layout where there is one
GATE_LATENCY_STAGES = cts $(if $(wildcard $(GRADE_ROUTED)/final/mrfc.spef),final)

grade-gate-latency: $(foreach stage,$(GATE_LATENCY_STAGES),gate-latency-$(stage)_SS gate-latency-$(stage)_FF)
	cat $(foreach stage,$(GATE_LATENCY_STAGES),$(GATE_LATENCY_BUILD)/gate_latency_$(stage)_SS.txt \
	  $(GATE_LATENCY_BUILD)/gate_latency_$(stage)_FF.txt) > $(GATE_LATENCY_BUILD)/gate_latency.txt
	$(if $(filter final,$(GATE_LATENCY_STAGES)),,echo "no routed layout in $(GRADE_ROUTED)/final" >> $(GATE_LATENCY_BUILD)/gate_latency.txt)

gate-latency-cts_%:
	mkdir -p $(GATE_LATENCY_BUILD)
	GATE_STAGE=cts GATE_CORNER=$* GATE_OUT=$(GATE_LATENCY_BUILD) FLOW_BUILD=$(GRADE_LAYOUT) \
	  openroad -no_splash -threads 1 -exit scripts/gate_latency.tcl > $(GATE_LATENCY_BUILD)/cts_$*.log 2>&1 || \
	  { tail -5 $(GATE_LATENCY_BUILD)/cts_$*.log; exit 1; }

gate-latency-final_%:
	mkdir -p $(GATE_LATENCY_BUILD)
	GATE_STAGE=final GATE_CORNER=$* GATE_OUT=$(GATE_LATENCY_BUILD) FLOW_BUILD=$(GRADE_ROUTED) \
	  openroad -no_splash -threads 1 -exit scripts/gate_latency.tcl > $(GATE_LATENCY_BUILD)/final_$*.log 2>&1 || \
	  { tail -5 $(GATE_LATENCY_BUILD)/final_$*.log; exit 1; }

# the sign-off command's own timing, and its power and drop, of the layout under the grade's configuration
grade-signoff-timing: $(GRADE_LAYOUT)/final/mrfc.gds
	signoff run signoff/mrfc_1g2.toml -D layout=$(GRADE_LAYOUT) --only sdc,constrained,slack,clocks,electrical \
	  --out build/signoff/grade_timing -j $(THREADS)

grade-signoff-drop: $(GRADE_LAYOUT)/final/mrfc.gds
	signoff run signoff/mrfc_1g2.toml -D layout=$(GRADE_LAYOUT) --only power,ir --out build/signoff/grade_drop -j $(THREADS)
