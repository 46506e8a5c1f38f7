source scripts/def_ports.tcl
set corner $::env(VIEW_CORNER)
set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$::env(HANDOFF_BUILD)/mrfc_$corner.lib"}]
set misses 0

proc miss {text} {
  incr ::misses
  if {$::misses <= 20} {
    puts "MISS: $text"
  }
}

read_liberty $liberty
if {[llength [get_lib_cells -quiet mrfc_$corner/mrfc]] != 1} {
  error "check_liberty: $liberty holds no cell mrfc in library mrfc_$corner"
}

# one pin for each signal port of the DEF, with its direction
set pins {}
foreach pin [get_lib_pins mrfc_$corner/mrfc/*] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
set ports [def_ports $::env(FLOW_BUILD)/final/mrfc.def]
set signals 0
dict for {name port} $ports {
  lassign $port direction use
  if {$use ne "SIGNAL"} {
    continue
  }
  incr signals
  if {![dict exists $pins $name]} {
    miss "port $name has no pin in $liberty"
  } elseif {[dict get $pins $name] ne [string tolower $direction]} {
    miss "pin $name is [dict get $pins $name] in $liberty and $direction in the DEF"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    miss "pin $name of $liberty is no port of the DEF"
  }
}

# arcs from both clocks, and the corner's own operating point
set file [open $liberty]
set text [read $file]
close $file
foreach clock {clk fclk} {
  set arcs [regexp -all "related_pin : \"$clock\"" $text]
  if {$arcs == 0} {
    miss "$liberty has no arc from $clock"
  }
  lappend counts "$arcs from $clock"
}
set cells [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
set reference [read [open $cells]]
foreach quantity {nom_voltage nom_temperature} {
  regexp "$quantity : (\[-0-9.\]+)" $reference -> expected
  if {![regexp "$quantity : (\[-0-9.\]+)" $text -> value] || abs($value - $expected) > 1e-6} {
    miss "$liberty has no $quantity of $expected, as the $corner cells have"
  }
  lappend point "$quantity $expected"
}

if {$misses} {
  error "check_liberty: $misses misses in $liberty"
}
puts "liberty $corner: $signals pins as in the DEF, arcs [join $counts {, }], [join $point {, }]"
