# Transition and setup ECO on the routed database, finding the swaps

# Detailed routing run again on the routed database broke thousands of nets
# and crashed (checkConnectivity break), so this stage changes no wire.
# Extraction drops the router's patches from the database in memory, so the
# swaps found here are applied to a fresh copy by eco_apply.tcl.

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
read_db $build_dir/6_2_route.odb

# Load the slow corner for setup and slew, the fast one for hold
set ::env(CORNERS) "SS FF"
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
read_mode func
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time the routed wires
# The rules file has one corner, so both corners read the same parasitics.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
read_extracted $build_dir/6_3_eco_before.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Swap the drivers of slow edges to the fastest flavour
# A flavour has the footprint and pins of its twin, so the wires stay as they are.
source $flow_dir/slew.tcl
# Swap from 150 ps on, to leave margin below the 160 ps limit
set db [ord::get_db]
set swapped 0
set seen {}
set swaps {}
set_max_transition 150 [current_design]
foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin == ""} {
        puts "eco: $pin_name is a port, left as it is"
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[lsearch -exact $seen $inst] >= 0} {
            continue
        }
        lappend seen $inst
        set master [[$inst getMaster] getName]
        set fastest [regsub {_(R|L)$} $master "_SL"]
        if {$fastest == $master || [$db findMaster $fastest] == "NULL"} {
            puts "eco: [$inst getName] ($master) has no faster flavour"
            continue
        }
        $inst swapMaster [$db findMaster $fastest]
        incr swapped
        lappend swaps [list [$inst getName] $fastest]
        puts "eco: [$inst getName] $master -> $fastest for $pin_name"
    }
}
puts "eco: $swapped drivers swapped to SLVT"
report_check_types -max_slew -violators
read_mode func

# Swap the cells of failing setup paths to the fastest flavour
# Each round takes the worst path to every endpoint under the margin, from its
# launching register to the endpoint, and stops at the clock pin. The margin
# covers the sign-off's own extraction.
set setup_margin 3
set setup_swapped 0
for {set round 1} {$round <= 4} {incr round} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts [format "eco: setup round %d, worst slack %.1f ps" $round $worst]
    if {$worst >= $setup_margin} {
        break
    }
    set round_swaps 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach pin [[$path_end path] pins] {
            set pin_name [get_full_name $pin]
            if {[string match */CLK $pin_name] || [string match */GCLK $pin_name]} {
                break
            }
            if {[get_property $pin direction] != "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[lsearch -exact $seen $inst] >= 0} {
                continue
            }
            lappend seen $inst
            # Hold buffers keep their delay
            if {[string match hold* [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set fastest [regsub {_(R|L)$} $master "_SL"]
            if {$fastest == $master || [$db findMaster $fastest] == "NULL"} {
                continue
            }
            $inst swapMaster [$db findMaster $fastest]
            incr round_swaps
            lappend swaps [list [$inst getName] $fastest]
        }
    }
    puts "eco: setup round $round swapped $round_swaps cells to SLVT"
    incr setup_swapped $round_swaps
    if {$round_swaps == 0} {
        break
    }
}
puts "eco: $setup_swapped cells on setup paths swapped to SLVT"

# Report the repaired design
puts "eco: after"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set swap_file [open $build_dir/6_3_eco_swaps.txt.new w]
foreach swap $swaps {
    puts $swap_file $swap
}
close $swap_file
file rename -force $build_dir/6_3_eco_swaps.txt.new $build_dir/6_3_eco_swaps.txt
puts "eco: [llength $swaps] swaps written"
