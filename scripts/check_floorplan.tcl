# Floorplan and scan check

set level $::env(LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "check_floorplan: $level from $::env(CHECK_DB)"

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: PASS $name ($detail)"
    } else {
        puts "check_floorplan: FAIL $name ($detail)"
        incr failures
    }
}

proc find_port {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
        set bterm [$block findBTerm [string map {\[ \\[ \] \\]} $name]]
    }
    return $bterm
}

# Walk back from a net through repair buffers to the net that feeds them
proc buffered_source {net} {
    while {$net != "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Find the partition scan output that a net reaches through buffers and a partition's scan input
proc partition_pass {net depth} {
    if {$net == "NULL" || $depth > 16} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            set output [$inst findITerm [string map {scan_in scan_out} $pin]]
            return [expr {$output == "NULL" ? "" : [$output getNet]}]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [partition_pass [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found != ""} {
                return $found
            }
        }
    }
    return ""
}

# Follow a chain's input through the partitions that the RTL threads it through
proc chain_entry {net} {
    for {set count 0} {$count < 16} {incr count} {
        set next [partition_pass $net 0]
        if {$next == "" || $next == "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Split the instances
set cells {}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Check utilization against the starting target
# Repair, taps and scan stitching may add up to 15 points to the starting utilization.
if {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION) != ""} {
    set target $::env(UTILIZATION)
    result utilization [expr {$utilization >= $target - 1 && $utilization <= $target + 15}] \
        [format "%.1f%% against a start of %s%%" $utilization $target]
} else {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result aspect [expr {abs($aspect - 1.5) <= 0.03}] [format "die %.1f x %.1f um, %.3f" \
        [microns [$die dx]] [microns [$die dy]] $aspect]
    result utilization 1 [format "%.1f%% of the core" $utilization]
}

# Tell a legalized database from a globally placed one
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set off_sites 0
foreach inst $cells {
    if {([lindex [$inst getLocation] 0] - [$core xMin]) % $site_width != 0} {
        incr off_sites
    }
}
set legalized [expr {$off_sites == 0}]

# Check the keep-outs around macros
# A row memory keeps a 2.16 um halo free of cells. Partitions at the top are only checked for overlap.
# Before legalization, up to 0.5% of the cells may still stand in a halo, which has no rows.
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {[[$macro getMaster] getName] == "fakeregfile_128x64" ? round(2.16 * $dbu) - 1 : 0}]
    foreach inst $cells {
        set cell_box [$inst getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
            [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "check_floorplan: [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other != $macro && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
            [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            incr intruders
            puts "check_floorplan: [$macro getName] overlaps [$other getName]"
        }
    }
}
set allowed [expr {$legalized ? 0 : [llength $cells] / 200}]
result keep-outs [expr {$intruders <= $allowed}] \
    "$intruders cells or macros inside a keep-out, [expr {$legalized ? "legalized" : "global placement, $allowed allowed"}]"

# Check that each row memory's pin edge faces the logic
set turned 0
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
    if {[[$macro getMaster] getName] != "fakeregfile_128x64"} {
        continue
    }
    set box [$macro getBBox]
    set pins_east [expr {[lsearch {MY R180 MXR90 R90} [$macro getOrient]] >= 0}]
    set wants_east [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre}]
    if {$pins_east != $wants_east} {
        incr turned
        puts "check_floorplan: [$macro getName] in [$macro getOrient] turns its pins away from the logic"
    }
}
result orientation [expr {$turned == 0}] "$turned row memories turned the wrong way"

# Check pin sides
switch $level {
    wue_bank {
        set sides {disp_* west out_* north cfg_* north sts_* north clk north rst_n north test_mode north scan_* north}
    }
    wue_ingress {
        set sides {grad_* west disp_* east cfg_* north sts_* north clk north rst_n north test_mode north scan_* north}
    }
    wue_top {
        set sides {grad_* west apb_* west irq west clk west pclk west rst_n west presetn west test_mode west scan_* west wout_* north}
    }
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] != "SIGNAL"} {
        continue
    }
    incr signal_pins
    set name [string map {\\ ""} [$bterm getName]]
    set side ""
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                     [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {$side == "" || $found != $side} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "check_floorplan: pin $name is on the $found side, wanted [expr {$side == "" ? "a listed side" : $side}]"
        }
    }
}
result pin-sides [expr {$misplaced == 0}] "$misplaced of $signal_pins pins off their side"

# Check routing layers against the limits
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
regexp {top_layer = "(M[0-9])"} $limit_text -> top_layer
regexp {top_supply_layer = "(M[0-9])"} $limit_text -> supply_layer
result flow-layer [expr {$::env(TOP_LAYER) == $top_layer}] "flow routes to $::env(TOP_LAYER), limit $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
set supply_pins 0
set supply_wrong 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] == "SIGNAL" && [$layer getRoutingLevel] > $top_level} {
                incr high_pins
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {[$layer getName] != $supply_layer} {
                    incr supply_wrong
                }
            }
        }
    }
}
result signal-layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"
result supply-pins [expr {$supply_pins > 0 && $supply_wrong == 0}] \
    "$supply_pins supply pin shapes, $supply_wrong off $supply_layer"

# Check the scan chains against the netlist
set scan_flops [dict create]
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [string map {\\ ""} [$inst getName]] $inst
    }
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        result scan-replaced 0 "[$inst getName] is not a scan flop"
    }
}
set chain_file [open $::env(CHAIN_FILE)]
set chain_lines [split [read $chain_file] "\n"]
close $chain_file
set broken 0
set listed [dict create]
set lengths [dict create]
set chain_ends [dict create]
foreach line $chain_lines {
    if {$line == "" || [string index $line 0] == "#"} {
        continue
    }
    if {[lindex $line 0] == "chain"} {
        lassign $line - index clock length start end
        dict lappend lengths $clock $length
        dict set chain_ends $index [list $start $end]
        set previous ""
        continue
    }
    lassign $line index position name
    if {![dict exists $scan_flops $name] || [dict exists $listed $name]} {
        incr broken
        puts "check_floorplan: chain $index lists $name, which is unknown or listed twice"
        continue
    }
    dict set listed $name $index
    set inst [dict get $scan_flops $name]
    set si_net [buffered_source [[$inst findITerm SI] getNet]]
    if {$position == 0} {
        set start_term [find_port [lindex [dict get $chain_ends $index] 0]]
        set expected [expr {$start_term == "NULL" ? "NULL" : [chain_entry [$start_term getNet]]}]
    } else {
        set expected [[$previous findITerm QN] getNet]
    }
    if {$si_net == "NULL" || $si_net != $expected} {
        incr broken
        if {$broken <= 5} {
            puts "check_floorplan: chain $index breaks at position $position ($name)"
        }
    }
    set previous $inst
    dict set last_flop $index $inst
}

# Check that each chain reaches its end
foreach index [dict keys $chain_ends] {
    set end [lindex [dict get $chain_ends $index] 1]
    if {![dict exists $last_flop $index]} {
        continue
    }
    set net [[[dict get $last_flop $index] findITerm QN] getNet]
    set reached 0
    if {[regexp {^(.*)/([^/]+)$} $end -> inst_name pin_name] && [$block findInst $inst_name] != "NULL"} {
        set reached [expr {[buffered_source [[[$block findInst $inst_name] findITerm $pin_name] getNet]] == $net}]
    } else {
        set port [find_port $end]
        set reached [expr {$port != "NULL" && [buffered_source [$port getNet]] == $net}]
    }
    if {!$reached} {
        incr broken
        puts "check_floorplan: chain $index does not reach $end"
    }
}
set missing [expr {[dict size $scan_flops] - [dict size $listed]}]
result chain-links [expr {$broken == 0 && $missing == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $listed] of [dict size $scan_flops] scan flops in [dict size $chain_ends] chains, $broken broken links"
set unbalanced {}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        lappend unbalanced "$clock $counts"
    }
}
result chain-balance [expr {[llength $unbalanced] == 0}] \
    [expr {[llength $unbalanced] ? "uneven: $unbalanced" : "lengths [dict values $lengths]"}]

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
