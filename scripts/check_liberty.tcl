set output $::env(HANDOFF_BUILD)
set corner $::env(VIEW_CORNER)
set file $output/mrfc_$corner.lib

read_liberty $file
set cell [get_lib_cells -quiet mrfc_$corner/mrfc]
if {[llength $cell] != 1} {
  error "$file holds no cell mrfc in library mrfc_$corner"
}

# one pin for each signal pin of the abstract, buses counted by bit
set pins [llength [lmap pin [get_lib_pins mrfc_$corner/mrfc/*] {
  if {[$pin is_bus]} continue
  set pin
}]]
set expected [string trim [read [open $output/mrfc.pins]]]
if {$pins != $expected} {
  error "$file has $pins pins, the abstract $expected"
}

# arcs from both clocks
set text [read [open $file]]
foreach clock {clk fclk} {
  set arcs [regexp -all "related_pin : \"$clock\"" $text]
  if {$arcs == 0} {
    error "$file has no arc from $clock"
  }
  lappend counts "$arcs from $clock"
}
puts "liberty $corner: $pins pins, arcs [join $counts {, }]"
