set mode $::env(VIEW_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(HANDOFF_BUILD)/mrfc_$mode.sdc"}]
set misses 0

proc miss {text} {
  incr ::misses
  if {$::misses <= 20} {
    puts "MISS: $text"
  }
}

# plain SDC only: no source, no procedure of another file, nothing but constraints and object queries
set commands {current_design create_clock create_generated_clock set_clock_groups set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate set_driving_cell set_load
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_units}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
  all_clocks all_registers list}
set file [open $sdc]
set text [string map [list \\\n " "] [read $file]]
close $file
set number 0
foreach line [split $text \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [split $line] 0]
  if {$command ni $commands} {
    miss "line $number runs $command, which is no constraint of the SDC"
  }
  foreach {all query} [regexp -all -inline {\[([A-Za-z_:]+)} $line] {
    if {$query ni $queries} {
      miss "line $number calls $query, which is no object query of the SDC"
    }
  }
}

# read alone on the routed netlist, in a session that knows nothing else
source scripts/read_corner.tcl
if {[catch {with_output_to_variable log { read_sdc $sdc }} message]} {
  set log "Error: [regsub {^Error: } $message {}]"
}
foreach line [split $log \n] {
  if {[regexp {Error|Warning|not found|matches nothing} $line]} {
    miss "reading gives: $line"
  }
}

# clocks and test settings of the mode, with the functional periods from the level's design file
set config_file signoff/$::env(LEVEL_NAME).toml
if {![regexp -line {^design = "([^"]+)"} [read [open $config_file]] -> design_file]} {
  error "check_sdc: $config_file names no design file"
}
set design [read [open $design_file]]
set func_periods {}
foreach clock {clk fclk} {
  if {![regexp "\"port\": \"$clock\",\\s*\"period_ns\": (\[0-9.\]+)" $design -> period]} {
    error "check_sdc: $design_file gives no period of $clock"
  }
  lappend func_periods $clock [expr {round(10000 * $period) / 10.0}]
}
set periods [dict get [list func $func_periods shift {clk 10000.0 fclk 10000.0}] $mode]
set settings [dict get {func {scan_en 0 test_mode 0} shift {test_mode 1}} $mode]
set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [get_property $clock period]
}
dict for {clock period} $periods {
  if {![dict exists $clocks $clock]} {
    miss "the $mode SDC has no clock $clock"
  } elseif {abs([dict get $clocks $clock] - $period) > 0.01} {
    miss "clock $clock has a period of [dict get $clocks $clock], not $period"
  }
}
dict for {port value} $settings {
  if {![regexp "set_case_analysis $value \\\[get_ports \{?$port\}?\\\]" $text]} {
    miss "the $mode SDC does not hold $port at $value"
  }
}

if {$misses} {
  error "check_sdc: $misses misses in $sdc"
}
puts "sdc $mode: [llength [split $text \n]] lines read alone on the netlist, clocks [join [dict keys $clocks] { and }],\
 [join [lmap {port value} $settings {string cat $port " " $value}] {, }]"
