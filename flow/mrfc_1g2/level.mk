# Flow settings of the 1.2 GHz speed grade (mrfc_1g2), read only when LEVEL_SETTINGS names this file.
# mrfc's build reads none of these: the grade has its own build folder, synthesis constraints and define,
# Tcl settings (constraints, grid and tree) and floorplan figure.
FLOW_BUILD := build/flow_1g2
SYNTH_SDC := constraints/mrfc_1g2_func.sdc
SYNTH_DEFINES := MRFC_1G2
FLOW_SETTINGS := flow/mrfc_1g2/settings.tcl
CHECK_UTILIZATION := 52.0
