# Flow settings of the 1.2 GHz speed grade (mrfc_1g2), read only when LEVEL_SETTINGS names this file.
# mrfc's build reads none of these: the grade has its own build folder, synthesis constraints and define,
# Tcl settings (constraints, grid and tree) and floorplan figure.
FLOW_BUILD := build/flow_1g2
SYNTH_SDC := constraints/mrfc_1g2_func.sdc
SYNTH_DEFINES := MRFC_1G2
FLOW_SETTINGS := flow/mrfc_1g2/settings.tcl
LEVEL_TCL := $(sort $(wildcard flow/mrfc_1g2/*.tcl))
# the tree stage with the port buffers that its repair took out put back
STAGE_SCRIPT_cts := flow/mrfc_1g2/cts.tcl
# floorplan utilization from the grade's own synthesized netlist with every flop as its scan twin, in the fixed
# outline (the specification's grade section gives the reason)
CHECK_UTILIZATION := 52.7

# checks and hand-off views
LEVEL_NAME := mrfc_1g2
CHECKS_BUILD := build/checks_1g2
HANDOFF_BUILD := build/handoff_1g2

# routed clk insertion at SS, in ps: the grade keeps the release's registers and tree settings, and at the shorter
# period it can afford no more of the tree's share of the late derate than the release, so the aim stays 300
CLOCK_INSERTION_AIM := 300

# the layout picture by unit
UNITS_PICTURE := runs/units_1g2.png
