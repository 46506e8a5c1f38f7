# Flow settings of the tape-out base (mrfc_spare), read only when LEVEL_SETTINGS names this file. The level keeps
# the RTL, testbench and synthesized netlist of ECO 1, and its spare stage adds spare cells to the final database
# of ECO 1 in place of the floorplan-to-route stages.
ECO1_SOURCE := build/eco1/source
RTL_FILES := $(ECO1_SOURCE)/rtl/mrfc_pkg.sv $(filter-out %/mrfc_pkg.sv,$(addprefix $(ECO1_SOURCE)/,$(sort $(wildcard rtl/*.sv))))
FLOW_BUILD := build/flow_spare

# the spare stage starts from the final database of ECO 1 and keeps its scan chains
SPARE_START_BUILD := build/flow_eco1
STAGE_SCRIPT_eco := flow/mrfc_spare/spare.tcl
LEVEL_TCL := $(sort $(wildcard flow/mrfc_spare/*.tcl))
ECO_START_INPUTS := $(SPARE_START_BUILD)/final.inputs
ECO_START_DB := $(SPARE_START_BUILD)/final/mrfc.odb
ECO_INPUTS := $(SPARE_START_BUILD)/scan_chains.tsv
export SPARE_START_BUILD

# The level does not synthesize: its netlist is that of ECO 1, which ECO 1's own settings build.
LEVEL_SYNTH := $(SPARE_START_BUILD)/synth/mrfc.v
XPROP_NETLIST := $(LEVEL_SYNTH)
$(LEVEL_SYNTH): FORCE
	$(MAKE) LEVEL_SETTINGS=flow/mrfc_eco1/level.mk synth

# checks and hand-off views, with the constraints of mrfc
LEVEL_NAME := mrfc_spare
LEVEL_CONSTRAINTS := mrfc
CHECKS_BUILD := build/checks_spare
HANDOFF_BUILD := build/handoff_spare
CLOCK_INSERTION_AIM := 300
CLOCK_CTS_DB :=
UNITS_PICTURE := runs/units_spare.png
