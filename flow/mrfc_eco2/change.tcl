source flow/setup.tcl
source flow/corners.tcl
read_db $::env(SPARE_BUILD)/final/mrfc.odb
set ::clock_tree_built 1
define_mode_scenes
set block [ord::get_db_block]

# cells, places and net pins of the start, for the checks at the end
proc net_pins {net} {
  concat [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]] \
    [lsort [lmap port [$net getBTerms] { $port getName }]]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
source flow/mrfc_eco2/netlist.tcl

# changed nets
# A net that lost a pin loses its wires, and the router lays it again. A net that only gained pins (a clock leaf, a
# scan enable, a net of ECO 1) keeps its wires, and the router adds the branches to the new pins, so the wires of
# the tape-out base change no more than the new pins need.
proc reroute_changed {reference} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {[dict exists $reference $name] && [dict get $reference $name] eq $pins} {
      continue
    }
    lappend changed $name
    set lost 0
    if {[dict exists $reference $name]} {
      foreach pin [dict get $reference $name] {
        if {$pin ni $pins} {
          set lost 1
          break
        }
      }
    }
    if {$lost && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

proc route_changed {reference round} {
  puts "eco2: [llength [reroute_changed $reference]] nets to route in round $round"
  global_route -end_incremental
  detailed_route -output_drc $::build/eco_drc$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_parasitics $::build/$name.spef
  read_mode_constraints
}

route_changed $pins_before 1
define_process_corner -ext_model_index 0 X
extract eco_routed
report_corners changed

# hold at the new flops
# A scan link or D pin of a used flop that holds by less than 10 ps at FF takes a spare hold cell in front of it, as
# many as three rounds, because sign-off's extraction reads scan links a few ps lower than the flow's.
proc pin_hold {endpoint} {
  lassign $endpoint name pin
  set full "[string map {\\ {}} $name]/$pin"
  set net [[[$::block findInst $name] findITerm $pin] getNet]
  foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_full_name $candidate] eq $full} {
      return [get_property $candidate slack_min]
    }
  }
  error "no timing pin $full"
}

set endpoints $scan_links
foreach name [dict keys $flop_leaf] {
  lappend endpoints [list $name D]
}
set hold_margin 10.0
set padded 0
for {set round 2} {$round <= 4} {incr round} {
  set pins_routed {}
  foreach net [$block getNets] {
    dict set pins_routed [$net getName] [net_pins $net]
  }
  global_route -start_incremental
  set short 0
  foreach endpoint $endpoints {
    set slack [pin_hold $endpoint]
    puts [format "eco2: %s holds by %.1f ps" [join $endpoint /] $slack]
    if {$slack < $hold_margin} {
      lassign $endpoint name pin
      set inst [$block findInst $name]
      set term [$inst findITerm $pin]
      set net [$term getNet]
      $term disconnect
      set hold [spare_gate hold [origin $inst] hold_[incr padded] [list A $net]]
      $term connect [pin_net $hold Y]
      incr short
    }
  }
  if {!$short} {
    global_route -end_incremental
    break
  }
  route_changed $pins_routed $round
  extract eco_round$round
}
foreach endpoint $endpoints {
  if {[pin_hold $endpoint] < 0} {
    error "[join $endpoint /] misses hold after $padded spare hold cells"
  }
}
check_antennas
check_supplies

# the change against the start: metal alone
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts "eco2: ADDED $name"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco2: RESIZED $name"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco2: MOVED $name"
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco2: UNROUTED [$net getName]"
  }
}
set wiring_faults [check_wiring -verbose]
set far 0
dict for {name leaf_info} $flop_leaf {
  if {[lindex $leaf_info 1] > $leaf_reach} {
    incr far
    puts "eco2: FAR $name from its leaf"
  }
}
puts "eco2: $added cells added, $removed removed, $moved moved, $resized resized, $unrouted nets unrouted, $wiring_faults wiring faults"
if {$added || $removed || $moved || $resized || $unrouted || $wiring_faults || $far} {
  error "the change is not metal only, or left a net unrouted or open or a flop far from its leaf"
}

# used spares and the chains as stitched now
set table [open $build/eco2_spares.tsv w]
puts $table [join {spare master role net drives leaf leaf_um chain next} "\t"]
dict for {name usage} $used {
  set inst [$block findInst $name]
  lassign $usage kind role
  set net [pin_net $inst [expr {$kind eq "flop" ? "QN" : "Y"}]]
  set drives [concat [lmap term [$net getITerms] {
    if {[$term isInputSignal]} { string cat [[$term getInst] getName] / [[$term getMTerm] getName] } else continue
  }] [lmap port [$net getBTerms] { $port getName }]]
  set leaf ""
  set leaf_um ""
  set chain ""
  set next ""
  if {[dict exists $flop_leaf $name]} {
    lassign [dict get $flop_leaf $name] leaf_net leaf_distance
    set leaf [$leaf_net getName]
    set leaf_um [format %.1f [expr {$leaf_distance / 1000.0}]]
    lassign [dict get $flop_chain $name] chain next
  }
  puts $table [join [list $name [[$inst getMaster] getName] $role [$net getName] [join $drives " "] $leaf $leaf_um $chain $next] "\t"]
}
close $table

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

report_corners eco
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes {FF FF_shift} -group_path_count 5 -format end -digits 1
set through [get_pins -of_objects [get_cells [dict keys $used]]]
report_checks -path_delay max -scenes {SS SS_shift} -through $through -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes {FF FF_shift} -through $through -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes SS -through $through -digits 1 -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage eco
