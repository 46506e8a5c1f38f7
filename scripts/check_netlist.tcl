source scripts/def_ports.tcl
set flow $::env(FLOW_BUILD)
set netlist $::env(VIEW_NETLIST)
set misses 0

proc miss {text} {
  incr ::misses
  if {$::misses <= 20} {
    puts "MISS: $text"
  }
}

source scripts/read_corner.tcl
set block [ord::get_db_block]

# ports against the DEF
set ports [def_ports $flow/final/mrfc.def]
set terms {}
foreach term [$block getBTerms] {
  dict set terms [$term getName] [$term getIoType]
}
dict for {name port} $ports {
  if {[lindex $port 1] ne "SIGNAL"} {
    continue
  }
  if {![dict exists $terms $name]} {
    miss "port $name of the DEF is not in the netlist"
  } elseif {[dict get $terms $name] ne [lindex $port 0]} {
    miss "port $name is [dict get $terms $name] in the netlist and [lindex $port 0] in the DEF"
  }
}
foreach name [concat scan_en test_mode [lmap i {0 1 2 3 4 5 6 7} {string cat scan_in\[$i\]}] \
  [lmap i {0 1 2 3 4 5 6 7} {string cat scan_out\[$i\]}]] {
  if {![dict exists $terms $name]} {
    miss "the netlist has no scan port $name"
  }
}

# where a net leads through buffers and inverters, with the number of inversions: scan inputs of flops, and ports
proc reached {net} {
  set found {}
  set nets [list $net 0]
  for {set depth 0} {$depth < 30 && [llength $nets]} {incr depth} {
    set next {}
    foreach {net inversions} $nets {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          lappend found port:[$term getName] $inversions
        }
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
          lappend found $inst $inversions
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet] [expr {$inversions + [string match *INV* $master]}]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return none
}

# chains as stitched in the layout, from the flow's record
set expected {}
set record [open $flow/scan_chains.tsv]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend expected $chain $name
}
close $record

# each chain traced from scan_in through SI and QN to scan_out
foreach chain [lsort -integer [dict keys $expected]] {
  set input "scan_in\[$chain\]"
  set output "scan_out\[$chain\]"
  set term [$block findBTerm $input]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    miss "chain $chain has no net at $input"
    continue
  }
  set members {}
  set inversions 0
  set net [$term getNet]
  while {1} {
    set next [reached $net]
    if {[dict exists $next port:$output]} {
      incr inversions [dict get $next port:$output]
      break
    }
    set flops {}
    dict for {item path} $next {
      if {![string match port:* $item]} {
        dict set flops $item $path
      }
    }
    if {[dict size $flops] != 1} {
      miss "chain $chain forks or breaks after [llength $members] flops"
      break
    }
    lassign $flops flop path
    incr inversions [expr {$path + 1}]
    lappend members [$flop getName]
    if {[llength $members] > 20000} {
      miss "chain $chain loops"
      break
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$members ne [dict get $expected $chain]} {
    set position 0
    foreach found $members stitched [dict get $expected $chain] {
      if {$found ne $stitched} {
        break
      }
      incr position
    }
    miss "chain $chain holds [llength $members] flops in the netlist, [llength [dict get $expected $chain]] as stitched,\
 first apart at position $position ($found against $stitched)"
    continue
  }
  set clocks [lsort -unique [lmap name $members {clock_port [$block findInst $name]}]]
  if {[llength $clocks] != 1} {
    miss "chain $chain runs on the clocks {$clocks}"
  }
  set clock [lindex $clocks 0]
  set polarity [expr {$inversions % 2 ? "inverted" : "not inverted"}]
  puts "netlist chain $chain: $input to $output, clock $clock, [llength $members] flops, $polarity"
}

if {$misses} {
  error "check_netlist: $misses misses in $netlist"
}
puts "netlist mrfc: [dict size $terms] ports as in the DEF, [dict size $expected] scan chains as stitched"
