source flow/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}

# each DFFHQN becomes the SDFH of the same drive and name, with SI on its own QN until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

save_stage scan_swap
