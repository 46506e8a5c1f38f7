set spef $::env(CHECK_SPEF)
set misses 0
source scripts/read_corner.tcl

set header [open $spef]
set lines {}
for {set i 0} {$i < 12 && [gets $header line] >= 0} {incr i} {
  lappend lines $line
}
close $header
if {![regexp {\*DESIGN "mrfc"} [join $lines \n]]} {
  error "check_spef: $spef names no design mrfc in its header"
}
read_spef $spef

# every driven net with a load or a port has parasitics; a driver whose net goes nowhere has none to give
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set dangling 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads 1
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
  }
  if {$loads > 0} {
    incr misses
    if {$misses <= 20} {
      puts "MISS: the net driven by $name has no parasitics in $spef"
    }
  } else {
    incr dangling
  }
}
regexp {Found (\d+) partially} $text -> partial
if {$partial > 0} {
  incr misses
  puts "MISS: $partial nets are only partly in $spef"
}

if {$misses} {
  error "check_spef: $misses misses in $spef"
}
puts "spef $corner: every driven net with a load has parasitics, $dangling outputs without a load have none"
