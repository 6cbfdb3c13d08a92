# Clock leaf ECO on the routed database
#
# A clock leaf net whose clock pins read over CLOCK_NDR_SLEW ps at TT on the
# extraction of the last buffering round gets the tree's non-default rule
# (twice the spacing, the same width) and is routed again in detail; every
# other wire is kept. On the top two clock nets cross a bank between the
# north strip and the 6.5 um channel under it, where no buffer can stand:
# one to a register placed in the channel, one from a repeater that the
# clock repair left in the channel back to the strip. About two thirds of
# such a net's capacitance is coupling to its neighbours, and their clock
# pins read 67.0 and 93.5 ps at TT against 60 ps (runs record route_top_9).
# Widening the wire is no way out: the kit's M6 and M7 take only odd
# multiples of their width, and the via below a wide wire must be as wide
# as the wire.

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set reports $::env(REPORTS)
set flow_dir [file dirname [file normalize [info script]]]
set limit $::env(CLOCK_NDR_SLEW)
set in_db $build_dir/6_4_eco.odb
set in_spef $::env(CLOCK_SPEF)
set out_db $build_dir/6_5_clock.odb
foreach file [list $in_db $in_spef] {
    if {![file exists $file]} {
        error "eco_clock: FAIL $file not found"
    }
}
read_db $in_db
set block [ord::get_db_block]

# Time the clock at TT, the corner of the clock-pin slew limit
set ::env(CORNER) TT
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
read_mode func
set_propagated_clock [all_clocks]
read_spef $in_spef

# The rule of the tree's upper levels in the main clock
set rule [$block findNonDefaultRule CTS_NDR_0]
if {$rule == "NULL"} {
    error "eco_clock: FAIL the tree's rule CTS_NDR_0 is not in the database"
}

# Slow clock leaves
array set slow {}
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0 || [get_property $pin direction] != "input"} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set name [$net getName]
    puts [format "eco_clock: %s reads %.1f ps at TT on %s" [get_full_name $pin] $slew $name]
    if {[$net getNonDefaultRule] != "NULL"} {
        puts "eco_clock: $name has the rule [[$net getNonDefaultRule] getName] already, left as it is"
        continue
    }
    set slow($name) $net
}
puts "eco_clock: [array size slow] of the nets of $pins clock pins over $limit ps at TT"

# Nothing to do: keep the database as it is
if {[array size slow] == 0} {
    write_db $out_db
    puts "eco_clock: no net changed, $level written"
    exit
}

# Give each the rule and route it again within its own guides
foreach name [array names slow] {
    set net $slow($name)
    $net setNonDefaultRule $rule
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco_clock: $name takes [$rule getName], its wire removed"
}
source $flow_dir/routing_layers.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $reports/6_5_clock_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "eco_clock: FAIL nets left unrouted"
}
write_db $out_db
puts "eco_clock: [array size slow] nets routed again, $level written"
