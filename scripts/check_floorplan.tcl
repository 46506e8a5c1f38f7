set platform $::env(PLATFORM_DIR)
set placed $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set misses 0
set kinds {}

# each kind of miss is printed five times at most
proc miss {kind text} {
  incr ::misses
  dict incr ::kinds $kind
  if {[dict get $::kinds $kind] <= 5} {
    puts "MISS: $text"
  }
}

proc pass {text} {
  puts "ok: $text"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# the scan netlist at the floorplan, or the placed design
read_def [expr {$stage eq "floorplan" ? [file join [file dirname $placed] scan_swap.def] : $placed}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

proc area_of {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc side_of {term} {
  lassign [$term getFirstPinLocation] found x y
  set distances [list \
    west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
    south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
  lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

if {$stage eq "floorplan"} {
  set used 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + [area_of $inst]}]
    } else {
      set used [expr {$used + [area_of $inst]}]
    }
  }
  # the level's figure from its own scan netlist in the fixed outline: 52% for mrfc, the grade's own for mrfc_1g2
  set aim 52.0
  if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
    set aim $::env(CHECK_UTILIZATION)
  }
  set utilization [expr {100 * $used / $core_area}]
  if {abs($utilization - $aim) > 1.0} {
    miss utilization [format "utilization at the floorplan is %.2f%%, not %s within a point" $utilization $aim]
  } else {
    pass [format "utilization at the floorplan %.2f%% (%.2f%% with taps)" $utilization [expr {100 * ($used + $taps) / $core_area}]]
  }
  set ratio [expr {double([$die dy]) / [$die dx]}]
  if {abs($ratio - 1.4) > 0.01} {
    miss outline [format "the outline is %.3f times as tall as wide, not 1.4" $ratio]
  } else {
    pass [format "outline %.3f times as tall as wide" $ratio]
  }
}

# outline frozen at RTL freeze
set frozen_die {205.308 287.550}
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {[$die xMin] != 0 || [$die yMin] != 0 ||
    abs([lindex $die_size 0] - [lindex $frozen_die 0]) > 0.0005 || abs([lindex $die_size 1] - [lindex $frozen_die 1]) > 0.0005} {
  miss outline [format "the die is %.3f x %.3f um, not the frozen %.3f x %.3f um" {*}$die_size {*}$frozen_die]
} else {
  pass [format "outline %.3f x %.3f um, as frozen" {*}$die_size]
}

if {$stage eq "place"} {
  # macros: orientation, and rows and cells kept 2 um away
  set halo [expr {round(2.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 14} {
    miss macros "the design holds [llength $macros] macros, not 14"
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
      miss orientation "macro $name is placed [$inst getOrient], not R0 or MY"
    }
    set box [$inst getBBox]
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [lindex $keep 2] && [lindex $keep 0] < [$row_box xMax] &&
          [$row_box yMin] < [lindex $keep 3] && [lindex $keep 1] < [$row_box yMax]} {
        miss keepout "row [$row getName] runs inside the keep-out of $name"
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
        miss keepout_cell "cell [$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
  pass "[llength $macros] macros checked for orientation and keep-outs"

  # pins by interface and edge, and the pass-through in the same order at both edges
  set sides {
    axi_* north mc_in_* north mc_out_* south
    smp_* west clk west rst_n west
    ahb_* east irq east scan_* east test_mode east fclk east frst_n east
  }
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set wanted ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    set side [side_of $term]
    if {$wanted eq ""} {
      miss pins "port $name belongs to no interface"
    } elseif {$side ne $wanted} {
      miss pins "port $name is on the $side edge, not the $wanted edge"
    }
    if {[string match mc_in_* $name]} {
      set exit [$block findBTerm [string map {mc_in_ mc_out_} $name]]
      if {$exit eq "NULL" || [lindex [$term getFirstPinLocation] 1] != [lindex [$exit getFirstPinLocation] 1]} {
        miss pass_order "pass-through exit of $name is not straight below its entry"
      }
    }
  }
  set fields {valid last resp\[0\] resp\[1\]}
  for {set i 0} {$i < 17} {incr i} {
    lappend fields id\[$i\]
  }
  for {set i 0} {$i < 256} {incr i} {
    lappend fields data\[$i\]
  }
  set west -1
  foreach field $fields {
    set term [$block findBTerm mc_in_$field]
    if {$term eq "NULL"} {
      miss pass_order "the design has no port mc_in_$field"
      continue
    }
    set x [lindex [$term getFirstPinLocation] 1]
    if {$x <= $west} {
      miss pass_order "mc_in_$field is not east of the bit before it"
    }
    set west $x
  }
  pass "[llength [$block getBTerms]] ports checked for their edges"

  # scan chains, traced through buffers and inverters from scan_in to scan_out
  proc next_loads {net} {
    set found {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend found {*}[next_loads [$out getNet]]
        }
      } elseif {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    }
    foreach term [$net getBTerms] {
      lappend found port:[$term getName]
    }
    return $found
  }

  set stitched {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      miss chains "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    while {1} {
      set loads [lsearch -all -inline -not [next_loads $net] port:scan_in*]
      set flops [lsearch -all -inline -not $loads port:*]
      if {"port:scan_out\[$chain\]" in $loads && ![llength $flops]} {
        break
      }
      if {[llength $flops] != 1} {
        miss chains "scan chain $chain forks or breaks after $length flops ([llength $flops] scan inputs follow)"
        set length -1
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $stitched [$flop getName]]} {
        miss chains "scan chain $chain passes [$flop getName] twice"
        set length -1
        break
      }
      dict set stitched [$flop getName] $chain
      set last [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {$length >= 0 && [regexp {\.stage1(\$.*)?$} $last]} {
      miss chains "scan chain $chain ends on the first stage of a synchronizer ($last)"
    }
    lappend lengths $length
  }
  # An unused spare flop, whose clock is on its cluster's tie net, stays outside the chains. A spare flop that a
  # change clocks is held to the chains like any other register.
  proc unused_spare {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![string match spare_* [$inst getName]] || $net eq "NULL"} {
      return 0
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  set scan_flops 0
  set unused_spares 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {[dict exists $stitched [$inst getName]]} {
        continue
      }
      if {[unused_spare $inst]} {
        incr unused_spares
      } else {
        miss unchained "scan flop [$inst getName] is on no chain"
      }
    } elseif {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^u_(core|fabric)_reset\.} [$inst getName]]} {
      miss unscanned "flop [$inst getName] has no scan input"
    }
  }
  if {[llength $lengths] == 8} {
    set core_chains [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_chains] - [tcl::mathfunc::min {*}$core_chains]}]
    if {$spread > 2} {
      miss balance "clk chains differ by $spread flops: $core_chains"
    }
    pass "scan chains of $lengths flops, $scan_flops scan flops in all[expr {$unused_spares ? ", $unused_spares of them unused spares outside the chains" : ""}]"
  }

  # signals on M1 to M7, M8 and M9 for power alone
  set flow_text ""
  foreach script [glob flow/*.tcl] {
    set channel [open $script]
    append flow_text [read $channel]
    close $channel
  }
  set layer_settings [regexp -all -inline {set_routing_layers[^\n]*} $flow_text]
  if {![llength $layer_settings]} {
    miss layers "the flow sets no routing layers"
  }
  foreach setting $layer_settings {
    foreach {option range} [lrange $setting 1 end] {
      if {![regexp {^M([1-9])-M([1-9])$} $range -> low high] || $low < 1 || $high > 7} {
        miss layers "routing layers $option $range reach beyond M1 to M7"
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {!$special && $wire ne "NULL"} {
      set highest 0
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          if {[regexp {^M([0-9])} [[$shape cget -layer] getName] -> level] && $level > $highest} {
            set highest $level
          }
        }
      }
      if {$highest > 7} {
        miss layers "signal net [$net getName] is wired on M$highest"
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[regexp {^M([0-9])} [[$box getTechLayer] getName] -> level] && $level > 7 && [$term getSigType] ni {POWER GROUND}} {
          miss layers "port [$term getName] has a pin on M$level"
        }
      }
    }
  }
  pass "routing layers: [join $layer_settings {, }]"
}

if {$misses} {
  puts "check_floorplan: $misses misses at the $stage"
  exit 1
}
puts "check_floorplan: $stage holds its targets"
