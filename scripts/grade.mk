# 1.2 GHz speed grade (mrfc_1g2): its configuration, and the first look at the release layout with its
# constraints. GRADE_LAYOUT is a flow build folder, the release's by default.
GRADE_LAYOUT ?= $(FLOW_BUILD)
GRADE_TIMING_BUILD ?= build/grade_timing

.PHONY: check-grade-config grade-timing grade-signoff-timing grade-signoff-drop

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

# the sign-off command's own timing, and its power and drop, of the layout under the grade's configuration
grade-signoff-timing: $(GRADE_LAYOUT)/final/mrfc.gds
	signoff run signoff/mrfc_1g2.toml -D layout=$(GRADE_LAYOUT) --only sdc,constrained,slack,clocks,electrical \
	  --out build/signoff/grade_timing -j $(THREADS)

grade-signoff-drop: $(GRADE_LAYOUT)/final/mrfc.gds
	signoff run signoff/mrfc_1g2.toml -D layout=$(GRADE_LAYOUT) --only power,ir --out build/signoff/grade_drop -j $(THREADS)
