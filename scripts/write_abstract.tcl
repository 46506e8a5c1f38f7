set output $::env(HANDOFF_BUILD)
read_db $::env(FLOW_BUILD)/final/mrfc.odb
write_abstract_lef -bloat_occupied_layers $output/mrfc_abstract.lef

# The abstract writer gives the supplies only their M9 pin shapes and blocks M8 and M9 over the whole die.
# Every M8 and M9 strap becomes a supply pin instead, so that the chip grid and its bumps can land on them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_pins {}
foreach net {VDD VSS} {
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  lappend supply_pins "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer {M8 M9} {
    lappend supply_pins "      LAYER $layer ;"
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          format %.3f [expr {double($value) / $dbu}]
        }]
        lappend supply_pins "        RECT  [join $box { }] ;"
        incr count
      }
    }
    if {$count == 0} {
      error "$net has no strap on $layer"
    }
  }
  lappend supply_pins "    END" "  END $net"
}

set input [open $output/mrfc_abstract.lef]
set lines [split [read $input] \n]
close $input
set kept {}
set skip ""
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
    set skip "  END $net"
    continue
  }
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {$line eq "  OBS"} {
    lappend kept {*}$supply_pins
    set in_obstruction 1
  }
  if {[info exists in_obstruction] && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set dropped [expr {$layer in {M8 M9}}]
  }
  if {[info exists dropped] && $dropped && [regexp {^\s+(LAYER|RECT)} $line]} {
    continue
  }
  lappend kept $line
}
set lef [open $output/mrfc.lef w]
puts -nonewline $lef [join $kept \n]
close $lef
file delete $output/mrfc_abstract.lef
