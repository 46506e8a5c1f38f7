source scripts/read_corner.tcl
set mode $::env(VIEW_MODE)
set sdc $::env(HANDOFF_BUILD)/mrfc_$mode.sdc

with_output_to_variable text { read_sdc $sdc }
puts -nonewline $text
if {[regexp -line {^.*(Error|not found|matches nothing).*$} $text line]} {
  error "$sdc does not read cleanly: $line"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk fclk}} {
  error "$sdc defines the clocks {$clocks}"
}
puts "sdc $mode: [llength [split [read [open $sdc]] \n]] lines, clocks $clocks"
