source flow/setup.tcl
source flow/corners.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
define_mode_scenes

# the platform leaves the power-only layers without resistance, which stops any drop analysis of the grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# database and DEF first, because extraction drops the router's patches
file mkdir $build/final
write_db $build/final/mrfc.odb
write_def $build/final/mrfc.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $build/final/mrfc.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/mrfc.spef
read_parasitics $build/final/mrfc.spef
read_mode_constraints

report_design_area
report_clock_latency -digits 1
report_corners final
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes SS -digits 1 -fields {fanout capacitance}
report_checks -path_delay min -scenes {FF FF_shift} -group_path_count 5 -format end -digits 1
