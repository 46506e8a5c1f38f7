set stage $::env(GATE_STAGE)
set corner $::env(GATE_CORNER)
set out $::env(GATE_OUT)
set platform $::env(PLATFORM_DIR)
set name ${stage}_$corner

if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}
if {$stage eq "cts"} {
  set layout $::env(FLOW_BUILD)/cts.def
} elseif {$stage eq "final"} {
  set layout $::env(FLOW_BUILD)/final/mrfc.v
} else {
  error "unknown stage $stage, not cts or final"
}
if {![file isfile $layout] || [file size $layout] == 0} {
  error "$layout is missing or empty"
}

source scripts/grade_views.tcl

# cell views of the corner, LVT and SLVT, and the SRAMs' typical view
read_cell_liberty $corner

# the clock-built DEF with parasitics estimated from placement, or the final netlist and its SPEF
read_cell_lefs
if {$stage eq "final"} {
  read_verilog $layout
  link_design mrfc
  read_spef $::env(FLOW_BUILD)/final/mrfc.spef
} else {
  read_def $layout
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
suppress_message STA 1010
source constraints/mrfc_1g2_func.sdc
set_propagated_clock [all_clocks]

# rising clock arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# register clock pins, clock gates and macros below a clock net, down through the tree's buffers
proc walk {net} {
  set registers {}
  set gates {}
  set macros {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        lappend gates $cell
      } elseif {[string match BUF* $master]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match fakeram* $master]} {
        lappend macros $cell
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } else {
        error "[get_full_name $pin] ($master) on the clock tree is neither a buffer, a clock gate nor a register clock"
      }
    }
  }
  list $registers $gates $macros
}

proc stats {values} {
  set count [llength $values]
  list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [tcl::mathfunc::max {*}$values]
}

# ungated registers, then every gate in turn, nested gates included
lassign [walk [get_nets clk]] ungated queue macros
set found [llength $ungated]
set all_arrivals [lmap pin $ungated {arrival $pin}]
lassign [stats $all_arrivals] ungated_count ungated_min ungated_mean ungated_max
set parent {}
set rows {}
while {[llength $queue]} {
  set queue [lassign $queue gate]
  set gate_name [get_full_name $gate]
  set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {[llength $clock_pin] != 1 || [llength $output] != 1} {
    error "$gate_name has no single clock input and output"
  }
  lassign [walk [get_nets -of_objects $output]] registers inner inner_macros
  foreach cell $inner {
    dict set parent [get_full_name $cell] $gate_name
  }
  lappend queue {*}$inner
  lappend macros {*}$inner_macros
  if {![llength $registers]} {
    continue
  }
  set arrivals [lmap pin $registers {arrival $pin}]
  lappend all_arrivals {*}$arrivals
  incr found [llength $registers]
  lassign [stats $arrivals] count low mean high
  set tap [arrival $clock_pin]
  lappend rows [list $gate_name [get_property $gate ref_name] \
    [expr {[dict exists $parent $gate_name] ? [dict get $parent $gate_name] : ""}] \
    $count $tap $low $mean $high [expr {$mean - $ungated_mean}]]
}

# every register of clk must have been reached, and the mean must be the one the port delays count from
set expected 0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr expected
  }
}
if {$found != $expected} {
  error "the walk down the tree of clk reached $found registers, the timer clocks $expected"
}
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set timer_mean [mean_clock_arrival clk]
if {abs($mean - $timer_mean) > 0.5} {
  error [format "register mean %.2f ps differs from the mean arrival of the constraints, %.2f ps" $mean $timer_mean]
}

# report, latest gate first
set rows [lsort -real -decreasing -index 8 $rows]
set offsets [lmap row $rows {lindex $row 8}]
set gated [lmap row $rows {lindex $row 3}]
set weighted [expr {[tcl::mathop::+ {*}[lmap row $rows {expr {[lindex $row 3] * [lindex $row 8]}}]] \
  / [tcl::mathop::+ {*}$gated]}]
set beyond 0
foreach offset $offsets {
  if {abs($offset) > 20.0} {
    incr beyond
  }
}
set label [dict get {cts "after the tree (placement parasitics)" final "on the routed layout (SPEF)"} $stage]

set report [open $out/gate_latency_$name.txt w]
puts $report "clock gate latency of clk $label at $corner, func mode"
puts $report [format "registers %d, %d behind %d clock gates, %d ungated; %d SRAM clock pins left out" \
  $found [tcl::mathop::+ {*}$gated] [llength $rows] $ungated_count [llength $macros]]
puts $report [format "all registers: mean %.1f ps (constraints' mean arrival %.1f ps)" $mean $timer_mean]
puts $report [format "ungated registers: min %.1f, mean %.1f, max %.1f ps" $ungated_min $ungated_mean $ungated_max]
puts $report [format "gated mean less ungated mean: from %+.1f to %+.1f ps over the gates, %+.1f ps over their registers, %d gates beyond 20 ps" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $weighted $beyond]
puts $report ""
puts $report [format "%-44s %-18s %9s %9s %9s %9s %9s %9s  %s" gate cell registers "tap (ps)" "min" "mean" "max" \
  "offset" "inside"]
foreach row $rows {
  lassign $row gate_name cell parent_name count tap low mean high offset
  puts $report [format "%-44s %-18s %9d %9.1f %9.1f %9.1f %9.1f %+9.1f  %s" [regsub {\.u_icg$} $gate_name ""] \
    [regsub {_ASAP7_75t_} $cell " "] $count $tap $low $mean $high $offset [regsub {\.u_icg$} $parent_name ""]]
}
close $report

set table [open $out/gate_latency_$name.tsv w]
puts $table [join {gate cell parent registers tap min mean max offset} "\t"]
foreach row $rows {
  lassign $row gate_name cell parent_name count tap low mean high offset
  puts $table [join [list $gate_name $cell $parent_name $count {*}[lmap value [list $tap $low $mean $high $offset] {
    format %.2f $value
  }]] "\t"]
}
close $table
puts "gate latency: $out/gate_latency_$name.txt"
