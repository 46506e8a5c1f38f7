source flow/setup.tcl
read_db $build/scan_stitch.odb
check_constraints
check_macros

set_routing_layers -signal M2-M7 -clock M4-M7

# Each pass-through station is fenced in beside its own pins, so that the whole cycle between
# the stations goes to the span across the die and the entry and exit spans stay short.
proc fence_station {station ports edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  set pin_x {}
  foreach term [$block getBTerms] {
    if {[string match $ports [$term getName]]} {
      lappend pin_x [lindex [$term getFirstPinLocation] 1]
    }
  }
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_pass.${station}_* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  if {[llength $members] != 277 || [llength $pin_x] != 277} {
    error "$station has [llength $members] registers and [llength $pin_x] pins, not 277 each"
  }

  # half full, so the port buffers and the clock gate find room beside the registers
  set west [expr {max([$core xMin], [tcl::mathfunc::min {*}$pin_x] - round(2.0 * $dbu))}]
  set east [expr {min([$core xMax], [tcl::mathfunc::max {*}$pin_x] + round(2.0 * $dbu))}]
  set row [expr {round(0.27 * $dbu)}]
  set depth [expr {$row * int(ceil(2.0 * $area * $dbu * $dbu / ($east - $west) / $row))}]
  if {$edge eq "north"} {
    set box [list $west [expr {[$core yMax] - $depth}] $east [$core yMax]]
  } else {
    set box [list $west [$core yMin] $east [expr {[$core yMin] + $depth}]]
  }

  set region [odb::dbRegion_create $block $station]
  odb::dbBox_create $region {*}$box
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "fence: %s, %d registers of %.1f um2 in x %.2f to %.2f, y %.2f to %.2f" $station [llength $members] $area \
    {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {expr {double($value) / $dbu}}]]
}

fence_station station1 mc_in_* north
fence_station station2 mc_out_* south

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
