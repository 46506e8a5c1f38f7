source flow/setup.tcl
read_db $::env(SPARE_START_BUILD)/final/mrfc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# start cells, places and net pins, to prove the stage changed none of them
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}
set start {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set start_cells [llength [lsearch -all -inline -not [lmap {name entry} $start { lindex $entry 0 }] TAPCELL*]]

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {place places} {
  tcl::mathfunc::min {*}[lmap other $places { distance $place $other }]
}

# grid points
# The grid is centred on the core. A point on a macro or its 2 um keep-out, in a station fence or on a
# placement blockage gets no cluster.
set pitch [expr {round(30.0 * $dbu)}]
proc axis_points {low high} {
  set count [expr {($high - $low) / $::pitch}]
  set first [expr {$low + ($high - $low - $count * $::pitch) / 2}]
  set points {}
  for {set i 0} {$i <= $count} {incr i} {
    lappend points [expr {$first + $i * $::pitch}]
  }
  return $points
}

set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set grid_points {}
set dropped 0
foreach y [axis_points [$core yMin] [$core yMax]] {
  foreach x [axis_points [$core xMin] [$core xMax]] {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend grid_points [list $x $y]
    } else {
      incr dropped
    }
  }
}
puts "spare: [llength $grid_points] grid points at [expr {$pitch / $dbu}] um, $dropped dropped on macros, keep-outs and fences"

# clock leaves
# A leaf is the clock net of a released register, and its root is the clock gate or port above it through the
# tree's buffers and inverters.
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

set leaf_drivers {}
set leaf_roots {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {[dict exists $leaf_roots [$net getName]]} {
    continue
  }
  set root [clock_root $net]
  dict set leaf_roots [$net getName] $root
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict lappend leaf_drivers $root [[$term getInst] getLocation]
    }
  }
}

proc register_places {pattern} {
  set places {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm SI] ne "NULL"} {
      lappend places [$inst getLocation]
    }
  }
  if {![llength $places]} {
    error "no register matches $pattern"
  }
  return $places
}

proc root_of {pattern} {
  set roots {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm SI] ne "NULL"} {
      dict set roots [dict get $::leaf_roots [[pin_net $inst CLK] getName]] 1
    }
  }
  if {[dict size $roots] != 1} {
    error "the registers $pattern have [dict size $roots] clock roots"
  }
  dict keys $roots
}

# Reserve clusters go apart from each other, and from the grid clusters, by at least this distance.
set spacing [expr {round(6.0 * $dbu)}]
proc pick {candidates count chosen} {
  set picked {}
  foreach candidate [lsort -real -index 0 $candidates] {
    set place [lindex $candidate 1]
    if {[llength [concat $chosen $picked]] && [nearest $place [concat $chosen $picked]] < $::spacing} {
      continue
    }
    lappend picked $place
    if {[llength $picked] == $count} {
      return $picked
    }
  }
  error "only [llength $picked] of $count reserve places found"
}

# register block reserve
# Six clusters hold the twelve flops that each of the three gates needs. They go to the leaf drivers that lie
# nearest to a leaf of every gate and to the read data register, so their flops count for all three gates and
# their gates for the read data register.
set gates {u_regs.u_settings_gate.u_icg u_regs.u_shadow_gate.u_icg u_regs.u_core.u_settings_gate.u_icg}
set read_data [register_places {u_regs.u_ahb.ahb_hrdata*}]
set near [lmap gate $gates { dict get $leaf_drivers $gate }]
lappend near $read_data
set candidates {}
foreach gate $gates {
  foreach place [dict get $leaf_drivers $gate] {
    lappend candidates [list [tcl::mathfunc::max {*}[lmap places $near { nearest $place $places }]] $place]
  }
}
set register_points [pick $candidates 6 $grid_points]

# AW channel reserve
# A cluster at each axi_awprot pin holds the port inverters, and two more at the AW pins nearest to a leaf of the
# ungated branch of axi_awid hold flops that can take that leaf.
set top [expr {[$core yMax] - round(3.0 * $dbu)}]
set ungated [dict get $leaf_drivers [root_of {u_axi.axi_awid*}]]
set aw_points {}
set candidates {}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] $top]
  if {[string match {axi_awprot*} [$term getName]]} {
    lappend aw_points $place
  } elseif {[string match {axi_aw*} [$term getName]]} {
    lappend candidates [list [nearest $place $ungated] $place]
  }
}
if {[llength $aw_points] != 3} {
  error "the design has [llength $aw_points] axi_awprot pins, not 3"
}
lappend aw_points {*}[pick $candidates 2 [concat $grid_points $register_points $aw_points]]

# clusters
# Cells go in two rows about the cluster's centre, each hold delay cell beside its flop and the tie cells in the
# middle of their loads, and the legalizer then moves them to the nearest free sites.
set grid_cells {
  {ff0 SDFHx1 hold0 HB1xp67 nand0 NAND2x1 nor0 NOR2x1 inv0 INVx2 buf0 BUFx2 ao21 AO21x1 tielo TIELOx1}
  {ff1 SDFHx1 nand1 NAND2x1 nor1 NOR2x1 inv1 INVx2 xor XOR2x1 aoi22 AOI22x1 tiehi TIEHIx1}
}
set reserve_cells [list [lindex $grid_cells 0] [linsert [lindex $grid_cells 1] 2 hold1 HB1xp67]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set spare_insts {}
proc add_cluster {number centre rows} {
  set name [format "spare_c%02d" $number]
  set low [odb::dbNet_create $::block ${name}_lo]
  set high [odb::dbNet_create $::block ${name}_hi]
  set insts {}
  foreach row $rows offset {0 -1} {
    set masters {}
    set width 0
    foreach {kind cell} $row {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
      lappend masters $kind $master
      incr width [$master getWidth]
    }
    set x [expr {[lindex $centre 0] - $width / 2}]
    set y [expr {[lindex $centre 1] + $offset * $::row_height}]
    foreach {kind master} $masters {
      set inst [odb::dbInst_create $::block $master ${name}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend insts $inst
    }
  }

  # ties
  # Both NAND2 inputs go high and every other input low, so no spare flop is a clock sink.
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $low
    } elseif {[string match TIEHI* $master]} {
      [$inst findITerm H] connect $high
    } else {
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $term connect [expr {[string match NAND2* $master] ? $high : $low}]
        }
      }
    }
  }
  lappend ::spare_insts {*}$insts
  return $name
}

set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental

set number 0
foreach point $grid_points {
  add_cluster $number $point $grid_cells
  incr number
}
set grid_count $number
foreach {points purpose} [list $register_points "register block" $aw_points "AW pins"] {
  foreach point $points {
    set name [add_cluster $number $point $reserve_cells]
    puts [format "spare: reserve %s at the %s, centre (%.3f, %.3f) um" $name $purpose \
      [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
    incr number
  }
}
set share [expr {100.0 * [llength $spare_insts] / $start_cells}]
puts [format "spare: %d clusters (%d on the grid), %d cells, %.2f%% of %d start cells" \
  $number $grid_count [llength $spare_insts] $share $start_cells]
if {$share < 0.5 || $share > 1.0} {
  error "the spares are [format %.2f $share]% of the start cells, outside 0.5 to 1%"
}

# only the spare cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set targets {}
foreach inst $spare_insts {
  dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set displacement 0
foreach inst $spare_insts {
  set displacement [expr {max($displacement, [distance [$inst getLocation] [dict get $targets [$inst getName]]])}]
}
puts [format "spare: largest move by the legalizer %.3f um" [expr {double($displacement) / $dbu}]]

# tie nets
global_route -end_incremental
detailed_route -output_drc $build/spare_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
check_supplies

# the stage against its start
set moved 0
set changed 0
set connections 0
foreach {name entry} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr changed
    puts "spare: REMOVED $name"
    continue
  }
  lassign $entry master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr changed
    puts "spare: $name changed from $master to [[$inst getMaster] getName]"
  }
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts "spare: MOVED $name"
  }
}
foreach {name pins} $pins_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    incr connections
    puts "spare: net $name changed its connections"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before [$net getName]]} {
    foreach term [$net getITerms] {
      if {![string match spare_* [[$term getInst] getName]]} {
        incr connections
        puts "spare: start cell [[$term getInst] getName] joins spare net [$net getName]"
      }
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "spare: UNROUTED [$net getName]"
  }
}
set violations [expr {[file exists $build/spare_drc.rpt] ? [file size $build/spare_drc.rpt] : 0}]
puts "spare: $moved start cells moved, $changed removed or changed, $connections connections changed, $unrouted nets\
  unrouted, router report of $violations bytes"
if {$moved || $changed || $connections || $unrouted || $violations} {
  error "the spare stage changed start cells or their connections, or left nets unrouted or violations behind"
}

# the chains are those of the start
file copy -force $::env(SPARE_START_BUILD)/scan_chains.tsv $build/scan_chains.tsv
report_design_area
save_stage eco
