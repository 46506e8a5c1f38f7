# Flow settings of ECO 2 (mrfc_eco2), read only when LEVEL_SETTINGS names this file. The RTL with the patches of
# ECO 1 and ECO 2 is synthesized with the released settings as the reference of equivalence.
ECO2_SOURCE := build/eco2/source
RTL_FILES := $(ECO2_SOURCE)/rtl/mrfc_pkg.sv $(filter-out %/mrfc_pkg.sv,$(addprefix $(ECO2_SOURCE)/,$(sort $(wildcard rtl/*.sv))))
FLOW_BUILD := build/flow_eco2

# checks and hand-off views, with the constraints of mrfc
LEVEL_NAME := mrfc_eco2
LEVEL_CONSTRAINTS := mrfc
CHECKS_BUILD := build/checks_eco2
HANDOFF_BUILD := build/handoff_eco2
CLOCK_INSERTION_AIM := 300
CLOCK_CTS_DB :=
UNITS_PICTURE := runs/units_eco2.png

# The ECO stage reconnects spare cells of the tape-out base's final database, in metal alone, in place of the
# floorplan-to-route stages.
SPARE_BUILD := build/flow_spare
STAGE_SCRIPT_eco := flow/mrfc_eco2/change.tcl
LEVEL_TCL := $(sort $(wildcard flow/mrfc_eco2/*.tcl))
ECO_START_INPUTS := $(SPARE_BUILD)/final.inputs
ECO_START_DB := $(SPARE_BUILD)/final/mrfc.odb
ECO_INPUTS := $(SPARE_BUILD)/scan_chains.tsv
export SPARE_BUILD

# The ECO stage writes the table of used spares: the cells whose paths eco2-eco-paths reports, the equivalence's
# names for them, and the source of a committed document and a picture. The cells are read when a recipe runs,
# since the stage may write the table in the same make.
USED_SPARES := $(FLOW_BUILD)/eco2_spares.tsv
ECO_CELLS = $(shell awk -F'\t' 'NR > 1 { print $$1 }' $(USED_SPARES))
$(USED_SPARES): $(FLOW_BUILD)/eco.odb

# equivalence of the changed database with the patched RTL, on a netlist without the unused spares and with the used
# spare flops under the names that the patched synthesis gives their registers
EQUIV_DB := $(FLOW_BUILD)/eco.odb
EQUIV_NETLIST_SCRIPT := flow/mrfc_eco2/equiv_netlist.tcl
EQUIV_REGISTERS := $(FLOW_BUILD)/synth/registers.tsv
EQUIV_SPARES := $(USED_SPARES)
export EQUIV_REGISTERS EQUIV_SPARES

.PHONY: used-spares picture-used-spares

used-spares: runs/eco2_spares.rst

runs/eco2_spares.rst: $(USED_SPARES) scripts/used_spares.py
	python3 scripts/used_spares.py $(USED_SPARES) $@

picture-used-spares: runs/eco2.png

runs/eco2.png: $(FLOW_BUILD)/final/mrfc.def $(USED_SPARES) scripts/picture_used_spares.py scripts/def_layout.py
	$(PYTHON_EXE) scripts/picture_used_spares.py $(FLOW_BUILD)/final/mrfc.def $(USED_SPARES) $@
