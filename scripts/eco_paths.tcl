# worst setup at SS and hold at FF of the paths through an ECO's cells, on its final layout with the flow's extraction
source flow/setup.tcl
source flow/corners.tcl
read_db $build/final/mrfc.odb
set ::clock_tree_built 1
define_mode_scenes
read_parasitics $build/final/mrfc.spef
read_mode_constraints

set changed [get_cells $::env(ECO_CELLS)]
if {![llength $changed]} {
  error "no cell matches $::env(ECO_CELLS)"
}
puts "eco_paths: [llength $changed] cells of the change"
set pins [get_pins -of_objects $changed]

report_checks -path_delay max -scenes {SS SS_shift} -through $pins -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes {FF FF_shift} -through $pins -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes SS -through $pins -digits 1
report_checks -path_delay min -scenes FF -through $pins -digits 1
