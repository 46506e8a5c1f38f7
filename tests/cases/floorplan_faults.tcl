source flow/setup.tcl
read_db $build/place.odb
set block [ord::get_db_block]

# a FIFO macro turned upside down
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

# an AXI output moved to the south edge
set die [$block getDieArea]
place_pin -pin_name axi_awvalid -layer M5 -location [list 20.0 0] -force_to_die_boundary

# chain 3 cut in the middle
set chains [open $build/scan_chains.tsv]
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position name
  if {$chain eq "3" && $position eq "100"} {
    [[$block findInst [string map {\\ {}} $name]] findITerm SI] disconnect
  }
}
close $chains

set build $::env(CHECK_BUILD)
file mkdir $build
save_stage place
