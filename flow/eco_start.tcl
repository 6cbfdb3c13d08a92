# Start of the ECO revision

# The stage runs in two sessions. The first (ECO_START_STEP = find) removes
# the fill of the base revision's final database, writes the layout, extracts
# its routed wires and finds the flavour swaps below. Extraction drops the
# router's patches from the database in memory, so the second session
# (ECO_START_STEP = apply) applies the swaps to the written layout.

set build_dir $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set swap_list $build_dir/6_3_eco_swaps.txt

if {$::env(ECO_START_STEP) == "apply"} {
    read_db $build_dir/6_3_eco_unswapped.odb
    set block [ord::get_db_block]
    set db [ord::get_db]
    set fh [open $swap_list]
    set count 0
    foreach line [split [read $fh] "\n"] {
        if {$line == ""} {
            continue
        }
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst == "NULL" || $master == "NULL"} {
            error "eco_start: FAIL cannot swap $name to $master_name"
        }
        $inst swapMaster $master
        incr count
    }
    close $fh
    # Remove the wires of the signal nets with a pin in ECO_START_CLEAR_BOX
    # (x0 y0 x1 y1 um, none when empty), so that the first round's detailed
    # router lays them out anew from their guides. Clock nets keep theirs.
    set cleared 0
    if {[info exists ::env(ECO_START_CLEAR_BOX)] && $::env(ECO_START_CLEAR_BOX) != ""} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        lassign $::env(ECO_START_CLEAR_BOX) x0 y0 x1 y1
        foreach net [$block getNets] {
            if {[$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" || [$net getNonDefaultRule] != "NULL"} {
                continue
            }
            set inside 0
            set clock 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
                    set clock 1
                    break
                }
                set box [[$iterm getInst] getBBox]
                set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                    set inside 1
                }
            }
            if {$inside && !$clock} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "eco_start: wires of $cleared signal nets with a pin in {$::env(ECO_START_CLEAR_BOX)} um removed"
    }
    write_db $build_dir/6_3_eco.odb.new
    file rename -force $build_dir/6_3_eco.odb.new $build_dir/6_3_eco.odb
    puts "eco_start: $count swaps applied, $::env(LEVEL) written"
    exit
}

# Remove the fill of the base revision's final database
read_db $::env(ECO_BASE_DB)
remove_fillers
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco_start: [llength [$block getInsts]] instances of [file tail $::env(ECO_BASE_DB)] without fill"

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/6_3_eco_unswapped.odb

# Extract the routed wires for the swaps and the first round
set ::env(CORNERS) "SS FF"
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_3_eco_before.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_3_eco_before.spef
}

# Swap the drivers of slow edges to the fastest flavour
# A flavour twin has the footprint and pins of its cell, so every wire stays
# as it is and the extraction stays true; the buffering rounds then repair
# only what the swaps leave. On the ingress the base revision's wires held
# 894 nets over the revision's margin, and the first round that resized and
# buffered them all in the crowded area left its router over 900 violations
# after 14 passes (runs records eco_revision_ingress_1 and 2); a trial of
# these swaps on that database left 315 of the 894 nets over the margin.
# The test controls are freed, as in the buffering rounds, so that the
# swaps cover both modes.
source $flow_dir/slew.tcl
read_mode shift
unset_case_analysis [get_ports -quiet {scan_en test_mode}]
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
proc slow_nets {} {
    set nets {}
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin != ""} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return [lsort -unique $nets]
}
puts "eco_start: [llength [slow_nets]] nets over $::env(ECO_SLEW_LIMIT) ps before the swaps"
set swaps {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set swapped 0
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin == ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            set fastest [regsub {_(R|L)$} $master "_SL"]
            if {$fastest == $master || [$db findMaster $fastest] == "NULL"} {
                continue
            }
            replace_cell $cell $fastest
            lappend swaps [list [$inst getName] $fastest]
            incr swapped
        }
    }
    puts "eco_start: pass $pass swapped $swapped drivers to SLVT"
    if {$swapped == 0} {
        break
    }
}
puts "eco_start: [llength [slow_nets]] nets over $::env(ECO_SLEW_LIMIT) ps after [llength $swaps] swaps"
set fh [open $swap_list.new w]
foreach swap $swaps {
    puts $fh $swap
}
close $fh
file rename -force $swap_list.new $swap_list
puts "eco_start: [llength $swaps] swaps written"
