source flow/setup.tcl

read_verilog $build/synth/mrfc.v
link_design mrfc
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area with every flop already taken as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was frozen at RTL freeze from the scan netlist at 52% utilization, with the
# north-south side 1.4 times the east-west side. It stays fixed whatever the netlist does now.
set die_width 205.308
set die_height 287.550
set margin 1.08
set site_width 0.054
set row_height 0.27
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_height / $die_width}]]

proc snap {value pitch {offset 0}} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_at {inst x y orient} {
  set x [snap $x $::site_width $::margin]
  set y [snap $y $::row_height $::margin]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# macros by kind and unit
set fifo0 {}
set fifo1 {}
set cost {}
set maps {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]] {
  set name [$inst getName]
  switch -glob -- "[[$inst getMaster] getName] $name" {
    "fakeram7_64x256 u_fifo0*" { lappend fifo0 $inst }
    "fakeram7_64x256 u_fifo1*" { lappend fifo1 $inst }
    "fakeram_256x64 u_rate*" { lappend cost $inst }
    "fakeram7_256x32 u_map*" { lappend maps $inst }
    default { error "macro $name ([[$inst getMaster] getName]) has no place in the floorplan" }
  }
}
foreach {group count} [list fifo0 4 fifo1 4 cost 4 maps 2] {
  if {[llength [set $group]] != $count} {
    error "floorplan expects $count macros in $group, the netlist has [llength [set $group]]"
  }
}

set fifo_master [[lindex $fifo0 0] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set cost_master [[lindex $cost 0] getMaster]
set cost_width [expr {double([$cost_master getWidth]) / $dbu}]
set cost_height [expr {double([$cost_master getHeight]) / $dbu}]
set map_master [[lindex $maps 0] getMaster]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]

# FIFO field: columns c0 MY, c1 R0, c2 MY, c3 R0, so each pair faces its channel
set channel 18.0
set spare [expr {$die_width - 4 * $fifo_width - 2 * $channel}]
if {$spare < 4.0} {
  error [format "FIFO field needs %.1f um of width, the die has %.1f" [expr {$die_width - $spare + 4.0}] $die_width]
}
set edge [expr {$spare / 4}]
set column_x [list $edge \
  [expr {$edge + $fifo_width + $channel}] \
  [expr {$die_width - $edge - 2 * $fifo_width - $channel}] \
  [expr {$die_width - $edge - $fifo_width}]]
set column_orient {MY R0 MY R0}
set north_band 48.0
set row_gap 5.4
set field_top [expr {$die_height - $north_band}]
set row_y [list [expr {$field_top - $fifo_height}] [expr {$field_top - 2 * $fifo_height - $row_gap}]]
set field_bottom [lindex $row_y 1]
foreach {plane columns} [list $fifo0 {0 1} $fifo1 {2 3}] {
  foreach inst $plane slot {0 1 2 3} {
    set column [lindex $columns [expr {$slot % 2}]]
    place_at $inst [lindex $column_x $column] [lindex $row_y [expr {$slot / 2}]] [lindex $column_orient $column]
  }
}

# size maps at the west end of the north band, facing a short channel
set map_channel 12.0
set map_y [expr {$die_height - $margin - 1.0 - $map_height}]
place_at [lindex $maps 0] $edge $map_y MY
place_at [lindex $maps 1] [expr {$edge + $map_width + $map_channel}] $map_y R0

# cost SRAMs: two facing pairs with the chooser and rate controller between them
set cost_channel 20.0
set cost_gap 5.4
set cost_x [expr {0.30 * $die_width}]
set cost_y [list 6.0 [expr {6.0 + $cost_height + $cost_gap}]]
if {[lindex $cost_y 1] + $cost_height + 6.0 > $field_bottom} {
  error "cost SRAMs do not fit under the FIFO field"
}
foreach inst $cost slot {0 1 2 3} {
  set right [expr {$slot % 2}]
  set x [expr {$cost_x + $right * ($cost_width + $cost_channel)}]
  place_at $inst $x [lindex $cost_y [expr {$slot / 2}]] [expr {$right ? "R0" : "MY"}]
}

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# rows stay 2 um clear of every macro, then taps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Every signal pin is fixed where the abstract of Release 1.0 has it, because the integrator builds on that
# abstract. The pin file is generated from the final layout of that release, so the pass-through keeps its order.
set pin_file flow/pins.csv
set columns {name use layer x y orientation edge shapes}
set channel [open $pin_file]
while {[gets $channel line] >= 0 && [string match "#*" $line]} {}
if {$line ne [join $columns ,]} {
  error "$pin_file has no column line [join $columns ,]"
}
set listed {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != [llength $columns]} {
    error "$pin_file: line of [llength $fields] fields, not [llength $columns]: $line"
  }
  lassign $fields name use layer x y orientation edge shapes
  if {$use in {power ground}} {
    continue
  }
  if {[dict exists $listed $name]} {
    error "$pin_file lists pin $name twice"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "$pin_file names pin $name, which the design does not have"
  }
  if {$orientation ne "N" || [llength [split $shapes ";"]] != 1} {
    error "$pin_file gives pin $name turned or in several rectangles, which the floorplan does not place"
  }
  lassign $shapes x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$x + ($x0 + $x1) / 2.0}] [expr {$y + ($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
  dict set listed $name {}
}
close $channel

set missing {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $listed [$term getName]]} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  error "$pin_file misses [llength $missing] pins of the design: [lrange $missing 0 9]"
}
puts "pins: [dict size $listed] placed from $pin_file"

save_stage floorplan
