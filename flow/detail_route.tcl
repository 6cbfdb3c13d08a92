# Detailed route

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set reports $::env(REPORTS)
set top_layer $::env(TOP_LAYER)
read_db $build_dir/6_1_grt.odb
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Route in detail
# ASAP7 has no antenna rules in its technology LEF, so check_antennas below has nothing to repair.
detailed_route -output_drc $reports/6_2_route_drc.rpt -output_maze $build_dir/6_2_maze.log \
    -verbose 1 -drc_report_iter_step 8
check_antennas -report_file $reports/6_2_antennas.rpt
if {![design_is_routed]} {
    error "route: FAIL nets left unrouted"
}
write_db $build_dir/6_2_route.odb
