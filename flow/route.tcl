source flow/setup.tcl
source flow/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints

# global route, which stops on any overflow
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_corners groute

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired

# detailed routing gains little setup here, so a design that still misses by more than 2% of the period stops
set setup_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
if {$setup_slack < -20.0} {
  error [format "setup misses by %.1f ps at SS on the global routes" [expr {-$setup_slack}]]
}

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

check_antennas
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

global_connect
check_supplies

report_design_area
save_stage route
