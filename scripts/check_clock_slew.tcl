# Clock pin slew at one corner and mode

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set limit $::env(SLEW_LIMIT)
set tag "$level $corner $mode"
set flow_dir [file normalize [file dirname [info script]]/../flow]

proc give_up {text} {
    global tag
    puts "check_clock_slew: FAIL $tag, $text"
    exit 1
}

foreach file [list $::env(CHECK_DB) $::env(MODE_SDC)] {
    if {![file exists $file]} {
        give_up "$file not found"
    }
}
read_db $::env(CHECK_DB)
puts "check_clock_slew: $tag from $::env(CHECK_DB) with $::env(MODE_SDC)"

# Read the corner as the flow does
source $flow_dir/libraries.tcl
read_sdc $::env(MODE_SDC)

# Read the extracted parasitics, or estimate them only when asked to
# Clocks are propagated first, because an estimate made with ideal clocks leaves the clock nets out.
set_propagated_clock [all_clocks]
if {[file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    puts "check_clock_slew: parasitics from $::env(CHECK_SPEF)"
} elseif {$::env(CHECK_ESTIMATE) == 1} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "check_clock_slew: parasitics estimated from placement, since CHECK_ESTIMATE=1 and $::env(CHECK_SPEF) does not exist"
} else {
    give_up "$::env(CHECK_SPEF) not found (set CHECK_ESTIMATE=1 to estimate from placement)"
}

# Read the slew at every pin that a clock reaches
# This covers buffers, inverters, clock gates, muxes and the clock pins of registers, macros and partitions.
set pins {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0} {
        continue
    }
    set slew [get_property $pin slew_max]
    lappend pins [list [get_full_name $pin] $slew [get_property [get_cells -of_objects $pin] ref_name]]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {[llength $pins] == 0} {
    give_up "no pin on a clock network"
}
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
puts "check_clock_slew: [llength $pins] pins on the clock network of [join $clock_names {, }]"

# List the worst pins
set ordered [lsort -real -decreasing -index 1 $pins]
foreach entry [lrange $ordered 0 4] {
    lassign $entry name slew cell
    puts [format "check_clock_slew:   %7.1f ps  %s (%s)" $slew $name $cell]
}

# Hold TT to the limit and report the other corners
if {$limit == ""} {
    puts [format "check_clock_slew: INFO %s, worst %.1f ps at %s over %d clock pins" $tag $worst $worst_pin [llength $pins]]
    exit 0
}
set over 0
foreach entry $pins {
    if {[lindex $entry 1] > $limit} {
        incr over
    }
}
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "check_clock_slew: %s %s, worst %.1f ps at %s, %d of %d clock pins over %s ps" \
    $verdict $tag $worst $worst_pin $over [llength $pins] $limit]
exit [expr {$over == 0 ? 0 : 1}]
