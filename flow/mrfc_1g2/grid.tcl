# the grade's straps on top of the release grid, on the same bumps; flow/pdn.tcl calls level_grid

# Two more M8 straps of the bump's own rail on every bump row, 6.5 um either side of the row's
# pair and still under the 16 um pads, so that each bump feeds three M8 straps instead of one.
# VDD bumps sit on the rows an even number of pitches from the die's centre row, VSS on the others.
# pdngen drops without a message an M8 strap that comes within about 2 um of another of its net,
# so the added straps keep 2.3 um from the row's pair.
proc level_grid {} {
  set low [expr {$::core_south + 1.1}]
  set high [expr {$::core_north - 1.1}]
  foreach center $::bump_rows {
    set step [expr {round(($center - $::die_height / 2 - 12.5) / 25.0)}]
    set net [expr {$step % 2 ? "VSS" : "VDD"}]
    foreach y [list [expr {$center - 6.5}] [expr {$center + 6.5}]] {
      if {$y >= $low && $y <= $high} {
        add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 25.0 -offset [expr {$y - $::core_south}] \
          -number_of_straps 1 -nets $net
      }
    }
  }
}
