source flow/setup.tcl
source flow/corners.tcl
read_db $build/place.odb
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# SRAM clock pins leave the net for the tree, so that the builder does not put the macros on a tree of their own
set sram_clocks {}
foreach inst [macro_insts] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  lappend sram_clocks $inst [$net getName]
  $pin disconnect
}

# a level's settings may build its own tree (level_clock_tree)
if {[info commands level_clock_tree] ne ""} {
  level_clock_tree
} else {
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20
}

# from here on the clocks propagate, and port delays count from the mean arrival at the registers
set ::clock_tree_built 1

# ungated leaf nets of each tree, found by walking down from its root through buffers and even inverter counts
proc leaf_nets {root} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inverted ^ ![string match BUF* $master]}]
          }
        }
      } elseif {[regexp {^S?DFF|^SDFH} $master]} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# each SRAM gets a buffer of its own, so that its 25 fF clock pin slows no register leaf. The buffer is fed from the
# branch of the nearest leaf, as high up as it takes to clock the macro 60 ps ahead of the register mean at SS, and
# stands beside the driver of that branch, so that the upper tree sees no long stub. The SRAM inputs want about 50 ps
# of hold, while the paths into and out of the macros keep over 300 ps of setup slack.
set sram_lead 60.0
set target [expr {[mean_clock_arrival clk SS] - $sram_lead}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set leaves {}
foreach {inst root} $sram_clocks {
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_nets $root]
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [dict get $leaves $root] {
    lassign [[driver $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock $root has no register leaf for [$inst getName]"
  }
  set feed [[[driver $best] findITerm A] getNet]
  $pin connect $feed

  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -3.0 : 3.0}]
  set location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [$inst getName]/clk] -location $location \
    -buffer_name sram_clock -net_name sram_clock
  set buffer_input [[driver [$pin getNet]] findITerm A]
  set sram_pin [get_pins [$inst getName]/clk]

  set buffer [$buffer_input getInst]
  estimate_parasitics -placement
  set arrival [lindex [clock_arrival $sram_pin SS] 1]
  while {$arrival > $target} {
    set upper [driver $feed]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set upper_feed [[$upper findITerm A] getNet]
    if {[driver $upper_feed] eq ""} {
      break
    }

    # a far branch can bring the clock later through the longer wire, and then the last feed stays
    set location [$buffer getLocation]
    $buffer_input disconnect
    $buffer_input connect $upper_feed
    $buffer setLocation {*}[$upper getLocation]
    estimate_parasitics -placement
    set upper_arrival [lindex [clock_arrival $sram_pin SS] 1]
    if {$upper_arrival >= $arrival} {
      $buffer_input disconnect
      $buffer_input connect $feed
      $buffer setLocation {*}$location
      estimate_parasitics -placement
      break
    }
    set feed $upper_feed
    set arrival $upper_arrival
  }
  puts [format "clock: %s fed from %s, arrival %.1f ps at SS against a target of %.1f" \
    [$inst getName] [$feed getName] $arrival $target]
}

# the port delays take the new mean arrival when the constraints are read again
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_corners tree

# the fakeram inputs want about 50 ps of hold at every corner, and the scan links a little each at FF
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

global_connect
check_supplies

estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_corners cts
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout capacitance}
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1

save_stage cts
