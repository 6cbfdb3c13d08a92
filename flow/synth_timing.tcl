# Synthesized netlist timing

source flow/platform.tcl

# Read the netlist and the functional constraints
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC_FUNC)

# Stack every cell at the core centre. The resizer buffers only placed
# cells.
initialize_floorplan -utilization 50 -core_space 0 -site asap7sc7p5t
set core [[ord::get_db_block] getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach instance [[ord::get_db_block] getInsts] {
    $instance setLocation $centre_x $centre_y
    $instance setPlacementStatus PLACED
}

# Buffer high fanout nets, as placement will
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
repair_design

# Report slack and the worst endpoints
set report $::env(REPORTS)/1_synth_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
check_setup -verbose >> $report

# List the worst path from each start register, bus bits together
set starts {}
set listing [open $report a]
puts $listing "\nworst path of each start register"
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    regsub -all {\[[0-9]+\]} $start {[*]} register
    if {[dict exists $starts $register] || [dict size $starts] >= 20} {
        continue
    }
    dict set starts $register 1
    set end [get_full_name [get_property $path endpoint]]
    puts $listing [format "%9.1f  %s -> %s" [get_property $path slack] $start $end]
}
close $listing
