source scripts/read_corner.tcl
set output $::env(HANDOFF_BUILD)

read_sdc $output/mrfc_views.sdc
source $platform/setRC.tcl
read_spef $output/mrfc_$corner.spef

write_timing_model -library_name mrfc_$corner -cell_name mrfc $output/mrfc_$corner.lib

# port paths into or out of an SRAM, whose arcs rest on the typical macro view at every corner
set srams [get_cells -hier -filter "ref_name =~ fakeram*"]
set into [find_timing_paths -from [all_inputs] -to [get_pins -of_objects $srams -filter "direction == input"] \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set out_of [find_timing_paths -from $srams -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]
puts "liberty $corner: [llength $into] port arcs end at an SRAM and [llength $out_of] start at one, of [llength $srams] SRAMs"
