set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count 8

# slow corner, LVT first so it sets the flops and clock cells, then SLVT, macros last
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# DFFHQx4 and the falling-edge flops have no rising-edge scan twin, and scan flops are swapped in by the layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers as written, for the equivalence and register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set units {mrfc_regs mrfc_gather mrfc_haar mrfc_quant mrfc_choose mrfc_rate mrfc_pack mrfc_fifo mrfc_map mrfc_axi mrfc_pass}
set_keep_hierarchy $units

# the defines of the level, such as the speed grade's, from the flow settings
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top mrfc {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# cells are built for a late derate 5% above the layout's, which placement and the tree then use up
set_timing_derate -late -cell_delay 1.10

# the gates are instantiated and some have their enable tied, so keep them all
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/mrfc.v
write_register_record -flat $out_dir/registers.tsv

# cell counts by unit and threshold voltage
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [expr {[regexp {^(u_[a-z0-9_]+)[./]} $name -> prefix] ? $prefix : "top"}]
  set kind logic
  if {[string match fakeram* $master]} {
    set kind macro
  } elseif {[regexp {^(BUF|TIE|HB)} $master]} {
    set kind buffer_tie
  }
  dict incr counts "$unit $kind"
  dict incr counts "all $kind"
  if {$kind ne "macro"} {
    dict incr counts "all [expr {[string match *_SL $master] ? {slvt} : {lvt}}]"
  }
}
set report [open $out_dir/unit_counts.tsv w]
puts $report "unit\tlogic\tbuffers_ties\tmacros"
foreach unit [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set row $unit
  foreach kind {logic buffer_tie macro} {
    append row "\t[expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]"
  }
  puts $report $row
}
close $report
set slvt [expr {[dict exists $counts "all slvt"] ? [dict get $counts "all slvt"] : 0}]
set lvt [dict get $counts "all lvt"]
puts [format "cells: %d logic without buffers and ties, %d in all, SLVT %.1f%%" \
  [dict get $counts "all logic"] [expr {$slvt + $lvt + [dict get $counts "all macro"]}] [expr {100.0 * $slvt / ($slvt + $lvt)}]]
