# Clock skew through the hierarchy

set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100}]
set skew_report $reports/hierarchy_skew.$corner.$mode.rpt
set skew_failures {}

proc skew_progress {message} {
    puts [format "hierarchy skew %s %s: %s (%d s)" $::corner $::mode $message [expr {[clock seconds] - $::started}]]
}

proc skew_level {pin_name} {
    set prefix [lindex [split $pin_name /] 0]
    return [expr {[dict exists $::instances $prefix] ? $prefix : "top"}]
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# Collect the clock pins of registers and row memories on one clock
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
        foreach pin [get_pins -of_objects $memory] {
            if {[get_property $pin direction] eq "input" && $clock in [clock_names $pin]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return $sinks
}

# Walk the tree from the clock's top net through buffers, gates and other cells
# A sink is charged to the nearest clock gate above it, or to the root.
proc walk_tree {port registers} {
    set gates {}
    set owners {}
    set others {}
    set data_loads 0
    set queue [list [list [get_nets $port] root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parent depth
        set queue [lrange $queue 1 end]
        foreach load [sta::net_load_pins $net] {
            set cell [get_cells -of_objects $load]
            set cell_name [get_full_name $cell]
            if {[get_property $load is_register_clock] || ([dict exists $registers $cell_name] && [dict get $registers $cell_name] eq "memory")} {
                dict set owners [get_full_name $load] $parent
                continue
            }
            if {[dict exists $registers $cell_name]} {
                incr data_loads
                continue
            }
            set branch_parent $parent
            set branch_depth $depth
            if {[get_property $cell is_clock_gate]} {
                set branch_parent $cell_name
                set branch_depth [expr {$depth + 1}]
                dict set gates $cell_name [list $parent $branch_depth]
            } elseif {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [get_property $cell ref_name]]} {
                dict incr others [get_property $cell ref_name]
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [list [get_nets -of_objects $output] $branch_parent $branch_depth]
            }
        }
    }
    return [list $gates $owners $others $data_loads]
}

proc spread_line {label latencies} {
    set count [llength $latencies]
    if {$count == 0} {
        return [format "%-12s %7d" $label 0]
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    return [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}]]
}

# Measure one clock: latency spread over all levels and per level, and its gates
proc measure_clock {clock channel} {
    set sinks [clock_sinks $clock]
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] register
    }
    foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
        dict set registers [get_full_name $memory] memory
    }

    # Read the late rising arrival at every sink
    set late {}
    set early {}
    set by_level {}
    set unreached {}
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set first [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unreached $name
            continue
        }
        dict set late $name $arrival
        lappend early $first
        dict lappend by_level [skew_level $name] $arrival
    }
    puts $channel "\n$clock: late rising arrival at register and row memory clock pins, ps"
    puts $channel [format "%-12s %7s %9s %9s %9s %9s" level pins min mean max spread]
    set all_late [dict values $late]
    puts $channel [spread_line all $all_late]
    foreach level [lsort [dict keys $by_level]] {
        puts $channel [spread_line $level [dict get $by_level $level]]
    }
    puts $channel [spread_line "all, early" $early]
    if {[llength $unreached] > 0} {
        puts $channel "$clock does not reach [llength $unreached] clock pins, first [lindex $unreached 0]"
    }

    # Count the gated branches and the sinks each one can stop
    lassign [walk_tree $clock $registers] gates owners others data_loads
    set walked 0
    dict for {name pin} $sinks {
        if {[dict exists $owners $name]} {
            incr walked
        }
    }
    set ungated 0
    dict for {sink owner} $owners {
        if {$owner eq "root"} {
            incr ungated
        }
    }
    set depths {}
    dict for {gate entry} $gates {
        dict incr depths [lindex $entry 1]
    }
    puts $channel "\n$clock: [dict size $gates] clock gates, [dict size $owners] sinks reached from the port, $ungated of them ungated"
    foreach depth [lsort -integer [dict keys $depths]] {
        puts $channel "  gates at depth $depth: [dict get $depths $depth]"
    }
    if {[dict size $others] > 0} {
        puts $channel "  other cells in the tree: $others"
    }
    if {$data_loads > 0} {
        puts $channel "  $data_loads register or memory data pins load the tree"
    }
    puts $channel "gates next to the root (no gate above), with the sinks each stops and their late arrival"
    puts $channel [format "%-12s %7s %9s %9s %9s %9s  %s" level pins min mean max spread gate]
    set branch_latencies {}
    dict for {sink owner} $owners {
        if {$owner eq "root" || ![dict exists $late $sink]} {
            continue
        }
        while {[lindex [dict get $gates $owner] 0] ne "root"} {
            set owner [lindex [dict get $gates $owner] 0]
        }
        dict lappend branch_latencies $owner [dict get $late $sink]
    }
    dict for {gate latencies} $branch_latencies {
        puts $channel "[spread_line [skew_level $gate] $latencies]  $gate"
    }

    set spread [expr {[llength $all_late] > 0 ? [tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late] : "none"}]
    return [dict create sinks [dict size $sinks] unreached [llength $unreached] walked $walked \
        spread $spread gates [dict size $gates] near_root [expr {[dict exists $depths 1] ? [dict get $depths 1] : 0}]]
}

set channel [open $skew_report w]
puts $channel "Clock skew of wue_top at $corner in $mode, $parasitics, limit $skew_limit ps"
set figures {}
foreach clock {clk pclk} {
    skew_progress "measuring $clock"
    set result [measure_clock $clock $channel]
    dict set figures $clock $result
    if {[dict get $result sinks] == 0} {
        lappend skew_failures "$clock has no clock pins"
    } elseif {[dict get $result unreached] > 0} {
        lappend skew_failures "$clock does not reach [dict get $result unreached] clock pins"
    } elseif {[dict get $result walked] != [dict get $result sinks]} {
        lappend skew_failures "the walk of $clock reached [dict get $result walked] of [dict get $result sinks] clock pins"
    } elseif {[dict get $result spread] > $skew_limit} {
        lappend skew_failures [format "%s spread %.1f ps over %d ps" $clock [dict get $result spread] $skew_limit]
    }
}
close $channel
skew_progress "report written to $skew_report"

set verdict [expr {[llength $skew_failures] == 0 ? "PASS" : "FAIL"}]
set clk_figures [dict get $figures clk]
set pclk_figures [dict get $figures pclk]
puts [format "hierarchy skew %s %s: %s clk %s ps over %d pins, pclk %s ps over %d pins, limit %d ps, clk has %d gated branches, %d next to the root, %s%s" \
    $corner $mode $verdict \
    [expr {[string is double -strict [dict get $clk_figures spread]] ? [format %.1f [dict get $clk_figures spread]] : "none"}] \
    [dict get $clk_figures sinks] \
    [expr {[string is double -strict [dict get $pclk_figures spread]] ? [format %.1f [dict get $pclk_figures spread]] : "none"}] \
    [dict get $pclk_figures sinks] $skew_limit [dict get $clk_figures gates] [dict get $clk_figures near_root] \
    $parasitics [expr {$verdict eq "FAIL" ? " ([join $skew_failures {; }])" : ""}]]
