# Clock tree and repair

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
read_db $build_dir/4_place.odb

# Load the slow corner for setup and the fast one for hold
set ::env(CORNERS) "SS FF"
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
read_sdc_checked $::env(SDC_SHIFT)
set_dont_use $::env(DONT_USE)

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is for M2, and the tree is routed on M4 and M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Take the row memories off the clock net
# The tree builder would give them a tree of their own, clocked well before the
# registers that write them, so they join the register tree after it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK" || [[$inst getMaster] getName] != "fakeregfile_128x64"} {
        continue
    }
    foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        lappend memory_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $memory_clocks] row memory clock pins taken off the net"

# Build the tree from the partition's clock port
# Leaf clusters of 20 sinks within 40 um gave up to 92 ps of clock-pin slew at TT in the bank.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The tree is built with the test controls at their functional values. With
# the shift mode's scan_en and test_mode at 1, the ingress's tree skipped the
# delay that matches its ungated registers to the root gate's branch: 123.7
# to 730.2 ps of estimated latency, against 194.6 to 450.1 ps with them at 0
# (runs record cts_ingress_2).
set test_ports [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $test_ports
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
    -balance_levels -dont_use_dummy_load -repair_clock_nets
set_case_analysis 1 $test_ports

# Buffer the wire from a clock port to the tree's root buffers
# The ports are driven by a BUFx2, and the ingress's clk port fed its root
# buffer 113 um away over one plain wire: 149.4 ps at that buffer's input at
# TT (runs record signoff_ingress_1). The tree builder's -repair_clock_nets
# left it plain, and repair_clock_nets with a shorter wire buffered the
# tree's own branches too, unevenly: the estimated skew went from 255 to
# 556 ps (runs record cts_ingress_2). So one root-buffer-sized buffer goes
# beside each clock port and drives all its loads, which shifts every
# branch alike, and a load farther than CLOCK_ROOT_WIRE um from it gets a
# chain of buffers on the straight line to it.
proc buffer_clock_port_wires {max_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell BUFx12_ASAP7_75t_L
    set buffers {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port_name [get_full_name $source]
            set bterm [$block findBTerm $port_name]
            if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
                continue
            }
            set port_net [get_nets [[$bterm getNet] getName]]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set core [$block getCoreArea]
            # Start the buffer 2 um inside the core from the port
            set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set bx [expr {min(max($px, [$core xMin] / double($dbu) + 2), [$core xMax] / double($dbu) - 2)}]
            set by [expr {min(max($py, [$core yMin] / double($dbu) + 2), [$core yMax] / double($dbu) - 2)}]
            set loads [get_pins -of_objects $port_net -filter "direction == input"]
            if {[llength $loads] == 0} {
                continue
            }
            # insert_buffer takes microns and adds a number to each name
            insert_buffer -buffer_cell $cell -net $port_net -load_pins $loads \
                -location [list $bx $by] -buffer_name clkbuf_port_$port_name -net_name clknet_port_$port_name
            set buffer_net [get_nets -of_objects [lindex $loads 0]]
            lappend buffers [get_cells -of_objects [get_pins -of_objects $buffer_net -filter "direction == output"]]
            foreach load $loads {
                set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
                set lx [expr {[$box xMin] / double($dbu)}]
                set ly [expr {[$box yMin] / double($dbu)}]
                set distance [expr {abs($lx - $bx) + abs($ly - $by)}]
                set stages [expr {int(ceil($distance / $max_um)) - 1}]
                for {set stage 1} {$stage <= $stages} {incr stage} {
                    set x [expr {$bx + ($lx - $bx) * $stage / ($stages + 1.0)}]
                    set y [expr {$by + ($ly - $by) * $stage / ($stages + 1.0)}]
                    insert_buffer -buffer_cell $cell -load_pins [list $load] -location [list $x $y] \
                        -buffer_name clkbuf_port_${port_name}_wire -net_name clknet_port_${port_name}_wire
                    lappend buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
                }
                if {$stages > 0} {
                    puts [format "cts: %s load %s %.1f um from the port buffer, %d buffers on its wire" \
                        $port_name [get_full_name $load] $distance $stages]
                }
            }
        }
    }
    foreach buffer $buffers {
        set inst [sta::sta_to_db_inst $buffer]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        set location [$inst getLocation]
        puts [format "cts: %s at (%.1f, %.1f) um" [$inst getName] \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    }
    puts "cts: [llength $buffers] buffers on clock port wires"
}
if {[info exists ::env(CLOCK_ROOT_WIRE)] && $::env(CLOCK_ROOT_WIRE) != ""} {
    buffer_clock_port_wires $::env(CLOCK_ROOT_WIRE)
}

# Balance the partitions at the top
if {$level == "wue_top"} {
    source $flow_dir/clock_balance.tcl
}

# Hang each row memory on the tree next to the nearest leaf of its own branch
# A leaf is the output net of a tree buffer that drives clock pins, and its
# buffers must trace back to the memory's old net, so gating stays as it was.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        lappend leaves [list $net [tree_root $net] [$inst getLocation]]
    }
}
# Each row memory's two clock pins load a leaf with 50 fF: with the leaf's own
# sinks that gave 120 ps of slew at TT (runs/route_bank_1.rst). Each memory gets
# a buffer of its own, fed from the net that feeds its nearest leaf buffer, so
# it sits at the same depth of the tree as the registers' leaf buffers.
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set memories {}
foreach entry $memory_clocks {
    lassign $entry pin old_net
    set inst [$pin getInst]
    if {[lsearch -exact $memories $inst] < 0} {
        lappend memories $inst
    }
}
foreach inst $memories {
    set pins {}
    foreach entry $memory_clocks {
        lassign $entry pin old_net
        if {[$pin getInst] == $inst} {
            lappend pins $pin
            set root $old_net
        }
    }
    set pin_box [[lindex $pins 0] getBBox]
    set px [$pin_box xMin]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_root location
        if {$leaf_root != $root} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - $px) + abs([lindex $location 1] - $py)}]
        if {$best == "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best == ""} {
        error "cts: no leaf of [$root getName] found for [$inst getName]"
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$name]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    # Start it just outside the macro's edge that holds the pins; legalization
    # moves it off the halo
    set macro_box [$inst getBBox]
    if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
        set bx [expr {[$macro_box xMin] - 2000}]
    } else {
        set bx [expr {[$macro_box xMax] + 2000}]
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by [$buffer getName] from [$parent getName], nearest leaf [expr {$best_distance / 1000.0}] um away"
}
global_connect

# Keep a site free beside each cell where pins crowd
if {$::env(PLACE_PADDING) > 0} {
    set_placement_padding -global -right $::env(PLACE_PADDING)
}

# Legalize the tree
estimate_parasitics -placement
detailed_placement

# Repair hold in shift mode before the functional constraints are read
estimate_parasitics -placement
repair_hold_mode shift 15

# Repair on the built tree, setup at SS and hold at SS and FF
read_mode func
# Early port registers, on the functional constraints and the placement
# estimate, the worst path of each port (flow/port_registers.tcl)
if {[info exists ::env(PORT_REGISTER_WINDOW)] && $::env(PORT_REGISTER_WINDOW) != ""} {
    source $flow_dir/port_registers.tcl
    balance_port_registers $::env(PORT_REGISTER_WINDOW) worst placement cts
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency
repair_design_free_test
if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -repair_tns 100 -max_passes 4
}
repair_hold_mode func 15

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the design with its tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_db $build_dir/5_cts.odb
