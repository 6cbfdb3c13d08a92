# Repair on the routed database

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set reports $::env(REPORTS)
set flow_dir [file dirname [file normalize [info script]]]
set top_layer $::env(TOP_LAYER)
read_db $build_dir/6_2_route.odb

set ::env(CORNERS) "SS FF"
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
read_mode func
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Time the routed design with extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Lock the routed cells
# Only the cells that this stage adds may move in legalization, so the
# wires of every other cell stay where the router left them.
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set routed [$inst getName] 1
    }
}
global_route -start_incremental

# Give every tied input its own tie cell
# Synthesis leaves one tie cell for all constant inputs, and its net to the
# row memories' write masks breaks the transition limit.
set tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$tag/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$tag/L

# Repair hold in both modes with new buffers
repair_hold_modes 10
detailed_placement
check_placement -verbose

# Unlock, and drop the wires of every net that a new cell touches
set added 0
set rewired 0
foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]]} {
        $inst setPlacementStatus PLACED
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
            continue
        }
        set wire [$net getWire]
        if {$wire != "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
}
puts "repair_routed: $added cells added, $rewired nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt

# Route the changed nets in detail
detailed_route -output_drc $reports/6_3_route_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "repair_routed: FAIL nets left unrouted"
}
write_db $build_dir/6_3_repair.odb
