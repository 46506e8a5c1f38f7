# cell and macro views for the grade's timing sessions in openroad

# Liberty of a corner, LVT then SLVT, each group and then its registers, the SRAMs last. A register view goes through
# the command given, which returns the file to read in its place.
proc read_cell_liberty {corner {register_view {}}} {
  set lib_dir $::platform/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    set registers [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    if {$register_view ne ""} {
      set registers [{*}$register_view $registers]
    }
    read_liberty $registers
  }

  # the SRAMs have a typical view only, which stands in at every corner
  foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_cell_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  read_lef $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_lef $::platform/lef/$macro.lef
  }
}
