# Flow settings of ECO 1 (mrfc_eco1), read only when LEVEL_SETTINGS names this file. The patched RTL is synthesized
# with the released settings as the reference of equivalence, and the ECO stage changes the released routed database
# in place of the floorplan-to-route stages.
ECO1_SOURCE := build/eco1/source
RTL_FILES := $(ECO1_SOURCE)/rtl/mrfc_pkg.sv $(filter-out %/mrfc_pkg.sv,$(addprefix $(ECO1_SOURCE)/,$(sort $(wildcard rtl/*.sv))))
FLOW_BUILD := build/flow_eco1

# the ECO stage starts from the release's final database
RELEASE_BUILD := build/flow
STAGE_SCRIPT_eco := flow/mrfc_eco1/change.tcl
LEVEL_TCL := $(sort $(wildcard flow/mrfc_eco1/*.tcl))
ECO_START_INPUTS := $(RELEASE_BUILD)/final.inputs
ECO_START_DB := $(RELEASE_BUILD)/final/mrfc.odb
ECO_INPUTS := $(FLOW_BUILD)/synth.inputs
export RELEASE_BUILD

# the cells of the change, whose paths make eco1-eco-paths reports
ECO_CELLS := eco1_gate_* u_regs.axi_attr* u_regs.shadow_axi_attr* u_regs.u_core.axi_attr* u_axi.axi_awcache*

# equivalence of the changed database with the patched RTL
EQUIV_DB := $(FLOW_BUILD)/eco.odb

# checks and hand-off views, with the constraints of mrfc
LEVEL_NAME := mrfc_eco1
LEVEL_CONSTRAINTS := mrfc
CHECKS_BUILD := build/checks_eco1
HANDOFF_BUILD := build/handoff_eco1
CLOCK_INSERTION_AIM := 300
CLOCK_CTS_DB :=
UNITS_PICTURE := runs/units_eco1.png
