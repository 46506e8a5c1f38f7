source flow/setup.tcl
read_db $build/scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bus corridors from the floorplan: channels A and B, and the pass-through over c3
set fifo_columns {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend fifo_columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set fifo_columns [lsort -unique -real -index 0 $fifo_columns]
if {[llength $fifo_columns] != 4} {
  error "the FIFO field has [llength $fifo_columns] columns, not 4"
}
set pass_x {}
foreach term [$block getBTerms] {
  if {[string match mc_in_* [$term getName]]} {
    lappend pass_x [expr {double([lindex [$term getFirstPinLocation] 1]) / $dbu}]
  }
}
set pass_x [lsort -real $pass_x]
set corridors [list \
  [list [lindex $fifo_columns 0 1] [lindex $fifo_columns 1 0]] \
  [list [lindex $fifo_columns 2 1] [lindex $fifo_columns 3 0]] \
  [list [expr {[lindex $pass_x 0] - 2.0}] [expr {[lindex $pass_x end] + 2.0}]]]

set merged {}
foreach corridor [lsort -real -index 0 $corridors] {
  if {[llength $merged] && [lindex $corridor 0] <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $corridor 1])}]
  } else {
    lappend merged $corridor
  }
}
set corridors $merged

# vertical straps at full pitch, and at twice the pitch over the corridors
proc vertical_straps {layer width spacing pitch} {
  set west $::core_west
  foreach corridor $::corridors {
    lassign $corridor corridor_west corridor_east
    strap_run $layer $width $spacing $pitch $west $corridor_west
    strap_run $layer $width $spacing [expr {2 * $pitch}] $corridor_west $corridor_east
    set west $corridor_east
  }
  strap_run $layer $width $spacing $pitch $west $::core_east
}

proc strap_run {layer width spacing pitch west east} {
  set count [expr {int(($east - $west) / $pitch)}]
  if {$count < 1} {
    return
  }
  set offset [expr {$west - $::core_west + ($east - $west - $count * $pitch + $pitch - 2 * $width - $spacing) / 2}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count
}

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
vertical_straps M5 0.12 0.072 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
vertical_straps M7 0.544 0.128 10.8

# power-only mesh above the signal layers
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays between these layers break the spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take their supply on M4 from the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supplies

save_stage pdn
