# Flat timing of the hierarchy

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
if {![info exists title]} {
    set title "flat timing $corner $mode"
}
set reports $::env(FLAT_REPORTS)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set levels {wue_top wue_bank wue_ingress}
set partitions {wue_bank wue_ingress}
set started [clock seconds]
file mkdir $reports

proc progress {message} {
    puts [format "%s: %s (%d s)" $::title $message [expr {[clock seconds] - $::started}]]
}

proc peak_memory {} {
    set channel [open /proc/self/status]
    set status [read $channel]
    close $channel
    regexp {VmHWM:\s+([0-9]+) kB} $status -> peak
    return "peak memory [expr {$peak / 1024}] MB"
}

# A check that cannot run fails with the reason in the summary line
proc stop {message} {
    puts "$::title: FAIL $message"
    exit 1
}

# Standalone sta lacks suppress_message, which the kit's Liberty suppressions call
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        if {$tool eq "STA"} {
            suppress_msg $id
        }
    }
}

# Check which modules each netlist defines
# The top's netlist instantiates the partitions as blocks. A module of that
# name in it would shadow the partition's own netlist.
foreach level $levels {
    set netlist $::env(FLAT_NETLIST_$level)
    if {![file readable $netlist]} {
        stop "no netlist $netlist"
    }
    set channel [open $netlist]
    set modules {}
    foreach {line name} [regexp -all -inline -line {^\s*module\s+\\?([A-Za-z0-9_$]+)} [read $channel]] {
        lappend modules $name
    }
    close $channel
    if {$level ni $modules} {
        stop "$netlist does not define module $level"
    }
    foreach other $levels {
        if {$other ne $level && $other in $modules} {
            stop "$netlist defines module $other, which belongs to its own netlist"
        }
    }
    progress "$netlist defines $level"
}

# Read the parasitics of each level, or none for an explicit estimate
set spefs {}
foreach level $levels {
    set spef [expr {[info exists ::env(FLAT_SPEF_$level)] ? $::env(FLAT_SPEF_$level) : ""}]
    if {$spef ne "" && [file readable $spef]} {
        dict set spefs $level $spef
    } elseif {!$estimate} {
        stop "no SPEF for $level ($spef); set FLAT_ESTIMATE=1 to time without parasitics"
    }
}
if {[dict size $spefs] == [llength $levels]} {
    set parasitics [expr {$estimate ? "estimated SPEF (FLAT_ESTIMATE=1)" : "SPEF"}]
} else {
    set parasitics "no parasitics (FLAT_ESTIMATE=1)"
    set spefs {}
}
progress "parasitics: $parasitics"

# Read the cells and the row memory at the corner
source flow/libraries.tcl
foreach partition $partitions {
    if {[get_lib_cells -quiet */$partition] ne ""} {
        stop "a Liberty view of $partition is loaded and would stand in for its netlist"
    }
}
progress "Liberty read"

# Link the whole hierarchy
foreach level $levels {
    read_verilog $::env(FLAT_NETLIST_$level)
}
link_design wue_top
progress "linked"

# Find the partition instances
set instances {}
foreach partition $partitions {
    set found [get_cells -quiet -filter "ref_name == $partition" *]
    if {$found eq ""} {
        stop "the top has no instance of $partition"
    }
    foreach instance $found {
        if {![get_property $instance is_hierarchical]} {
            stop "[get_full_name $instance] is a black box, not its netlist"
        }
        dict set instances [get_full_name $instance] $partition
    }
}
progress "partition instances: [dict keys $instances]"

# Check that every leaf cell has a Liberty view
# Taps, fillers and decaps have none and carry no timing.
set leaf_count 0
set references {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    incr leaf_count
    dict incr references [get_property $cell ref_name]
}
set missing {}
dict for {reference count} $references {
    if {[get_lib_cells -quiet */$reference] eq "" && ![string match {TAPCELL*} $reference]
        && ![string match {FILLER*} $reference] && ![string match {DECAP*} $reference]} {
        lappend missing "$reference ($count)"
    }
}
if {$missing ne ""} {
    stop "cells without a Liberty view: [join $missing {, }]"
}
progress "$leaf_count leaf cells, every one with a Liberty view or physical only"

# Read each level's parasitics, one SPEF for every instance of a partition
if {[dict size $spefs] > 0} {
    read_spef [dict get $spefs wue_top]
    dict for {instance partition} $instances {
        read_spef -path $instance [dict get $spefs $partition]
    }
    progress "SPEF read"
}

# Stop here when another check only needs the linked design
if {[info exists load_only] && $load_only} {
    return
}

# Read the mode's constraints with propagated clocks
# The port budgets count from the mean clock arrival, which the SDC reads
# from the built tree only when clock_tree_built is set.
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -line -nocase {^.*warning.*(not found|no valid objects).*$} $messages]
if {$unmatched > 0} {
    stop "$unmatched constraints in $sdc match nothing in the flat design"
}
set_propagated_clock [all_clocks]
progress "constraints $sdc read"

# Report slack
set report $reports/flat_timing.$corner.$mode.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
progress "timed"
set channel [open $report w]
puts $channel "Flat timing of wue_top at $corner in $mode, $parasitics"
foreach level $levels {
    puts $channel "netlist $level: $::env(FLAT_NETLIST_$level)"
    if {[dict exists $spefs $level]} {
        puts $channel "SPEF $level: [dict get $spefs $level]"
    }
}
puts $channel "partition instances: $instances"
puts $channel "leaf cells: $leaf_count"
puts $channel [format "setup WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns]
puts $channel [format "hold WNS %.1f ps TNS %.1f ps" $hold_wns $hold_tns]
close $channel
report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report

# List the worst paths through a partition boundary
proc level_of {pin_name} {
    set prefix [lindex [split $pin_name /] 0]
    return [expr {[dict exists $::instances $prefix] ? $prefix : "top"}]
}

set boundary [get_pins -of_objects [get_cells [dict keys $instances]]]
set crossing {}
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set channel [open $report a]
    puts $channel "\nworst [expr {$side eq "max" ? "setup" : "hold"}] paths through a partition boundary"
    puts $channel [format "%9s  %-10s %-10s %s" slack from to "start -> end"]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $channel [format "%9.1f  %-10s %-10s %s -> %s" [get_property $path slack] [level_of $start] [level_of $end] $start $end]
    }
    close $channel
    if {$paths ne ""} {
        dict set crossing $side [format %.1f [get_property [lindex $paths 0] slack]]
        sta::redirect_file_append_begin $report
        sta::report_path_end [lindex $paths 0]
        sta::redirect_file_end
    } else {
        dict set crossing $side INF
    }
}
progress "report written to $report"

# Measure skew in the same session
if {[info exists ::env(FLAT_SKEW)] && $::env(FLAT_SKEW) eq "1"} {
    source scripts/hierarchy_skew.tcl
}

progress [peak_memory]

# Judge setup and hold
set verdict PASS
foreach slack [list $setup_wns $hold_wns] {
    if {![string is double -strict $slack] || $slack < 0} {
        set verdict FAIL
    }
}
set crossing_text [format "boundary setup %s hold %s" [dict get $crossing max] [dict get $crossing min]]
puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %s, %s" \
    $title $verdict $setup_wns $setup_tns $hold_wns $hold_tns $crossing_text $parasitics]
exit 0
