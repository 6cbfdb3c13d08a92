# Buffering and hold ECO on the routed database, with incremental routing

# The swaps of eco.tcl leave slow edges whose drivers have no faster twin, and
# hold misses that only a delay can mend. This stage buffers them, places the
# new cells with every unchanged cell locked, removes the wires of each net
# whose pins changed or moved, routes those nets globally and in detail, and
# keeps every other wire as the router left it. Nets named in the router's
# violation report are routed again too.
#
# The stage runs in rounds (ECO_ROUND), each in a session of its own on the
# database and extraction of the round before it; the first starts from the
# swap ECO. A net that a round's repair creates has no extracted wire, and
# the platform's Liberty has no wire load model, so the repair counts no wire
# on it (EST-0027): on the top a BUFx2 put beside the driver of a 111 um net
# read 239.7 ps at sign-off (runs record route_top_6). The rounds after the
# first judge those nets on their routed and extracted wires, and repair only
# pins over ECO_SLEW_CHECK, the sign-off limit less a margin for the sign-off's
# own extraction.

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set reports $::env(REPORTS)
set flow_dir [file dirname [file normalize [info script]]]
set round $::env(ECO_ROUND)
if {$round == 1} {
    set in_db $build_dir/6_3_eco.odb
    set in_spef $build_dir/6_3_eco_before.spef
    set drc_file $reports/6_2_route_drc.rpt
    set slew_limit $::env(ECO_SLEW_LIMIT)
} else {
    set previous [expr {$round - 1}]
    set in_db $build_dir/6_4_eco_$previous.odb
    set in_spef $build_dir/6_4_eco_$previous.spef
    set drc_file $reports/6_4_eco_route_drc_$previous.rpt
    set slew_limit $::env(ECO_SLEW_CHECK)
}
set out_db $build_dir/6_4_eco_$round.odb
puts "eco_route: round $round from [file tail $in_db], slew limit $slew_limit ps"
read_db $in_db

set ::env(CORNERS) "SS FF"
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/routing_layers.tcl
keep_crowded_region_back
set block [ord::get_db_block]

# Time the routed wires
# The extraction of eco.tcl holds every routed wire, and the swaps kept them;
# each later round reads the extraction of eco_extract.tcl.
foreach corner {SS FF} {
    read_spef -corner $corner $in_spef
}
read_mode shift
puts "eco_route: before"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Record each cell's master and place, and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set old_master {}
array set old_place {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_master($name) [[$inst getMaster] getName]
    set old_place($name) [$inst getLocation]
}
array set old_pins {}
foreach net [$block getNets] {
    set old_pins([$net getName]) [net_pins $net]
}

# Record each net's route guides and non-default rule
# Incremental global routing knows only the guides, not the routed wires, so
# it sees room that the wires fill and moves thousands of unchanged nets
# (4,389 on the ingress for 194 changed ones), some of them off their
# non-default rule. Their wires would then stand outside their guides. Every
# net that is not routed again gets its own guides and rule back.
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}
array set old_guides {}
array set old_rule {}
foreach net [$block getNets] {
    set old_guides([$net getName]) [guide_list $net]
    set old_rule([$net getName]) [$net getNonDefaultRule]
}

# Keep every wire out of global routing's reach
# Ending incremental global routing destroys the wire of every net that it
# routed again, and it routes again every net that the repairs touched,
# changed or not: on the ingress 4,737 nets lost their wires for 194 changed
# ones, and the detailed router then routed the partition as if from the
# start (runs record eco_route_2). Every wire is detached here, before the
# global router watches the database (a detach after that counts as a
# change), and attached again once it is done; the wires of nets routed
# again are destroyed.
array set parked {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        $wire detach
        set parked([$net getName]) $wire
    }
}

# Start incremental global routing from the guides the database holds
global_route -start_incremental

# Buffer slow edges
# The margin leaves room for the extraction of the new wires. The test
# controls are freed as in repair_design_free_test, without the level's
# repair margin, which the limit here replaces. Slew is repaired before
# hold: run after a hold repair, repair_design built its wires from the
# incremental global routes and stopped on the ingress (RSZ-0074).
set_max_transition $slew_limit [current_design]
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports

# Resize the drivers of slow nets first
# A resized driver keeps its net and the net's extracted wire, so each size
# is judged on the real wire; the repair then buffers only what no size
# mends. Every round reads an extraction of every net it starts with. On
# the top the repair's buffers made new nets again in each round: 24 nets
# in the first, 6 in the second, 1 in the third (runs record route_top_7).
source $flow_dir/slew.tcl
proc worst_slew {pins} {
    set worst 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
proc resize_slow_drivers {limit} {
    array set seen {}
    set resized 0
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin == ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[info exists seen($name)]} {
            continue
        }
        set seen($name) 1
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master match kind drive fast vt]} {
            puts "eco_route: $name ($master) is not a buffer or inverter, left to the repair"
            continue
        }
        set sizes {}
        foreach lib_cell [get_lib_cells -quiet ${kind}x*_ASAP7_75t_$vt] {
            set size [get_name $lib_cell]
            if {[regexp "^${kind}x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $size match size_drive size_fast] && $size_drive > $drive} {
                lappend sizes [list $size_drive $size_fast $size]
            }
        }
        set sizes [lsort -unique $sizes]
        set sizes [lsort -integer -index 0 [lsort -index 1 $sizes]]
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set before [worst_slew $loads]
        set chosen ""
        foreach size $sizes {
            replace_cell $cell [lindex $size 2]
            if {[worst_slew $loads] <= $limit && [worst_slew $inputs] <= $limit} {
                set chosen [lindex $size 2]
                break
            }
        }
        if {$chosen == ""} {
            replace_cell $cell $master
            puts "eco_route: $name ($master) has no size that mends [format %.1f $before] ps, left to the repair"
            continue
        }
        incr resized
        puts [format "eco_route: %s %s -> %s, %.1f -> %.1f ps" $name $master $chosen $before [worst_slew $loads]]
    }
    puts "eco_route: $resized drivers resized on their extracted wires"
}
# The nets over the limit on their extracted wires, routed again below
# The repair times a net on its own estimate of the wire, not on the routed
# one: on the ingress it found 12 slow nets where the extraction read 36 pins
# over, on wires that the router had led round its crowded area, and the
# same pins read as slow after the round (runs record route_ingress_5).
# Routing such a net again gives the router the chance of a shorter wire;
# the next round judges it on its extraction.
set slow_nets {}
foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin != ""} {
        lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
    }
}
set slow_nets [lsort -unique $slow_nets]
resize_slow_drivers $slew_limit

# Split the slow nets that no size mends with a buffer halfway along them
# On the ingress the slow nets that no driver size mended were placement
# repeaters' nets to one or a few loads 45 to 75 um away, which the router
# had led round its crowded area at 2.5 times their pins' distance: net31648,
# a BUFx3 to one load 68 um away, read 34.9 fF and 6.75 kOhm (runs record
# eco_route_3). The repair below counts no such detour, and routing the net
# again left 20 of 36 pins over the limit. A buffer halfway between the
# driver and its far loads halves the wire that each stage drives, and both
# halves are routed fresh. Loads within half that distance of the driver stay
# on its net. Clock nets are the tree's and are never split here.
proc pin_centre {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_slow_nets {limit round} {
    global block
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set least [expr {$::env(ECO_SPLIT_DISTANCE) * $dbu}]
    array set seen {}
    set split 0
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin == ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[info exists seen($net_name)]} {
            continue
        }
        set seen($net_name) 1
        set db_net [$block findNet $net_name]
        if {$db_net == "NULL" || [$db_net getSigType] != "SIGNAL" || [llength [$db_net getBTerms]] > 0} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        lassign [pin_centre $driver] dx dy
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set far 0
        foreach load $loads {
            lassign [pin_centre $load] lx ly
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            set reach([get_full_name $load]) $distance
            if {$distance > $far} {
                set far $distance
            }
        }
        if {$far < $least} {
            puts [format "eco_route: %s over the limit with its loads within %.1f um, not split" $net_name [expr {double($far) / $dbu}]]
            continue
        }
        set moved {}
        set sx 0
        set sy 0
        foreach load $loads {
            if {$reach([get_full_name $load]) * 2 > $far} {
                lappend moved $load
                lassign [pin_centre $load] lx ly
                set sx [expr {$sx + $lx}]
                set sy [expr {$sy + $ly}]
            }
        }
        set count [llength $moved]
        set mx [expr {($dx + $sx / $count) / 2.0 / $dbu}]
        set my [expr {($dy + $sy / $count) / 2.0 / $dbu}]
        set vt SL
        regexp {_ASAP7_75t_(R|L|SL)$} [get_property [get_cells -of_objects $driver] ref_name] match vt
        set buffer_name eco_split_${round}_$split
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -net $net -load_pins $moved \
            -location [list $mx $my] -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr split
        puts [format "eco_route: %s split at (%.1f, %.1f) um, %d of %d loads up to %.1f um from the driver behind %s" \
            $net_name $mx $my $count [llength $loads] [expr {double($far) / $dbu}] $buffer_name]
    }
    puts "eco_route: $split slow nets split"
}
split_slow_nets $slew_limit $round
repair_design

# Repair hold at the fast corner, shift mode first, and bring early port
# registers to the mean clock arrival on the extracted wires before the
# functional hold repair (flow/port_registers.tcl)
if {$::env(ECO_HOLD_MARGIN) != ""} {
    repair_hold_mode shift $::env(ECO_HOLD_MARGIN)
} else {
    read_mode shift
}
if {[info exists ::env(PORT_REGISTER_WINDOW)] && $::env(PORT_REGISTER_WINDOW) != ""} {
    read_mode func
    source $flow_dir/port_registers.tcl
    balance_port_registers $::env(PORT_REGISTER_WINDOW) cone extracted eco_route
}
if {$::env(ECO_HOLD_MARGIN) != ""} {
    repair_hold_mode func $::env(ECO_HOLD_MARGIN)
} else {
    read_mode func
}
puts "eco_route: after repair, functional mode"
report_worst_slack -max
report_worst_slack -min

# Place new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists old_master($name)] && $old_master($name) == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new pins, moved or resized cells, router violations
array set reroute {}
set added 0
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old_master($name)]} {
        incr added
        lappend changed_boxes [$inst getBBox]
        continue
    }
    set master [[$inst getMaster] getName]
    # A flavour twin has the footprint and pins of its cell
    regsub {_(R|L|SL)$} $master "" base
    regsub {_(R|L|SL)$} $old_master($name) "" old_base
    set twin [expr {$base eq $old_base}]
    if {$old_place($name) != [$inst getLocation] || ($master != $old_master($name) && !$twin)} {
        lappend changed_boxes [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL"} {
                set reroute([$net getName]) 1
            }
        }
    }
}
# The nets of each unchanged cell beside a new, moved or resized one, in
# its row and up to ECO_NEIGHBOUR_REACH um from it; none at 0
# A new neighbour can take a pin's access point: on the ingress the router
# stopped with DRT-1231 on the scan enable pin of an unchanged register
# beside one of the delay buffers of the port registers (runs record
# route_ingress_5). Such a pin's net is routed again from new access points.
# Clock nets are left alone: routed again as a neighbour's net, a net of the
# ingress's tree kept its pins and doubled its wire's resistance, and four
# registers behind it read 84.6 ps of clock slew at TT (runs record
# eco_route_3). A clock net is routed again only when its pins change.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {int($::env(ECO_NEIGHBOUR_REACH) * $dbu)}]
set neighbour_boxes {}
foreach box [expr {$reach > 0 ? $changed_boxes : {}}] {
    lappend neighbour_boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}
set neighbours 0
if {[llength $neighbour_boxes] > 0} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach near $neighbour_boxes {
            lassign $near nx0 ny0 nx1 ny1
            if {$x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net != "NULL" && [$net getSigType] == "SIGNAL" && ![info exists reroute([$net getName])]} {
                        set reroute([$net getName]) 1
                        incr neighbours
                    }
                }
                break
            }
        }
    }
}
puts "eco_route: $neighbours nets of cells beside changed ones to route again"
set slow_rerouted 0
foreach name $slow_nets {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL" && ![info exists reroute($name)]} {
        set reroute($name) 1
        incr slow_rerouted
    }
}
puts "eco_route: [llength $slow_nets] nets over the limit on their extracted wires, $slow_rerouted more to route again"
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists old_pins($name)] || $old_pins($name) != [net_pins $net]} {
        set reroute($name) 1
    }
}
# The nets that a violation names, and every signal net whose route guides
# come within ECO_DRC_REACH um of it
# On the bank the router ended with one M4 short against a row macro's
# obstruction, where net11177 came down from M5 over the macro to reach its
# pin in the crowded pin column, and routing that net alone again kept the
# short through four rounds of 50 passes (runs record route_bank_5). Its
# neighbours' wires are removed too, so that the router can lay the column
# out anew.
set drc_boxes {}
if {[file exists $drc_file]} {
    set fh [open $drc_file]
    foreach line [split [read $fh] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set reroute([string map {\\ ""} $name]) 1
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
            set near [expr {$::env(ECO_DRC_REACH) * $dbu}]
            lappend drc_boxes [list [expr {round($x0 * $dbu - $near)}] [expr {round($y0 * $dbu - $near)}] \
                [expr {round($x1 * $dbu + $near)}] [expr {round($y1 * $dbu + $near)}]]
        }
    }
    close $fh
}
set drc_neighbours 0
if {[llength $drc_boxes] > 0} {
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] != "SIGNAL" || [info exists reroute($name)] || ![info exists old_guides($name)]} {
            continue
        }
        foreach guide $old_guides($name) {
            lassign $guide layer via_layer gx0 gy0 gx1 gy1
            set hit 0
            foreach box $drc_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$gx0 < $bx1 && $gx1 > $bx0 && $gy0 < $by1 && $gy1 > $by0} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                set reroute($name) 1
                incr drc_neighbours
                break
            }
        }
    }
}
puts "eco_route: [llength $drc_boxes] violations left by the router before, $drc_neighbours nets beside them to route again"
set destroyed 0
foreach name [array names reroute] {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[info exists parked($name)]} {
        odb::dbWire_destroy $parked($name)
        unset parked($name)
        incr destroyed
    }
}
puts "eco_route: $added cells added, [llength [array names reroute]] nets to route, $destroyed wires removed"

# Attach the kept wires again
proc attach_parked {} {
    global parked block
    set attached 0
    foreach name [array names parked] {
        set net [$block findNet $name]
        if {$net == "NULL"} {
            odb::dbWire_destroy $parked($name)
            continue
        }
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $parked($name) attach $net
        incr attached
    }
    array unset parked
    return $attached
}

# Nothing to route: keep the database as it is
if {[array size reroute] == 0} {
    attach_parked
    write_db $out_db
    puts "eco_route: round $round changed no net, $level written"
    exit
}

# Route the changed nets globally, and give every other net its guides back
global_route -end_incremental -congestion_report_file $reports/6_4_congestion_$round.rpt
puts "eco_route: wires of [attach_parked] unchanged nets attached again"
set restored 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists reroute($name)] || ![info exists old_guides($name)]} {
        continue
    }
    if {[$net getNonDefaultRule] != $old_rule($name)} {
        $net setNonDefaultRule $old_rule($name)
    }
    if {[guide_list $net] == $old_guides($name)} {
        continue
    }
    $net clearGuides
    foreach guide $old_guides($name) {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
        set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $new_guide setIsJumper $jumper
        $new_guide setIsConnectedToTerm $term
    }
    incr restored
}
puts "eco_route: guides of $restored unchanged nets restored"
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
# The router can stop with DRT-1231 on a pin of a net that the round did not
# touch, as it did on the ingress (runs record route_ingress_5). The wire of
# each such pin's net is removed and the router started again, up to three
# times; the pins are read from this stage's log.
set log_file $::env(LOGS)/6_4_eco_route_$round.log
# A level with ECO_DR_END_ITER set ends the router after that many passes,
# with what violations are left, so that the round writes its database; the
# next round routes again the nets within ECO_DRC_REACH of each violation.
set end_iter {}
if {[info exists ::env(ECO_DR_END_ITER)] && $::env(ECO_DR_END_ITER) ne ""} {
    set end_iter [list -droute_end_iter $::env(ECO_DR_END_ITER)]
    puts "eco_route: the router ends after $::env(ECO_DR_END_ITER) passes"
}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/6_4_eco_route_drc_$round.rpt \
            -output_maze $build_dir/6_4_maze.log -verbose 1 -drc_report_iter_step 8 {*}$end_iter} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt > 3} {
        error "eco_route: FAIL detailed routing stopped: $message"
    }
    flush stdout
    set fh [open $log_file]
    set text [read $fh]
    close $fh
    set cleared 0
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set cut [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
        if {$inst == "NULL"} {
            error "eco_route: FAIL no instance for DRT-1231 pin $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet]
        if {$net != "NULL" && [$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            puts "eco_route: wire of [$net getName] removed for $pin_name (DRT-1231)"
        }
    }
    if {$cleared == 0} {
        error "eco_route: FAIL DRT-1231 again with no wire left to remove: $message"
    }
}
check_antennas -report_file $reports/6_4_antennas_$round.rpt
if {![design_is_routed]} {
    error "eco_route: FAIL nets left unrouted"
}
write_db $out_db
puts "eco_route: round $round, $level written"
