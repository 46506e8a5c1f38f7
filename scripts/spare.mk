# Spare cells of the tape-out base (mrfc_spare): the hand-off spare table, its picture and the fault cases of the
# table and of the chain rule for spare flops. Without a level's settings each target runs on those of mrfc_spare.
SPARE_TARGETS := spare-table check-spare-table-fault picture-spare check-floorplan-spare-fault

.PHONY: $(SPARE_TARGETS) signoff-spare check-spare-config

ifdef LEVEL_SETTINGS
SPARE_PICTURE ?= runs/spare.png
SPARE_FAULTS = $(FLOW_BUILD)/spare_faults

spare-table: $(HANDOFF_BUILD)/spares.csv

$(HANDOFF_BUILD)/spares.csv: $(FINAL_DEF) scripts/spare_table.py
	@mkdir -p $(HANDOFF_BUILD)
	python3 scripts/spare_table.py $(FINAL_DEF) $(HANDOFF_BUILD) || { rm -f $@; exit 1; }

$(SPARE_FAULTS)/clocked_spare.def: $(FINAL_DEF) tests/cases/spare_faults.py
	python3 tests/cases/spare_faults.py $(FINAL_DEF) $(SPARE_FAULTS)

# the table must fail without the spare clusters at the AW pins, and on a reserve flop without its hold delay cell
check-spare-table-fault: $(SPARE_FAULTS)/clocked_spare.def
	! python3 scripts/spare_table.py $(SPARE_FAULTS)/no_aw_reserve.def $(SPARE_FAULTS)/no_aw_reserve \
	  > $(SPARE_FAULTS)/no_aw_reserve.log
	grep "^MISS" $(SPARE_FAULTS)/no_aw_reserve.log
	grep -q "^MISS: [0-3] flops within 15 um of an axi_aw\* pin" $(SPARE_FAULTS)/no_aw_reserve.log
	! python3 scripts/spare_table.py $(SPARE_FAULTS)/lonely_flop.def $(SPARE_FAULTS)/lonely_flop \
	  > $(SPARE_FAULTS)/lonely_flop.log
	grep "^MISS" $(SPARE_FAULTS)/lonely_flop.log
	grep -q "^MISS: reserve flops without their hold delay cell within 10 um: spare_c[0-9]*_ff0$$" \
	  $(SPARE_FAULTS)/lonely_flop.log

# a spare flop clocked from a leaf of the register block but on no chain must fail the chain rule
check-floorplan-spare-fault: $(SPARE_FAULTS)/clocked_spare.def
	! CHECK_DEF=$(SPARE_FAULTS)/clocked_spare.def CHECK_STAGE=place $(layout_command) scripts/check_floorplan.tcl \
	  > $(SPARE_FAULTS)/clocked_spare.log 2>&1
	grep -E "^(MISS|check_floorplan)" $(SPARE_FAULTS)/clocked_spare.log
	grep -q "^MISS: scan flop spare_c[0-9]*_ff0 is on no chain$$" $(SPARE_FAULTS)/clocked_spare.log
	test $$(grep -c "^MISS" $(SPARE_FAULTS)/clocked_spare.log) -eq 1

picture-spare: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FINAL_DEF) $(HANDOFF_BUILD)/spares.csv scripts/picture_spare.py $(PICTURE_SCRIPTS)
	$(PYTHON_EXE) scripts/picture_spare.py $(FINAL_DEF) $(HANDOFF_BUILD)/spares.csv $@
else
$(SPARE_TARGETS):
	$(MAKE) LEVEL_SETTINGS=$(SPARE_SETTINGS) $@
endif

check-spare-config:
	signoff validate signoff/mrfc_spare.toml

# the level's own checks beside its sign-off, as for ECO 1, with the spare table and picture
signoff-spare:
	$(MAKE) LEVEL_SETTINGS=$(SPARE_SETTINGS) signoff-level check-floorplan-final check-floorplan-final-fault \
	  spare-table check-spare-table-fault check-floorplan-spare-fault picture-spare
