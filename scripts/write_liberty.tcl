source scripts/read_corner.tcl
set output $::env(HANDOFF_BUILD)

read_sdc $output/mrfc_views.sdc
source $platform/setRC.tcl
read_spef $output/mrfc_$corner.spef

write_timing_model -library_name mrfc_$corner -cell_name mrfc $output/mrfc_$corner.lib
