source flow/setup.tcl
source flow/corners.tcl
read_db $build/route.odb
set ::clock_tree_built 1
define_mode_scenes

# extracted parasitics of the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_parasitics $build/eco_routed.spef
read_mode_constraints
report_corners routed
report_checks -path_delay min -scenes {FF FF_shift} -group_path_count 5 -format end -digits 1

# cells, masters, places and net pins before the repair
remove_fillers
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair on the extracted parasitics, in both modes at both corners
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves

# Hold aims 2 ps past the route stage's 10 ps, because sign-off's extraction reads the scan links up to 3 ps lower
# than this one. Ends that already meet the margin get no padding, which would add thousands of hold buffers.
repair_timing -hold -hold_margin 12 -hold_missed_only -skip_cell_moves

# Cells that kept their master are locked while the new and resized ones are legalized, so that the rest of the
# routing stays valid.
set inserted 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr inserted
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set removed [expr {[dict size $before] + $inserted - [llength [$block getInsts]]}]
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}

# nets whose pins changed or whose cells moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set inst [[$term getInst] getName]
      if {[dict get $before $inst] ne [list [[[$term getInst] getMaster] getName] {*}[[$term getInst] getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $inserted cells inserted, $resized resized, $removed removed, $moved moved, $rerouted nets rerouted"

# incremental routing of the changed nets
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

global_connect
check_supplies

# a new extraction, and the timing that the final stage writes out
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_parasitics $build/eco.spef
report_corners eco
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes {FF FF_shift} -group_path_count 5 -format end -digits 1

report_design_area
save_stage eco
