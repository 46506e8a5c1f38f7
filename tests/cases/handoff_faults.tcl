lassign $argv views faults chains

proc load {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc save {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# the text from a line that starts with start up to the end of the line that starts with end
proc cut {text start end} {
  set first [string first $start $text]
  set last [string first $end $text $first]
  if {$first < 0 || $last < 0} {
    error "no [string trim $start] to damage"
  }
  set last [string first \n $text $last]
  string replace $text $first $last
}

# Liberty group from its opening line to the brace that closes it
proc cut_group {text start} {
  set first [string first $start $text]
  if {$first < 0} {
    error "no [string trim $start] to damage"
  }
  set depth 0
  for {set index [string first "\{" $text $first]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  string replace $text $first [string first \n $text $index]
}

# abstract: a dropped pin, a moved pin, no obstruction on M3, VSS without its M8 straps
set lef [load $views/mrfc.lef]
set lef [cut $lef "  PIN mc_in_data\[5\]\n" "  END mc_in_data\[5\]"]
set at [string first "  PIN smp_valid\n" $lef]
regexp -start $at -indices {RECT  ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $lef rect
set lef [string replace $lef {*}$rect "RECT  0 20 0.084 20.024 ;"]
set lef [cut $lef "    LAYER M3 ;\n     RECT" "     RECT"]
set vss [string first "  PIN VSS\n" $lef]
set m8 [string first "      LAYER M8 ;" $lef $vss]
set m9 [string first "      LAYER M9 ;" $lef $vss]
set lef [string replace $lef $m8 [expr {$m9 - 1}]]
save $faults/mrfc.lef $lef

# Liberty without the pin of one port
save $faults/mrfc_SS.lib [cut_group [load $views/mrfc_SS.lib] "    pin(\"irq\") \{"]

# SDC that sources another file and calls a procedure of the sign-off setup
set sdc [load $views/mrfc_func.sdc]
append sdc "source constraints/ahb.sdc\n"
append sdc "set_input_delay {*}\[at_mean_arrival clk\] -max 350 \[get_ports smp_valid\]\n"
save $faults/mrfc_func.sdc $sdc

# shift SDC that leaves test_mode free
save $faults/mrfc_shift.sdc [cut [load $views/mrfc_shift.sdc] "set_case_analysis 1 \[get_ports {test_mode}\]" "set_case"]

# netlist with chain 3 cut after 100 flops and scan_en renamed
set netlist [load $views/mrfc.v]
set file [open $chains]
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name
  if {$chain eq "3" && $position eq "100"} {
    set instance "\\[string map {\\ {}} $name] "
  }
}
close $file
set at [string first $instance $netlist]
set input [string first ".SI(" $netlist $at]
set netlist [string replace $netlist $input [string first ")" $netlist $input] ".SI()"]
regsub -all {\mscan_en\M} $netlist scan_enable netlist
save $faults/mrfc.v $netlist

# SPEF without the parasitics of the sample valid net
set spef [load $views/mrfc_SS.spef]
regexp -line {^\*(\d+) smp_valid$} $spef -> index
set spef [cut $spef "*D_NET *$index " "*END"]
save $faults/mrfc_SS.spef $spef

# bus plan without the cost SRAM rows
set rows [lsearch -all -inline -not -glob [split [load $views/bus_plan.tsv] \n] "cost-sram\t*"]
save $faults/bus_plan.tsv [join $rows \n]
