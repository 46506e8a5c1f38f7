set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set out $::env(GRADE_OUT)
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(GRADE_STAGE)] ? $::env(GRADE_STAGE) : "final"}]
set name ${mode}_$corner

if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}
if {$stage ni {place cts final}} {
  error "unknown stage $stage, not place, cts or final"
}
if {$stage eq "final"} {
  set layout $::env(FLOW_BUILD)/final/mrfc.v
} else {
  set layout $::env(FLOW_BUILD)/$stage.def
}
if {![file isfile $layout] || [file size $layout] == 0} {
  error "$layout is missing or empty"
}

source scripts/grade_views.tcl

# cell views of the corner, LVT and SLVT
# The timer passes no clock edge through an ICG whose test enable is held high, which would leave every gated
# register untimed in shift. The register views are read from a copy without the condition on the gate's falling
# clock arc, as sign-off does.
file mkdir $out/liberty
proc opened_gates {original} {
  set file [open $original]
  set text [read $file]
  close $file
  set opened [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$opened != 10} {
    error "$original: $opened clock gate arcs opened, 10 expected"
  }
  set copy $::out/liberty/${::name}_[file tail $original]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
read_cell_liberty $corner opened_gates

# the final netlist, or the placed or clock-built DEF of a stage
read_cell_lefs
if {$stage eq "final"} {
  read_verilog $layout
  link_design mrfc
} else {
  read_def $layout
}

# clocks are ideal at placement, as the flow times them there
set ::clock_tree_built [expr {$stage ne "place"}]

# clk and fclk are asynchronous, so they have no common period; the warning would land in the reports
suppress_message STA 1010

# parasitics before the constraints, so that the boundary loads are timed with them
if {$stage eq "final"} {
  set spef [expr {[info exists ::env(GRADE_SPEF)] ? $::env(GRADE_SPEF) : "$::env(FLOW_BUILD)/final/mrfc.spef"}]
  read_spef $spef
  source constraints/mrfc_1g2_$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # The estimate is made twice. The first lets the mean clock arrival, from which the port delays count, see the
  # tree's wires (the DEF marks them as clock nets). The second follows the constraints, as in the flow, because the
  # estimates of the nets at the output ports change with them (about 1 ps at axi_awaddr).
  estimate_parasitics -placement
  source constraints/mrfc_1g2_$mode.sdc
  estimate_parasitics -placement
}

# as at sign-off: asynchronous resets and clock gate enables are timed too
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# summary
set summary [open $out/summary_$name.txt w]
foreach side {max min} {
  puts $summary [format "%s %s %s worst %.1f tns %.1f" $mode $corner $side \
    [expr {1e12 * [sta::worst_slack_cmd $side]}] [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
}
close $summary

# every endpoint within 50 ps of failing setup, and every failing hold endpoint, worst path each
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50 -format json > $out/setup_$name.json
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format json > $out/hold_$name.json

# worst path of each port group, SRAM read and crossing, passing or not
proc report_group {group args} {
  report_checks -path_delay max -group_path_count 1 -format json {*}$args > $::out/group_${group}_$::name.json
}

if {$mode eq "func"} {
  report_group axi_w_out -to [get_ports axi_w* -filter "direction == output"]
  report_group axi_other_out -to [get_ports {axi_aw* axi_bready} -filter "direction == output"]
  report_group axi_in -from [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid}]
  report_group mc_in -from [get_ports mc_in_*]
  report_group mc_out -to [get_ports mc_out_*]
  report_group smp_in -from [get_ports smp_* -filter "direction == input"]
  report_group smp_out -to [get_ports smp_ready]
  report_group ahb_in -from [get_ports ahb_* -filter "direction == input"]
  report_group ahb_out -to [get_ports {ahb_* irq} -filter "direction == output"]
  report_group sram_cost -from [get_cells -filter "ref_name =~ fakeram*" u_rate.*]
  report_group sram_fifo -from [get_cells -filter "ref_name =~ fakeram*" {u_fifo0.* u_fifo1.*}]
  report_group sram_map -from [get_cells -filter "ref_name =~ fakeram*" u_map.*]
  report_group crossing_clk_fclk -from [get_clocks clk] -to [get_clocks fclk]
  report_group crossing_fclk_clk -from [get_clocks fclk] -to [get_clocks clk]
  report_group scan_in -from [get_ports scan_in*]
  report_group scan_out -to [get_ports scan_out*]

  # the review's port groups, and the classes of the specification's draft for the grade
  report_group axi_wready -from [get_ports axi_wready]
  report_group axi_awready -from [get_ports axi_awready]
  report_group smp_sideband -from [get_ports {smp_plane smp_tile_x[*] smp_tile_y[*] smp_row_end}]
  report_group axi_aw_out -to [get_ports axi_aw* -filter "direction == output"]
  report_group class_quant -to [get_cells {u_quant.*high_product* u_quant.*low_product*}]
  report_group class_rate -to [get_cells u_rate.*]
  report_group class_axi -from [get_cells -filter "ref_name =~ *DF*" u_axi.*] -to [get_cells {u_axi.* u_fifo0.* u_fifo1.*}]
  report_group class_pack -to [get_cells u_pack.*]
} else {
  report_group static_in -from [get_ports {smp_* axi_* mc_in_* ahb_*} -filter "direction == input"]
  report_group static_out -to [get_ports {smp_* axi_* mc_out_* ahb_* irq} -filter "direction == output"]
  report_group crossing_clk_fclk -from [get_clocks clk] -to [get_clocks fclk]
  report_group crossing_fclk_clk -from [get_clocks fclk] -to [get_clocks clk]
}
report_group reset_core -from [get_ports rst_n]
report_group reset_fabric -from [get_ports frst_n]

# The rate loop is judged step by step, so every register data pin and clock gate enable of the rate controller and
# the chooser gets its worst path, however much it passes by.
if {$mode eq "func" && $corner eq "SS"} {
  set loop_pins {}
  foreach pin [get_pins -of_objects [get_cells {u_rate.* u_choose.*}] -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[regexp {/(D|ENA)$} $pin_name]} {
      lappend loop_pins $pin
    }
  }
  report_group loop_first_choice -from [get_cells {u_rate.target_entry* u_rate.target_read* u_rate.target_count*}] \
    -to [get_cells u_choose.*]
  report_checks -path_delay max -to $loop_pins -group_path_count 1000000 -endpoint_path_count 1 -format json \
    > $out/loop_$name.json
}
