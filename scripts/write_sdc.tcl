source scripts/read_corner.tcl
set output $::env(HANDOFF_BUILD)
set mode $::env(VIEW_MODE)

read_sdc constraints/$::env(LEVEL_SDC)_$mode.sdc
write_sdc $output/mrfc_$mode.sdc
