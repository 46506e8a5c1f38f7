source flow/setup.tcl
source flow/corners.tcl
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc [dict get $::mode_sdc func]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

proc is_register {cell} {
  regexp {^(SDFH|DFFH|DFFL|ASYNC_DFF|DFFASRHQN)} [get_property $cell ref_name]
}

# registers that launch to an output port or capture from an input port, in the functional mode
set port_registers {}
set inputs [get_ports {smp_* axi_* mc_in_* ahb_*} -filter "direction == input"]
set outputs [get_ports {smp_* axi_* mc_out_* ahb_* irq} -filter "direction == output"]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[llength $cell] && [is_register $cell]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[llength $cell] && [is_register $cell]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
if {![dict size $port_registers]} {
  error "no port register found"
}

set limit 30.0
set misses 0
foreach scene {SS FF} {
  set offsets {}
  dict for {name cell} $port_registers {
    lassign [clock_arrival [get_pins -of_objects $cell -filter "is_clock"] $scene] clock arrival
    dict lappend offsets $clock [list $name $arrival]
  }
  dict for {clock entries} $offsets {
    set mean [mean_clock_arrival $clock $scene]
    dict set insertions $clock $scene $mean
    set worst 0.0
    set worst_name ""
    foreach entry $entries {
      lassign $entry name arrival
      set offset [expr {$arrival - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > $limit} {
        incr misses
        if {$misses <= 20} {
          puts [format "MISS: %s at %s is %+.1f ps from the mean of %s" $name $scene $offset $clock]
        }
      }
    }
    set arrivals [lmap entry $entries {lindex $entry 1}]
    puts [format "clock %s %s: insertion %.1f ps (register mean), %d port registers from %.1f to %.1f ps, worst %+.1f ps at %s" \
      $clock $scene $mean [llength $entries] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      $worst $worst_name]
  }
}

# insertion of the routed core tree against the level's aim
set late 0
if {[info exists ::env(CLOCK_SPEF)]} {
  set aim $::env(CLOCK_INSERTION_AIM)
  set insertion [dict get $insertions clk SS]
  if {$insertion > $aim} {
    set late 1
    puts [format "MISS: clk insertion at SS is %.1f ps, over the aim of %s ps" $insertion $aim]
  } else {
    puts [format "clock clk SS: insertion %.1f ps within the aim of %s ps" $insertion $aim]
  }
}

if {$misses} {
  error "$misses port register clock arrivals lie more than $limit ps from the mean"
}
if {$late} {
  error "the clk tree is over its insertion aim"
}
puts "clock report: every port register lies within $limit ps of its clock's mean at SS and FF"
