# Global route, repair and detailed route

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set reports $::env(REPORTS)
set flow_dir [file dirname [file normalize [info script]]]
set top_layer $::env(TOP_LAYER)
read_db $build_dir/5_cts.odb

set ::env(CORNERS) "SS FF"
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
read_mode func
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Route signals on M2 up to the level's top layer, clocks from M4
# M1 carries the cells' pins and rails. A quarter of every layer is kept back
# for the detailed router, which needs room to reach pins on the 7.5-track cells.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.35

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_congestion.rpt -verbose

# Repair with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_free_test
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 4
repair_hold_modes 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt

# Report the globally routed design
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
write_db $build_dir/6_1_grt.odb
write_guides $build_dir/6_1_route.guide
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)] && $::env(STOP_AFTER_GLOBAL_ROUTE)} {
    puts "route: stopped after global routing"
    exit
}

# Route in detail
# ASAP7 has no antenna rules in its technology LEF, so check_antennas below has nothing to repair.
detailed_route -output_drc $reports/6_2_route_drc.rpt -output_maze $build_dir/6_2_maze.log \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1 -drc_report_iter_step 8
check_antennas -report_file $reports/6_2_antennas.rpt
if {![design_is_routed]} {
    error "route: FAIL nets left unrouted"
}
write_db $build_dir/6_2_route.odb
