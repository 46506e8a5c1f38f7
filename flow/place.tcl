source flow/setup.tcl
read_db $build/scan_stitch.odb
check_constraints
check_macros

set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -density 0.60
estimate_parasitics -placement

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement
check_placement

global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# placed figures
estimate_parasitics -placement
report_design_area

set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells: %d standard cells, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format short
report_checks -path_delay max -digits 1 -fields {fanout capacitance}

save_stage place
