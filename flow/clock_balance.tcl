# Partition clock balance

# Read the insertion delays
# The registers inside clock on the rising edge, so the rising values of each
# clock tree path are the ones that reach them.
set insertion {}
foreach lib_file $::env(BLOCK_LIBS_SS) {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell_name]} {
        error "clock_balance: no cell in $lib_file"
    }
    foreach {pin_match name_match} [regexp -all -indices -inline {pin\s*\(\s*"?(\w+)"?\s*\)} $text] {
        set pin_text [string range $text [lindex $pin_match 0] end]
        if {[regexp -indices -start 1 {pin\s*\(} $pin_text next_match]} {
            set pin_text [string range $pin_text 0 [lindex $next_match 0]]
        }
        set values {}
        foreach bound {min max} {
            set path_start [string first "${bound}_clock_tree_path" $pin_text]
            if {$path_start >= 0 && [regexp -start $path_start {cell_rise[^\{]*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $pin_text -> value]} {
                dict set values $bound $value
            }
        }
        if {[dict size $values] == 2} {
            set pin_name [string range $text {*}$name_match]
            dict set insertion $cell_name [dict create pin $pin_name min [dict get $values min] max [dict get $values max]]
            puts [format "clock_balance: %s %s insertion delay at SS %.1f to %.1f ps from %s" \
                $cell_name $pin_name [dict get $values min] [dict get $values max] $lib_file]
        }
    }
    if {![dict exists $insertion $cell_name]} {
        error "clock_balance: no min_clock_tree_path and max_clock_tree_path on a pin of $cell_name in $lib_file"
    }
}

# Find the partitions
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "BLOCK" || ![dict exists $insertion [$master getName]]} {
        continue
    }
    set model [dict get $insertion [$master getName]]
    set iterm [$inst findITerm [dict get $model pin]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        error "clock_balance: [$inst getName] has no connected [dict get $model pin] pin"
    }
    set pin_name "[$inst getName]/[dict get $model pin]"
    dict set groups [$inst getName] [dict create pin $pin_name loads [list $pin_name] \
        min [dict get $model min] max [dict get $model max] chain {}]
}
if {[dict size $groups] == 0} {
    error "clock_balance: no partition of $::env(BLOCK_LIBS_SS) is placed in $level"
}
set partitions [dict keys $groups]
set first_pin [get_pins [dict get $groups [lindex $partitions 0] pin]]
set balance_clock [lindex [get_property $first_pin clocks] 0]
if {$balance_clock == ""} {
    error "clock_balance: no clock reaches [get_full_name $first_pin]"
}
puts "clock_balance: [llength $partitions] partitions on clock [get_name $balance_clock]: [join $partitions {, }]"

# Measure the arrival ranges
# Each measurement legalizes the tree first, so that the new buffers are
# timed with the wires they will keep.
proc balance_measure {} {
    global groups partitions balance_clock late_derate
    detailed_placement
    estimate_parasitics -placement
    set ranges {}
    foreach partition $partitions {
        set arrival [get_property [get_pins [dict get $groups $partition pin]] arrival_max_rise]
        set low [expr {$arrival + $late_derate * [dict get $groups $partition min]}]
        set high [expr {$arrival + $late_derate * [dict get $groups $partition max]}]
        dict set ranges $partition [list $arrival $low $high [expr {($low + $high) / 2}]]
    }
    set arrivals {}
    foreach pin [all_registers -clock $balance_clock -clock_pins -edge_triggered] {
        if {[lsearch -exact $partitions [get_full_name [get_cells -of_objects $pin]]] >= 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set ranges top [list $mean $low $high [expr {($low + $high) / 2}]]
    return $ranges
}

# Report the predicted skew
proc balance_report {ranges label} {
    set lows {}
    set highs {}
    dict for {group range} $ranges {
        lassign $range arrival low high centre
        if {$group == "top"} {
            puts [format "clock_balance: %s, top registers %.1f to %.1f ps, mean %.1f" $label $low $high $arrival]
        } else {
            puts [format "clock_balance: %s, %s pin %.1f ps, registers %.1f to %.1f" $label $group $arrival $low $high]
        }
        lappend lows $low
        lappend highs $high
    }
    set skew [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    puts [format "clock_balance: %s, predicted skew through the hierarchy %.1f ps (%d s)" \
        $label $skew [expr {[clock seconds] - $::balance_started}]]
    return $skew
}

# Propagate the clocks first
# Propagating them after estimate_parasitics drops the clock nets' estimated
# wires, and every arrival and slew then reads as if the tree had none.
set balance_started [clock seconds]
set_propagated_clock [all_clocks]

# Scale by the late derate
# The timing models hold underated insertion delays, and the skew through the
# hierarchy is read on late arrivals, which the SDC derates.
set channel [open $::env(SDC_FUNC)]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$} $sdc_text -> late_derate]} {
    error "clock_balance: no late cell derate for the whole design in $::env(SDC_FUNC)"
}
puts "clock_balance: insertion delays scaled by the late derate $late_derate of $::env(SDC_FUNC)"

# Measure the tree as built
set skew_built [balance_report [balance_measure] "as built"]

# Create a clock buffer
# Buffers are made in the database directly, as for the row memories. After
# such edits insert_buffer stopped on an inconsistent parasitics state (EST-0104).
set buffer_count 0
proc balance_buffer {master_name input loads x y tag} {
    global buffer_count
    set block [ord::get_db_block]
    incr buffer_count
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master clock_balance_${tag}_$buffer_count]
    set output [odb::dbNet_create $block clock_balance_${tag}_${buffer_count}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Step out of a partition
proc balance_outside {box x y} {
    set gap [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    set exits [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    return [lrange [lindex [lsort -real -index 0 $exits] 0] 1 2]
}

# Buffer each partition pin
# The macro tree reaches the pins over wires of up to 110 um. Every later
# stage of a partition's delay goes in front of this buffer, so the pin
# itself keeps a short wire.
set pin_cell BUFx8_ASAP7_75t_L
set micron [$block getDbUnitsPerMicron]
foreach partition $partitions {
    set iterm [sta::sta_to_db_pin [get_pins [dict get $groups $partition pin]]]
    set pin_box [$iterm getBBox]
    lassign [balance_outside [[$iterm getInst] getBBox] \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]] x y
    set buffer [balance_buffer $pin_cell [$iterm getNet] [list $iterm] $x $y $partition]
    dict set groups $partition chain [list [$buffer getName]]
    dict set groups $partition location [list $x $y]
    puts [format "clock_balance: %s driven by %s at (%.1f %.1f)" [dict get $groups $partition pin] \
        [$buffer getName] [expr {$x / $micron}] [expr {$y / $micron}]]
}

# Trace nets to the partitions
proc balance_reaches_partition {net} {
    global reaches partitions
    set name [$net getName]
    if {[info exists reaches($name)]} {
        return $reaches($name)
    }
    set reaches($name) 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[lsearch -exact $partitions [$inst getName]] >= 0} {
            set reaches($name) 1
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output != "NULL" && [balance_reaches_partition $output]} {
                set reaches($name) 1
            }
        }
    }
    return $reaches($name)
}

# Split the slow clock nets
# Sign-off holds every clock pin to 60 ps at TT on extracted wires, which read
# about as slow as SS on placement estimates, so the split works at SS to
# 55 ps. Each group of slow pins gets a buffer halfway from the net's driver.
# Under the top's own registers that buffer is a copy of the driver, fed from
# the driver's input, so the pins keep their depth in the tree. Elsewhere it
# is a repeater, whose delay the balance below takes up.
set slew_limit 55
set group_size [expr {30 * $micron}]
set repeater_cell BUFx16f_ASAP7_75t_L
set slew_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    array unset reaches

    # Collect the slow pins
    set slow_nets {}
    set slow_pins 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] != "input" || [llength [get_property $pin clocks]] == 0} {
            continue
        }
        if {[get_property $pin slew_max] <= $slew_limit} {
            continue
        }
        if {[lsearch -exact $partitions [get_full_name [get_cells -of_objects $pin]]] >= 0} {
            continue
        }
        incr slow_pins
        dict lappend slow_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $pin
    }
    puts "clock_balance: slew round $round, $slow_pins clock pins over $slew_limit ps at SS on [dict size $slow_nets] nets"
    if {$slow_pins == 0} {
        break
    }

    dict for {net_name pins} $slow_nets {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver != "NULL"} {
            set driver_box [$driver getBBox]
        } else {
            set driver_box [[lindex [$net getBTerms] 0] getBBox]
        }
        set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
        set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
        set copy [expr {$driver != "NULL" && [[$driver getInst] findITerm A] != "NULL" && ![balance_reaches_partition $net]}]

        # Group the slow pins
        set placed {}
        foreach pin $pins {
            set pin_box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            lappend placed [list $pin $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
        set placed [lsort -real -decreasing -index 3 $placed]
        while {[llength $placed] > 0} {
            lassign [lindex $placed 0] pin fx fy
            set members {}
            set rest {}
            set centre_x 0.0
            set centre_y 0.0
            foreach entry $placed {
                lassign $entry pin x y
                if {abs($x - $fx) + abs($y - $fy) <= $group_size} {
                    lappend members [sta::sta_to_db_pin $pin]
                    set centre_x [expr {$centre_x + $x}]
                    set centre_y [expr {$centre_y + $y}]
                } else {
                    lappend rest $entry
                }
            }
            set placed $rest
            set count [llength $members]
            set centre_x [expr {$centre_x / $count}]
            set centre_y [expr {$centre_y / $count}]
            set x [expr {($centre_x + $dx) / 2.0}]
            set y [expr {($centre_y + $dy) / 2.0}]
            foreach partition $partitions {
                set box [[$block findInst $partition] getBBox]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    lassign [balance_outside $box $x $y] x y
                }
            }
            set near_driver [expr {abs($x - $dx) + abs($y - $dy) < 5 * $micron}]
            set near_pins [expr {abs($x - $centre_x) + abs($y - $centre_y) < 5 * $micron}]

            # Upsize drivers over partitions
            # A buffer can stand only in the channels, and one beside either
            # end of a wire that crosses a partition would not shorten it.
            if {$near_driver || $near_pins} {
                if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    puts "clock_balance:   $net_name left as it is, its wire crosses a partition"
                } elseif {[[[$driver getInst] getMaster] getName] != $repeater_cell} {
                    replace_cell [[$driver getInst] getName] $repeater_cell
                    puts "clock_balance:   [[$driver getInst] getName] of $net_name set to $repeater_cell, its wire crosses a partition"
                }
                continue
            }

            # Copy the driver or repeat
            if {$copy} {
                set source [$driver getInst]
                set buffer [balance_buffer [[$source getMaster] getName] [[$source findITerm A] getNet] $members $x $y copy]
            } else {
                set buffer [balance_buffer $repeater_cell $net $members $x $y repeater]
            }
            incr slew_buffers
            puts [format "clock_balance:   %s drives %d pins of %s from (%.1f %.1f)" \
                [$buffer getName] $count $net_name [expr {$x / $micron}] [expr {$y / $micron}]]
        }
    }
}

# Find the register tree
proc balance_register_entries {net} {
    set entries {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [balance_reaches_partition [[$inst findITerm Y] getNet]]} {
            set entries [concat $entries [balance_register_entries [[$inst findITerm Y] getNet]]]
        } elseif {[lsearch -exact $::partitions [$inst getName]] < 0} {
            lappend entries "[$inst getName]/[[$load getMTerm] getName]"
        }
    }
    return $entries
}
array unset reaches
set clock_port [$block findBTerm [get_name [get_property $balance_clock sources]]]
set top_entries [balance_register_entries [$clock_port getNet]]
set entry_nets {}
foreach entry $top_entries {
    set entry_net [get_full_name [get_nets -of_objects [get_pins $entry]]]
    if {[lsearch -exact $entry_nets $entry_net] < 0} {
        lappend entry_nets $entry_net
    }
}
if {[llength $entry_nets] != 1} {
    error "clock_balance: the top's register tree starts on [llength $entry_nets] nets under [$clock_port getName], not one"
}
puts "clock_balance: top register tree starts at [join $top_entries {, }]"
dict set groups top [dict create chain {} loads $top_entries]

# Add a delay stage
proc balance_add_stage {group cell} {
    global groups
    set block [ord::get_db_block]
    set chain [dict get $groups $group chain]
    if {[llength $chain] > 0} {
        set loads [list [[$block findInst [lindex $chain 0]] findITerm A]]
    } else {
        set loads {}
        foreach pin [get_pins [dict get $groups $group loads]] {
            lappend loads [sta::sta_to_db_pin $pin]
        }
        dict set groups $group location [[[lindex $loads 0] getInst] getLocation]
    }
    lassign [dict get $groups $group location] x y
    set buffer [balance_buffer $cell [[lindex $loads 0] getNet] $loads $x $y $group]
    dict set groups $group chain [linsert $chain 0 [$buffer getName]]
}

# Remove a delay stage
proc balance_remove_stage {group} {
    global groups
    set chain [dict get $groups $group chain]
    set inst [[ord::get_db_block] findInst [lindex $chain 0]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] != $inst} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set groups $group chain [lrange $chain 1 end]
}

# Choose the latest range
set ranges [balance_measure]
balance_report $ranges "before balance"
set reference ""
dict for {group range} $ranges {
    if {$reference == "" || [lindex $range 3] > [lindex [dict get $ranges $reference] 3]} {
        set reference $group
    }
}
puts "clock_balance: every range is centred on the range of $reference"

# Add whole stages
set delay_cell BUFx2_ASAP7_75t_L
set stage_delay {}
foreach group [dict keys $groups] {
    dict set stage_delay $group 18.0
}
for {set pass 1} {$pass <= 8} {incr pass} {
    set target [lindex [dict get $ranges $reference] 3]
    set changed {}
    foreach group [dict keys $groups] {
        if {$group == $reference} {
            continue
        }
        set stages [expr {round(($target - [lindex [dict get $ranges $group] 3]) / [dict get $stage_delay $group])}]
        set chain [dict get $groups $group chain]
        set floor [expr {$group == "top" ? 0 : 1}]
        if {$stages < 0 && [llength $chain] - $floor < -$stages} {
            set stages [expr {$floor - [llength $chain]}]
        }
        if {$stages == 0} {
            continue
        }
        for {set i 0} {$i < abs($stages)} {incr i} {
            if {$stages > 0} {
                balance_add_stage $group $delay_cell
            } else {
                balance_remove_stage $group
            }
        }
        dict set changed $group [list $stages [lindex [dict get $ranges $group] 3]]
    }
    if {[dict size $changed] == 0} {
        break
    }

    # Measure the new stages
    set ranges [balance_measure]
    dict for {group change} $changed {
        lassign $change stages old_centre
        set per_stage [expr {([lindex [dict get $ranges $group] 3] - $old_centre) / $stages}]
        if {$per_stage > 5} {
            dict set stage_delay $group $per_stage
        }
        puts [format "clock_balance: pass %d, %s %+d stages of %.1f ps, chain of %d, %+.1f ps from the reference (%d s)" \
            $pass $group $stages $per_stage [llength [dict get $groups $group chain]] \
            [expr {[lindex [dict get $ranges $group] 3] - [lindex [dict get $ranges $reference] 3]}] \
            [expr {[clock seconds] - $balance_started}]]
    }
}

# Trim the end stages
# Each cell is tried on every open group at once, since a stage's cell moves
# only its own group. A group keeps the cell that brings it closest, unless
# that cell leaves the pins it drives over the slew limit.
set tolerance 3.0
foreach {position candidates} {
    end {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    0 {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
} {
    set open {}
    foreach group [dict keys $groups] {
        set chain [dict get $groups $group chain]
        set offset [expr {[lindex [dict get $ranges $group] 3] - [lindex [dict get $ranges $reference] 3]}]
        set needed [expr {$position == "end" ? 1 : 2}]
        if {$group != $reference && [llength $chain] >= $needed && abs($offset) > $tolerance} {
            set stage [lindex $chain $position]
            dict set open $group [list $stage [get_property [get_cells $stage] ref_name] $offset]
        }
    }
    if {[dict size $open] == 0} {
        break
    }

    # Try each cell
    foreach cell $candidates {
        dict for {group entry} $open {
            replace_cell [lindex $entry 0] $cell
        }
        set trial [balance_measure]
        dict for {group entry} $open {
            set offset [expr {[lindex [dict get $trial $group] 3] - [lindex [dict get $trial $reference] 3]}]
            set slew 0
            if {$position == "end"} {
                foreach pin [get_pins [dict get $groups $group loads]] {
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
            }
            if {abs($offset) < abs([lindex $entry 2]) && $slew <= $slew_limit} {
                dict set open $group [list [lindex $entry 0] $cell $offset]
            }
        }
    }

    # Keep the closest cell
    dict for {group entry} $open {
        lassign $entry stage cell offset
        replace_cell $stage $cell
        puts [format "clock_balance: %s stage %s set to %s, %+.1f ps from the reference" $group $stage $cell $offset]
    }
    set ranges [balance_measure]
}

# Report the balanced tree
set skew_balanced [balance_report $ranges balanced]
set chain_sizes {}
set balance_buffers 0
foreach group [dict keys $groups] {
    set chain [dict get $groups $group chain]
    incr balance_buffers [llength $chain]
    lappend chain_sizes "$group [llength $chain]"
}
puts "clock_balance: $balance_buffers balance buffers ([join $chain_sizes {, }]), $slew_buffers for slew,\
predicted skew through the hierarchy [format %.1f $skew_built] ps as built, [format %.1f $skew_balanced] ps balanced"

# Report the slew left
set slow_pins 0
set worst 0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
        incr slow_pins
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock_balance: %d clock pins over %d ps at SS, worst %.1f ps at %s" $slow_pins $slew_limit $worst $worst_pin]
