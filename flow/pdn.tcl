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

# a run counts its pairs from both ends, so a strip as narrow as one pair still gets one
proc strap_run {layer width spacing pitch west east} {
  set pair [expr {2 * $width + $spacing}]
  if {$east - $west < $pair + 0.4} {
    return
  }
  set count [expr {int(($east - $west - $pair - 0.4) / $pitch) + 1}]
  set offset [expr {$west - $::core_west + ($east - $west - ($count - 1) * $pitch - $pair) / 2}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count
}

# one M8 or M9 pair under every row or column of bumps, pulled inside the core at the edges
proc bump_straps {layer width spacing low high centers} {
  set pair [expr {2 * $width + $spacing}]
  foreach center $centers {
    set start [expr {max($low + 0.2, min($high - 0.2 - $pair, $center - $pair / 2))}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch 25.0 \
      -offset [expr {$start - $low}] -number_of_straps 1
  }
}

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
vertical_straps M5 0.12 0.072 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
vertical_straps M7 0.544 0.128 10.8

# The bumps of each rail sit on a 50 um grid, and the VSS grid is offset half a pitch from
# the VDD grid in both directions, so a bump of one rail or the other lies every 25 um along
# both axes, centered on the die. Every bump then lands on a crossing of its own rail.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set bump_columns {}
set bump_rows {}
for {set k -10} {$k <= 10} {incr k} {
  set x [expr {$die_width / 2 + 25.0 * $k}]
  set y [expr {$die_height / 2 + 25.0 * $k + 12.5}]
  if {$x > 0 && $x < $die_width} {
    lappend bump_columns $x
  }
  if {$y > 0 && $y < $die_height} {
    lappend bump_rows $y
  }
}
puts "bumps: columns [format %.2f [lindex $bump_columns 0]] to [format %.2f [lindex $bump_columns end]],\
 rows [format %.2f [lindex $bump_rows 0]] to [format %.2f [lindex $bump_rows end]], every 25 um"
bump_straps M8 1.8 1.2 $core_south $core_north $bump_rows
bump_straps M9 1.8 1.2 $core_west $core_east $bump_columns

# a level's own straps on top of these, from its settings
if {[info commands level_grid] ne ""} {
  level_grid
}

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
