set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set final $::env(FLOW_BUILD)/final

if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}

# cell views of the corner, LVT and SLVT
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}

# the SRAMs have a typical view only, which stands in at every corner
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_db $final/mrfc.odb
set ::clock_tree_built 1
