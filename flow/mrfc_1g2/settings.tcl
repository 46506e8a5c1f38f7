# Tcl settings of the 1.2 GHz speed grade, sourced at the end of flow/setup.tcl when FLOW_SETTINGS names this file.

# the grade's constraints for the layout: the released flow constraints with the 0.8333 ns core period
proc read_constraints {} {
  read_sdc constraints/mrfc_1g2_flow.sdc
  source $::platform/setRC.tcl

  # clock wires run on M5, whose resistance is well under the platform's estimate
  set_wire_rc -clock -layer M5
}

# the grade's sign-off modes, for the corners of the later stages and the clock report
set mode_sdc {func constraints/mrfc_1g2_func.sdc shift constraints/mrfc_1g2_shift.sdc}

source flow/mrfc_1g2/grid.tcl
