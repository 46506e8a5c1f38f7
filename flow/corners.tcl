# hold is closed at FF as well as SS, so the later stages time both corners in one session
set slow_libs [get_libs *]
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib]
}
set fast_libs [get_libs *_FF_*]

# the SRAMs have a typical view only, which serves both corners
set macro_libs [get_libs fakeram*]
define_scene SS -liberty [lmap lib $slow_libs {get_name $lib}]
define_scene FF -liberty [concat [lmap lib $fast_libs {get_name $lib}] [lmap lib $macro_libs {get_name $lib}]]

proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "$stage $name: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" {*}$figures]
  }
}

# The routed design is timed in both sign-off modes, func in the scenes above and shift in two more. Parasitics reach
# only the scenes that exist when they are read, so the scenes come first and the constraints after the parasitics.
proc define_mode_scenes {} {
  set_mode func
  set_mode shift
  define_scene SS_shift -mode shift -liberty [lmap lib $::slow_libs {get_name $lib}]
  define_scene FF_shift -mode shift -liberty [concat [lmap lib $::fast_libs {get_name $lib}] [lmap lib $::macro_libs {get_name $lib}]]
  set_mode func
}

proc read_mode_constraints {} {
  read_sdc -mode func [dict get $::mode_sdc func]
  read_sdc -mode shift [dict get $::mode_sdc shift]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# one read for each scene, since a single read has left fast-corner hold several ps off with several corners loaded
proc read_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# clock and rising-edge arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  list $clock [expr {($early + $late) / 2}]
}

# The hold buffers (HB) are barred with the other weak cells, but at FF one of them replaces two or three plain
# buffers in hold repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
