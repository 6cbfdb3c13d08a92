# Global route and repair

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set reports $::env(REPORTS)
set flow_dir [file dirname [file normalize [info script]]]
read_db $build_dir/5_cts.odb

set ::env(CORNERS) "SS FF"
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
read_mode shift
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow_dir/routing_layers.tcl
keep_crowded_region_back

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_congestion.rpt -verbose

# Keep a site free beside each cell where pins crowd
if {$::env(PLACE_PADDING) > 0} {
    set_placement_padding -global -right $::env(PLACE_PADDING)
}

# Repair hold in shift mode before the functional constraints are read
# Hold is repaired with 15 ps of margin, because sign-off read -2.2 ps at FF
# on the bank after a margin of 10 ps here.
estimate_parasitics -global_routing
repair_hold_mode shift 15

# Repair with global-route parasitics
read_mode func
report_worst_slack -max
report_worst_slack -min
if {$::env(GRT_REPAIR_DESIGN)} {
    repair_design_free_test
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt
}
estimate_parasitics -global_routing
if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -repair_tns 100 -max_passes 4
}
repair_hold_mode func 15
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
