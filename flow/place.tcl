# Placement

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
read_db $build_dir/3_pdn.odb
source $flow_dir/libraries.tcl

# Read the functional constraints and fail on any name that matches nothing
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_messages]
if {$unmatched > 0} {
    error "place: FAIL $unmatched constraints in $::env(SDC_FUNC) match nothing"
}

# Estimate wires as the platform's correlation does
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

# Place globally for timing
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.64}]
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
    # Give the placer's congestion estimate the router's layers and room
    # With the tool's own room it saw no congestion on the ingress (0.71
    # against 1.01) where global routing then overflowed.
    source $flow_dir/routing_layers.tcl
    set routability -routability_driven
}
# Place the crowded area at a lower density, with a partial blockage that
# only global placement reads (dropped before legalizing, below)
if {[info exists ::env(PLACE_CROWDED_DENSITY)] && $::env(PLACE_CROWDED_DENSITY) != ""} {
    lassign $::env(GRT_CROWDED_REGION) x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $::env(PLACE_CROWDED_DENSITY)
    puts "place: at most $::env(PLACE_CROWDED_DENSITY)% of {$::env(GRT_CROWDED_REGION)} um placed globally"
}
global_placement -timing_driven {*}$routability -density $density -pad_left 1 -pad_right 1

source $flow_dir/scan_stitch.tcl

# Fail on any endpoint without a constraint or clock
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[regexp -line {^Warning: } $setup_messages]} {
    error "place: FAIL check_setup is not clean after global placement"
}

write_db $build_dir/4_1_global.odb
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
    puts "place: stopped after global placement"
    exit
}

# Drop the hold-room blockages before legalizing
# The detailed placer treats partial blockages as hard, and hold repair will need the space they kept free.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Buffer the ports and repair slew and load at the slow corner
# Case analysis hides the test controls from repair, and scan_en reaches every flop, so they are freed for it.
estimate_parasitics -placement
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports

# Buffer every port
# At the top, the gradient ports' buffers are legalized into the port channel
# beside the ingress pins that they feed.
buffer_ports
repair_design
set_case_analysis 0 $test_ports

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -max_passes 4

# Give every tied input its own tie cell, placed beside its load
# Synthesis leaves one tie cell for all constant inputs of a level, and in the
# bank it drove the 256 write-mask pins of the row memories at 1.8 ns.
set tie_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$tie_tag/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$tie_tag/L

# Keep a site free beside each cell where pins crowd
if {$::env(PLACE_PADDING) > 0} {
    set_placement_padding -global -right $::env(PLACE_PADDING)
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed design
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
