# Partition clock balance

# Read each partition's insertion delay at SS
# The registers inside clock on the rising edge, so the rising values of the
# timing model are the ones that reach them.
set insertion {}
foreach lib_file $::env(BLOCK_LIBS_SS) {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell_name]} {
        error "clock_balance: no cell in $lib_file"
    }
    set pin_starts [regexp -all -indices -inline {pin\s*\(\s*"?(\w+)"?\s*\)} $text]
    foreach {pin_match name_match} $pin_starts {
        set pin_text [string range $text [lindex $pin_match 0] end]
        set next [regexp -indices -start 1 {pin\s*\(} $pin_text next_match]
        if {$next} {
            set pin_text [string range $pin_text 0 [lindex $next_match 0]]
        }
        set values {}
        foreach bound {min max} {
            set start [string first "${bound}_clock_tree_path" $pin_text]
            if {$start >= 0 && [regexp -start $start {cell_rise[^\{]*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $pin_text -> value]} {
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

# Find the partitions and their clock pins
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
    dict set groups [$inst getName] [dict create pin "[$inst getName]/[dict get $model pin]" \
        min [dict get $model min] max [dict get $model max] chain {}]
}
if {[dict size $groups] == 0} {
    error "clock_balance: no partition of $::env(BLOCK_LIBS_SS) is placed in $level"
}
set partitions [dict keys $groups]
set balance_clock [lindex [get_property [get_pins [dict get $groups [lindex $partitions 0] pin]] clocks] 0]
if {$balance_clock == ""} {
    error "clock_balance: no clock reaches [dict get $groups [lindex $partitions 0] pin]"
}
puts "clock_balance: [llength $partitions] partitions on clock [get_name $balance_clock]: [join $partitions {, }]"

# Measure the partitions' register range and the top's own registers
proc balance_measure {} {
    global groups partitions balance_clock
    estimate_parasitics -placement
    set ranges {}
    foreach partition $partitions {
        set arrival [get_property [get_pins [dict get $groups $partition pin]] arrival_max_rise]
        set low [expr {$arrival + [dict get $groups $partition min]}]
        set high [expr {$arrival + [dict get $groups $partition max]}]
        dict set ranges $partition [list $arrival $low $high [expr {($low + $high) / 2}]]
    }
    set arrivals {}
    foreach pin [all_registers -clock $balance_clock -clock_pins -edge_triggered] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $partitions $cell] >= 0} {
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

proc balance_report {ranges label} {
    set lows {}
    set highs {}
    foreach group [dict keys $ranges] {
        lassign [dict get $ranges $group] arrival low high centre
        if {$group == "top"} {
            puts [format "clock_balance: %s top registers %.1f to %.1f ps, mean %.1f" $label $low $high $arrival]
        } else {
            puts [format "clock_balance: %s %s pin %.1f ps, registers %.1f to %.1f" $label $group $arrival $low $high]
        }
        lappend lows $low
        lappend highs $high
    }
    set skew [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    puts [format "clock_balance: %s predicted skew through the hierarchy %.1f ps" $label $skew]
    return $skew
}

# Propagate the clocks before estimating
# Propagating them after estimate_parasitics drops the clock nets' estimated
# wires, and every arrival and slew then reads as if the tree had none.
set_propagated_clock [all_clocks]
set skew_built [balance_report [balance_measure] built]

# Drive each partition's clock pin from a buffer beside it
# The macro tree reaches the pins over wires of up to 100 um. Every later
# stage of a partition's delay goes in front of this buffer, so the pin
# itself always sees a short wire.
set pin_cell BUFx4_ASAP7_75t_L
proc balance_new_net {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    $net setSigType CLOCK
    return [$net getFirstOutput]
}
foreach partition $partitions {
    set iterm [sta::sta_to_db_pin [get_pins [dict get $groups $partition pin]]]
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [[$iterm getInst] getBBox]
    set gap 1000
    set edges [list \
        [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]] \
        [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
        [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    set micron [$block getDbUnitsPerMicron]
    set location [list [expr {double($bx) / $micron}] [expr {double($by) / $micron}]]
    insert_buffer -buffer_cell $pin_cell -load_pins [get_pins [dict get $groups $partition pin]] \
        -location $location -buffer_name clock_balance_${partition}_ -net_name clock_balance_${partition}_net_
    set driver [balance_new_net [get_pins [dict get $groups $partition pin]]]
    dict set groups $partition chain [list [[$driver getInst] getName]]
    dict set groups $partition location $location
    puts "clock_balance: [dict get $groups $partition pin] driven by [[$driver getInst] getName] at $location um"
}

# Split the clock nets whose far pins see too much slew
# Sign-off holds every clock pin to 60 ps at TT on extracted wires, which read
# about as slow as SS on placement estimates, so the repair works at SS to
# 55 ps. Each repeater takes the slow pins of a net and stands halfway between
# the net's driver and those pins, and a net can be split again in the next
# round until its pins are within the limit.
set slew_limit 55
set repeater_cell BUFx8_ASAP7_75t_L
set micron [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set slow_nets {}
    set slow_pins 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] != "input" || [llength [get_property $pin clocks]] == 0} {
            continue
        }
        if {[get_property $pin slew_max] <= $slew_limit} {
            continue
        }
        incr slow_pins
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict lappend slow_nets [$net getName] $pin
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
        set sx 0
        set sy 0
        foreach pin $pins {
            set pin_box [[sta::sta_to_db_pin $pin] getBBox]
            set sx [expr {$sx + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set sy [expr {$sy + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        }
        set count [llength $pins]
        set x [expr {(($sx / $count) + ([$driver_box xMin] + [$driver_box xMax]) / 2.0) / 2.0 / $micron}]
        set y [expr {(($sy / $count) + ([$driver_box yMin] + [$driver_box yMax]) / 2.0) / 2.0 / $micron}]
        set net_option [expr {$count > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
        insert_buffer -buffer_cell $repeater_cell {*}$net_option -load_pins $pins \
            -location [list $x $y] -buffer_name clock_repeater_ -net_name clock_repeater_net_
        set repeater [balance_new_net [lindex $pins 0]]
        puts [format "clock_balance:   %s drives %d pins of %s from (%.1f %.1f)" \
            [[$repeater getInst] getName] $count $net_name $x $y]
    }
}

# Find where the top's own registers leave the partitions' tree
# Each load of a net that reaches a partition, whose own cone reaches none,
# is the start of the top's register tree.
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
proc balance_register_entries {net} {
    set entries {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [balance_reaches_partition [[$inst findITerm Y] getNet]]} {
            set entries [concat $entries [balance_register_entries [[$inst findITerm Y] getNet]]]
        } elseif {[lsearch -exact $::partitions [$inst getName]] < 0} {
            lappend entries $load
        }
    }
    return $entries
}
set clock_port [$block findBTerm [get_name [get_property $balance_clock sources]]]
set top_entries [balance_register_entries [$clock_port getNet]]
set entry_names {}
foreach entry $top_entries {
    lappend entry_names "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
}
puts "clock_balance: top register tree starts at [join $entry_names {, }]"
dict set groups top [dict create chain {}]

# Insert a delay stage at the head of a group's chain
proc balance_add_stage {group cell} {
    global groups top_entries
    set chain [dict get $groups $group chain]
    if {[llength $chain] > 0} {
        set loads [get_pins [lindex $chain 0]/A]
        set location [dict get $groups $group location]
    } else {
        set loads {}
        foreach entry $top_entries {
            lappend loads [get_pins "[[$entry getInst] getName]/[[$entry getMTerm] getName]"]
        }
        set entry_location [[[lindex $top_entries 0] getInst] getLocation]
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        set location [list [expr {double([lindex $entry_location 0]) / $micron}] [expr {double([lindex $entry_location 1]) / $micron}]]
        dict set groups $group location $location
    }
    set net_option [expr {[llength $loads] > 1 ? [list -net [get_nets -of_objects [lindex $loads 0]]] : {}}]
    insert_buffer -buffer_cell $cell {*}$net_option -load_pins $loads \
        -location $location -buffer_name clock_balance_${group}_ -net_name clock_balance_${group}_net_
    set driver [balance_new_net [lindex $loads 0]]
    dict set groups $group chain [linsert $chain 0 [[$driver getInst] getName]]
}

# Take the stage at the head of a group's chain out again
proc balance_remove_stage {group} {
    global groups
    set chain [dict get $groups $group chain]
    set block [ord::get_db_block]
    set inst [$block findInst [lindex $chain 0]]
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

# Choose the latest group as the reference
set ranges [balance_measure]
balance_report $ranges before
set reference ""
dict for {group range} $ranges {
    if {$reference == "" || [lindex $range 3] > [lindex [dict get $ranges $reference] 3]} {
        set reference $group
    }
}
puts "clock_balance: every range is centred on the range of $reference"

# Add whole stages until each group is within half a stage of the reference
set delay_cell BUFx2_ASAP7_75t_L
set stage_delay {}
foreach group [dict keys $groups] {
    dict set stage_delay $group 18.0
}
for {set pass 1} {$pass <= 12} {incr pass} {
    set target [lindex [dict get $ranges $reference] 3]
    set changed {}
    foreach group [dict keys $groups] {
        if {$group == $reference} {
            continue
        }
        set need [expr {$target - [lindex [dict get $ranges $group] 3]}]
        set stages [expr {round($need / [dict get $stage_delay $group])}]
        set chain [dict get $groups $group chain]
        set floor [expr {$group == "top" ? 0 : 1}]
        if {$stages < 0 && [llength $chain] - $floor < -$stages} {
            set stages [expr {$floor - [llength $chain]}]
        }
        if {$stages == 0} {
            continue
        }
        if {$stages > 0} {
            for {set i 0} {$i < $stages} {incr i} {
                balance_add_stage $group $delay_cell
            }
        } else {
            for {set i 0} {$i < -$stages} {incr i} {
                balance_remove_stage $group
            }
        }
        dict set changed $group [list $stages [lindex [dict get $ranges $group] 3]]
    }
    if {[dict size $changed] == 0} {
        break
    }
    set ranges [balance_measure]
    foreach group [dict keys $changed] {
        lassign [dict get $changed $group] stages old_centre
        set per_stage [expr {([lindex [dict get $ranges $group] 3] - $old_centre) / $stages}]
        if {$per_stage > 5} {
            dict set stage_delay $group $per_stage
        }
        puts [format "clock_balance: pass %d, %s %+d stages of %.1f ps, chain of %d, %+.1f ps from the reference" \
            $pass $group $stages $per_stage [llength [dict get $groups $group chain]] \
            [expr {[lindex [dict get $ranges $group] 3] - [lindex [dict get $ranges $reference] 3]}]]
    }
}

# Trim each group by the cell of its last and then its first stage
# Each candidate is tried on every group at once, since a stage's cell moves
# only its own group, and each group keeps the cell that brings it closest.
set tolerance 3.0
foreach {position candidates} {
    end {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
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
    foreach cell $candidates {
        dict for {group entry} $open {
            replace_cell [lindex $entry 0] $cell
        }
        set trial [balance_measure]
        dict for {group entry} $open {
            set offset [expr {[lindex [dict get $trial $group] 3] - [lindex [dict get $trial $reference] 3]}]
            if {abs($offset) < abs([lindex $entry 2])} {
                dict set open $group [list [lindex $entry 0] $cell $offset]
            }
        }
    }
    dict for {group entry} $open {
        lassign $entry stage cell offset
        replace_cell $stage $cell
        puts [format "clock_balance: %s stage %s set to %s, %+.1f ps from the reference" $group $stage $cell $offset]
    }
    set ranges [balance_measure]
}

# Report the balanced tree
set skew_after [balance_report $ranges after]
set chains {}
set buffers 0
foreach group [dict keys $groups] {
    set chain [dict get $groups $group chain]
    incr buffers [llength $chain]
    lappend chains "$group [llength $chain]"
}
puts "clock_balance: $buffers balance buffers ([join $chains {, }]), predicted skew through the hierarchy [format %.1f $skew_built] ps as built, [format %.1f $skew_after] ps balanced"
