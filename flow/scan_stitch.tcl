source flow/setup.tcl
read_db $build/pdn.odb
check_constraints
check_macros

# a first placement, only to order the chains by location
global_placement -density 0.60

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_source {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# scan flops by clock, with the two stages of a synchronizer kept together so that no chain ends on a first stage
set flops {}
set first_stages {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  dict set flops $name $inst
  if {[regexp {^(.*)\.stage([12])(\$.*)?$} $name -> prefix stage]} {
    dict set [expr {$stage == 1 ? "first_stages" : "second_stages"}] $prefix $inst
  }
}
set units {clk {} fclk {}}
dict for {name inst} $flops {
  set unit [list $inst]
  if {[regexp {^(.*)\.stage([12])(\$.*)?$} $name -> prefix stage] &&
      [dict exists $first_stages $prefix] && [dict exists $second_stages $prefix]} {
    if {$stage == 2} {
      continue
    }
    lappend unit [dict get $second_stages $prefix]
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} {
    error "scan flop $name runs on $clock"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / (10 * $dbu)}]
  dict lappend units $clock [list $band [expr {$band % 2 ? -$x : $x}] $unit]
}

# chains 0 to 6 share the clk flops in serpentine order, chain 7 takes the fclk flops
set ordered [lsort -integer -index 1 [dict get $units clk]]
set ordered [lsort -integer -index 0 $ordered]
set total 0
foreach entry $ordered {
  incr total [llength [lindex $entry 2]]
}
set chains [lrepeat 8 {}]
set count 0
foreach entry $ordered {
  set chain [expr {min(6, $count * 7 / $total)}]
  lset chains $chain [concat [lindex $chains $chain] [lindex $entry 2]]
  incr count [llength [lindex $entry 2]]
}
set ordered [lsort -integer -index 1 [dict get $units fclk]]
foreach entry [lsort -integer -index 0 $ordered] {
  lset chains 7 [concat [lindex $chains 7] [lindex $entry 2]]
}

# stitch from scan_in through SI and QN to scan_out, replacing the tie cells behind scan_out
set report [open $build/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} {
    error "scan chain $chain is empty"
  }
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set position 0
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    puts $report "$chain\t$position\t[$inst getName]"
    incr position
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    foreach term [$tied getITerms] {
      set driver [$term getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [$term isOutputSignal]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $output connect $net
  puts "scan: chain $chain holds [llength $members] flops"
}
close $report

save_stage scan_stitch
