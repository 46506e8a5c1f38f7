set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# weak xp cells crowd the pins, and repair must bring in no flop without a rising-edge scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the sign-off modes' constraints, which the corners, the later stages and the clock report read
set mode_sdc {func constraints/mrfc_func.sdc shift constraints/mrfc_shift.sdc}

proc read_constraints {} {
  read_sdc constraints/mrfc_flow.sdc
  source $::platform/setRC.tcl

  # clock wires run on M5, whose resistance is well under the platform's estimate
  set_wire_rc -clock -layer M5
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        if {[incr open] <= 10} {
          puts "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

proc check_constraints {} {
  with_output_to_variable text { read_constraints }
  puts -nonewline $text
  if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $text line]} {
    error "a constraint matches nothing: $line"
  }
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "the constraints leave endpoints or registers untimed"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is turned [$inst getOrient], but only R0 and MY keep its pins on the west edge or its mirror"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# a level other than mrfc gives its own settings (constraints, grid and tree) in the file that FLOW_SETTINGS names
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
