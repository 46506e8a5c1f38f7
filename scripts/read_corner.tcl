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

# the routed database, or a netlist alone where a view is to be read without the layout
if {[info exists ::env(VIEW_NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design mrfc
} else {
  read_db $final/mrfc.odb
}
set ::clock_tree_built 1
