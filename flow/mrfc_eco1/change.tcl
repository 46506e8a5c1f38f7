source flow/setup.tcl
source flow/corners.tcl
read_db $::env(RELEASE_BUILD)/final/mrfc.odb
set ::clock_tree_built 1
define_mode_scenes
set block [ord::get_db_block]

# released cells, places and net pins, for the change's own count
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental
source flow/mrfc_eco1/netlist.tcl

# placement targets
# Each new cell goes to the mean place of the cells and pins on its nets, found over a few passes so that cells that
# meet only new cells follow them.
proc term_place {term} {
  set inst [$term getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    if {![dict exists $::target $inst]} {
      return {}
    }
    return [dict get $::target $inst]
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The axi_awcache registers and their port inverters sit at their pins, like the other AXI port registers.
set target {}
set at_port {}
foreach bit {0 1 2 3} {
  set box [[$block findBTerm "axi_awcache\[$bit\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 3000}]
  foreach inst [list [register "u_axi.axi_awcache\[$bit\]"] [$block findInst eco1_gate_awcache_port_$bit]] {
    dict set target $inst [list $x $y]
    dict set at_port $inst 1
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_insts {
    if {[dict exists $at_port $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set place [term_place $other]
          if {$place ne ""} {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
          }
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set target $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# clock branches
# A new register joins a leaf of the branch that its gate drives in the patched netlist, which is the branch of a
# released register beside it: the settings gate, the start copy gate and the core's settings gate for the three
# copies of AXI_ATTR, and the ungated branch of axi_awid for axi_awcache.
set branch_of {
  u_regs.axi_attr u_regs.width0
  u_regs.shadow_axi_attr u_regs.shadow_width0
  u_regs.u_core.axi_attr u_regs.u_core.width0
  u_axi.axi_awcache u_axi.axi_awid
}

proc clock_driver {inst} {
  set net [pin_net $inst CLK]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "the clock of [$inst getName] has no driver"
}

# the gate or root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [pin_net $driver A]
  }
}

# every leaf net of the clock tree, by the gate or root above it
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list $net [clock_root $net]]
  }
}

proc leaf_for {name place} {
  set base [regsub {\[[0-9]+\]$} $name {}]
  set sibling [dict get $::branch_of $base]
  set root ""
  dict for {key inst} $::registers {
    if {[string match "$sibling\\\[*" $key] && ![dict exists $::new_registers $key]} {
      set root [lindex [dict get $::leaves [[pin_net $inst CLK] getName]] 1]
      break
    }
  }
  if {$root eq ""} {
    error "no released register of $sibling to give $name its clock branch"
  }
  set best ""
  set best_distance 1e30
  dict for {key leaf} $::leaves {
    lassign $leaf net leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set driver [lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - [lindex $place 0]) + abs([$box yMin] - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_place [list [$box xMin] [$box yMin]]
    }
  }
  list $best $best_place $root
}

# Other registers go no further than 30 um from the leaf driver of their branch, so the leaf wire stays short.
dict for {name inst} $new_registers {
  if {[dict exists $at_port $inst]} {
    continue
  }
  lassign [leaf_for $name [dict get $target $inst]] net leaf_place root
  lassign [dict get $target $inst] x y
  lassign $leaf_place leaf_x leaf_y
  set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if {$distance > 30000} {
    set scale [expr {30000.0 / $distance}]
    dict set target $inst [list [expr {round($leaf_x + ($x - $leaf_x) * $scale)}] [expr {round($leaf_y + ($y - $leaf_y) * $scale)}]]
  }
}

foreach inst $eco_insts {
  if {![dict exists $target $inst]} {
    error "no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $target $inst]
  $inst setPlacementStatus PLACED
}

# only the new cells move
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new

# clock, scan enable and chain
# The fclk registers join chain 7. Each clk register joins the shortest of chains 0 to 6 (the lowest on a tie), in
# front of the nearest register of that chain, which keeps those chains within one flop of each other.
set chains {}
set chain_order {}
set chain_file [open $::env(RELEASE_BUILD)/scan_chains.tsv]
set chain_header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chain_order $chain $name
  if {$position > 0} {
    dict lappend chains $chain [$block findInst $name]
  }
}
close $chain_file

proc nearest_in_chain {chain place} {
  set best ""
  set best_distance 1e30
  foreach inst [dict get $::chains $chain] {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [lindex $place 0]) + abs([$box yMin] - [lindex $place 1])}]
    if {$distance < $best_distance && $inst ni $::chain_used} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set chain_used {}
dict for {name inst} $new_registers {
  set box [$inst getBBox]
  set place [list [$box xMin] [$box yMin]]
  lassign [leaf_for $name $place] leaf leaf_place root
  [$inst findITerm CLK] connect $leaf

  if {[string match {u_regs.axi_attr*} $name] || [string match {u_regs.shadow_axi_attr*} $name]} {
    set chain 7
  } else {
    set chain 0
    foreach candidate {1 2 3 4 5 6} {
      if {[llength [dict get $chain_order $candidate]] < [llength [dict get $chain_order $chain]]} {
        set chain $candidate
      }
    }
  }
  set next [nearest_in_chain $chain $place]
  lappend chain_used $next
  set link [$next findITerm SI]
  set link_net [$link getNet]
  $link disconnect
  [$inst findITerm SI] connect $link_net
  $link connect [pin_net $inst QN]
  [$inst findITerm SE] connect [pin_net $next SE]
  puts "eco1: $name on leaf [$leaf getName] of $root, chain $chain in front of [$next getName]"
  set order [dict get $chain_order $chain]
  dict set chain_order $chain [linsert $order [lsearch -exact $order [$next getName]] [$inst getName]]
}

# the chains as stitched now, for the scan shift simulation
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file $chain_header
dict for {chain order} $chain_order {
  set position 0
  foreach name $order {
    puts $chain_file "$chain\t$position\t$name"
    incr position
  }
}
close $chain_file

# first incremental route of the changed nets
proc reroute_changed {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      incr count
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $count
}
puts "eco1: [reroute_changed] nets to route after the netlist change"
global_route -end_incremental
detailed_route -output_drc $build/eco_drc1.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect
check_supplies

# repair at SS and FF on extracted parasitics; released cells keep their size
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_parasitics $build/eco_routed.spef
read_mode_constraints
report_corners changed
report_checks -path_delay max -scenes SS -through [get_pins eco1_*/*] -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes {FF FF_shift} -through [get_pins eco1_*/*] -group_path_count 5 -format end -digits 1

foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set pins_routed {}
foreach net [$block getNets] {
  dict set pins_routed [$net getName] [net_pins $net]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves
repair_timing -hold -hold_margin 12 -hold_missed_only -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
legalize_new

# second incremental route, of the nets that the repair changed, with antenna repair
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_routed $name] || [dict get $pins_routed $name] ne [net_pins $net]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco1: $changed nets to route after the repair"
global_route -end_incremental
repair_antennas
detailed_route -output_drc $build/eco_drc2.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
check_supplies

# the change against the released database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $released $name]} {
    incr added
    continue
  }
  lassign [dict get $released $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco1: [$inst getName] swapped from $master to [[$inst getMaster] getName]"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    puts "eco1: MOVED [$inst getName]"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco1: UNROUTED [$net getName]"
  }
}
puts "eco1: $added cells added, $resized resized, $moved moved, $unrouted nets unrouted"
if {$moved || $unrouted} {
  error "the change moved released cells or left nets unrouted"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_parasitics $build/eco.spef
report_corners eco
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes {FF FF_shift} -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes SS -through [get_pins {eco1_*/* u_axi.axi_awcache*/* u_regs.u_core.axi_attr*/*}] -digits 1
report_checks -path_delay min -scenes FF -through [get_pins {eco1_*/* u_axi.axi_awcache*/* u_regs.u_core.axi_attr*/*}] -digits 1
report_design_area
save_stage eco
