# Partition views

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/$stage.odb

# Write the abstract
if {$view == "LEF"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.new
    file rename -force $view_dir/$level.lef.new $view_dir/$level.lef
    puts "views: $level abstract from $stage.odb"
    exit
}

# Read one corner only
# With several corners loaded, every view gets the slow corner's clock-to-output.
set ::env(CORNER) $view
source $flow_dir/libraries.tcl

# Read the functional constraints without the port driver
# write_timing_model would add the driver's delay into every arc, and the top drives the pins itself.
set ::skip_driving_cell 1
read_sdc $::env(SDC_FUNC)

# Read the extracted parasitics of a routed partition, else estimate them as placement does
if {$stage == "6_final"} {
    read_spef $build_dir/6_final.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Propagate clocks once the tree is built
# The source latency is left to the top, so it is zeroed here.
if {![string match 4_* $stage]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/$level.$view.lib.new

# Zero the clock tree path of a partition without a tree
# write_timing_model times the untreed clock net as propagated (9 ns in the ingress at SS), and the top
# then moves every output arc by that much. The arcs themselves are timed with the ideal clock.
if {[string match 4_* $stage]} {
    set file [open $view_dir/$level.$view.lib.new]
    set text [read $file]
    close $file
    set count [regsub -all {(timing_type : (min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[-0-9.]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[-0-9.]+} \
        $text {\10.00000\30.00000} text]
    if {$count == 0} {
        error "views: no clock tree path found in the $view model"
    }
    set file [open $view_dir/$level.$view.lib.new w]
    puts -nonewline $file $text
    close $file
    puts "views: $count clock tree paths zeroed, because $stage has no clock tree"
}
file rename -force $view_dir/$level.$view.lib.new $view_dir/$level.$view.lib
puts "views: $level $view timing model from $stage.odb"
