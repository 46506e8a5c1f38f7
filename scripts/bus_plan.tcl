source scripts/read_corner.tcl
set output $::env(HANDOFF_BUILD)

read_sdc constraints/$::env(LEVEL_SDC)_func.sdc
source $platform/setRC.tcl
read_spef $final/mrfc.spef

# bus, width, stage, start, end
# A start or end is a kind and a name pattern: ports, registers (their data pins as ends) or SRAM macros (their
# write data pins as ends).
set stages {
  {pass-through 277 entry {port mc_in_*} {reg u_pass.station1_*}}
  {pass-through 277 middle {reg u_pass.station1_*} {reg u_pass.station2_*}}
  {pass-through 277 exit {reg u_pass.station2_*} {port mc_out_*}}
  {fifo0-write 256 packer-skid {reg u_pack.push_data*} {reg u_fifo0.g_slot*}}
  {fifo0-write 256 skid-macro {reg u_fifo0.g_slot*} {macro u_fifo0.g_macro*}}
  {fifo1-write 256 packer-skid {reg u_pack.push_data*} {reg u_fifo1.g_slot*}}
  {fifo1-write 256 skid-macro {reg u_fifo1.g_slot*} {macro u_fifo1.g_macro*}}
  {fifo0-read 256 macro-pop {macro u_fifo0.g_macro*} {reg u_fifo0.pop_data*}}
  {fifo0-read 256 pop-axi {reg u_fifo0.pop_data*} {reg u_axi.*}}
  {fifo1-read 256 macro-pop {macro u_fifo1.g_macro*} {reg u_fifo1.pop_data*}}
  {fifo1-read 256 pop-axi {reg u_fifo1.pop_data*} {reg u_axi.*}}
  {axi-wdata 256 hold-wdata {reg u_axi.g_hold*} {reg u_axi.axi_wdata*}}
  {axi-wdata 256 port {reg u_axi.axi_wdata*} {port axi_wdata*}}
  {sample 160 port {port smp_data*} {reg u_gather.*}}
  {gather-haar 160 blocks {reg u_gather.blk_data*} {reg u_haar.*}}
  {haar-quant 192 groups {reg u_haar.grp_coef*} {reg u_quant.*}}
  {quant-choose 196 coded {reg u_quant.*} {reg u_choose.pk_*}}
  {choose-pack 212 chosen {reg u_choose.pk_*} {reg u_pack.*}}
  {cost-sram 64 write {reg u_rate.write_entry*} {macro u_rate.g_macro*}}
  {cost-sram 64 read {macro u_rate.g_macro*} {reg u_rate.weight_entry*}}
  {map-sram 32 write {reg u_pack.map_write_data*} {macro u_map.g_buffer*}}
  {map-sram 64 read {macro u_map.g_buffer*} {reg u_axi.g_capture*}}
}

proc start_points {kind pattern} {
  switch $kind {
    port { set found [get_ports $pattern] }
    reg - macro { set found [get_cells $pattern] }
  }
  if {[llength $found] == 0} {
    error "no $kind matches $pattern"
  }
  return $found
}

proc end_points {kind pattern} {
  switch $kind {
    port { set found [get_ports $pattern] }
    reg { set found [get_pins $pattern/D] }
    macro { set found [get_pins $pattern/wd_in*] }
  }
  if {[llength $found] == 0} {
    error "no $kind matches $pattern"
  }
  return $found
}

proc stage_ends {side start end} {
  find_timing_paths -path_delay $side -from [start_points {*}$start] -to [end_points {*}$end] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc add_to {name key value} {
  upvar $name sums
  if {[dict exists $sums $key]} {
    set value [expr {[dict get $sums $key] + $value}]
  }
  dict set sums $key $value
}

# routed length of a net by layer, in um
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set width [$shape getDX]
    set height [$shape getDY]
    set length [expr {(max($width, $height) - min($width, $height)) / double($units)}]
    add_to lengths [[$shape getTechLayer] getName] $length
  }
  return $lengths
}

# nets of the data part of each worst path, from the launching pin to the end
proc path_nets {ends} {
  set block [ord::get_db_block]
  set names {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    foreach pin [[$path_end path] pins] {
      if {$pin eq $start} {
        break
      }
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set names [get_full_name $net] 1
      }
    }
  }
  lmap name [dict keys $names] { $block findNet $name }
}

# location of a pin or port in um
proc location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$block findInst [get_full_name [$pin instance]]] getBBox]
  }
  set units [$block getDbUnitsPerMicron]
  list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]
}

# longest distance, as the wire runs, from a start to its end over the worst paths
proc longest_span {ends} {
  set longest 0
  foreach path_end $ends {
    lassign [location [get_property $path_end startpoint]] x0 y0
    lassign [location [get_property $path_end endpoint]] x1 y1
    set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  return $longest
}

set layers {M1 M2 M3 M4 M5 M6 M7}
set side [expr {$corner eq "FF" ? "min" : "max"}]
set rows {}
foreach stage $stages {
  lassign $stage bus width name start end
  set ends [stage_ends $side $start $end]
  if {[llength $ends] == 0} {
    error "$bus $name: no timed path from $start to $end"
  }
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set slack [format %.1f [expr {1e12 * [$worst slack]}]]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set row [list $bus $width $name [llength $ends] $slack $endpoint]

  # layers from the slow session only, since the wires do not change with the corner
  if {$side eq "max"} {
    set totals {}
    set nets [path_nets $ends]
    foreach net $nets {
      dict for {layer length} [wire_by_layer $net] {
        add_to totals $layer $length
      }
    }
    lappend row [format %.0f [longest_span $ends]] [llength $nets]
    foreach layer $layers {
      lappend row [format %.0f [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]]
    }
  }
  puts [join $row "  "]
  lappend rows $row
}

if {$side eq "max"} {
  set out [open $output/bus_plan_SS.tsv w]
  puts $out [join [list bus width stage ends setup_ss_ps worst_setup_end span_um nets {*}[lmap layer $layers {string cat $layer _um}]] \t]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
  exit
}

# the fast session joins its hold figures to the slow table
set slow [open $::env(BUS_PLAN_SETUP)]
set header [split [gets $slow] \t]
set out [open $output/bus_plan.tsv.new w]
puts $out "# layout of [clock format [file mtime $final/mrfc.odb] -format {%Y-%m-%d %H:%M} -gmt 1] UTC, checkout $::env(BUS_PLAN_LAYOUT)"
puts $out [join [linsert $header 6 hold_ff_ps worst_hold_end] \t]
foreach row $rows {
  set fields [split [gets $slow] \t]
  if {[lrange $fields 0 2] ne [lrange $row 0 2] || [lindex $fields 3] != [lindex $row 3]} {
    error "the slow table does not match at [lrange $row 0 2]: [lrange $fields 0 3]"
  }
  puts $out [join [linsert $fields 6 {*}[lrange $row 4 5]] \t]
}
close $slow
close $out
file rename -force $output/bus_plan.tsv.new $output/bus_plan.tsv
