# Scan chains in the database

set level $::env(LEVEL)
set out $::env(CHECK_OUT)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
puts "check_scan: $level from $::env(CHECK_DB)"

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc report {passed text} {
    global failures
    if {$passed} {
        puts "check_scan: PASS $text"
    } else {
        puts "check_scan: FAIL $text"
        incr failures
    }
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
puts "check_scan: netlist written to $out/$level.v"

# List the ports of each partition that carries chains
set port_file [open $out/blocks.txt w]
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm {scan_in[0]}] != "NULL" && [lsearch $masters [$master getName]] < 0} {
        lappend masters [$master getName]
        foreach mterm [$master getMTerms] {
            if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
                puts $port_file "port [$master getName] [plain [$mterm getName]] [$mterm getIoType]"
            }
        }
    }
}
close $port_file

# Trace a clock pin back to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net == "NULL"} {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [plain [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == ""} {
            return "undriven"
        }
        set master [$driver getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "[$master getName] [plain [$driver getName]]"
        }
    }
    return "too deep"
}

# Find the scan inputs that a net reaches through repeaters
# Functional loads of a QN are skipped. A scan flop's SI, a partition's scan input or a scan output
# continues the chain.
proc next_stages {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
                lappend found [list port [plain [$bterm getName]]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [plain [[$iterm getMTerm] getName]]
            if {[regexp {^SDF} [$master getName]] && $pin == "SI"} {
                lappend found [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Read the stated chains
set chain_file [open $::env(CHAIN_FILE)]
set stated [dict create]
set indices {}
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length start end]} {
        lappend indices $index
        dict set stated $index [dict create clock $clock length $length start $start end $end members {}]
    } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
        dict with stated $index {
            lappend members $name
        }
    }
}
close $chain_file
puts "check_scan: [llength $indices] chains stated in $::env(CHAIN_FILE)"

# Read the synchronizer instances
set sync_file [open $::env(SYNC_FILE)]
set syncs [lsearch -all -inline -not [split [read $sync_file] "\n"] ""]
close $sync_file
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain [$inst getName]]
    foreach sync $syncs {
        if {[string first "$sync.stage1" $name] == 0 && [regexp {^\.stage1($|\$|\[)} [string range $name [string length $sync] end]]} {
            dict set first_stages $name $sync
        }
    }
}
set found_syncs [lsort -unique [dict values $first_stages]]
report [expr {[llength $found_syncs] == [llength $syncs]}] \
    "[llength $syncs] wue_sync instances in the RTL of $level, first stage found in the netlist for [llength $found_syncs]"

# Trace every chain from its scan input
set route_file [open $out/routes.txt w]
foreach index $indices {
    set chain [dict get $stated $index]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm == "NULL"} {
        set bterm [$block findBTerm "scan_in\\\[$index\\\]"]
    }
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        report 0 "chain $index: no net on scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set segment_ends {}
    set segment_start 0
    set blocks {}
    set block_clocks {}
    set output ""
    set visited [dict create]
    set broken ""
    while {$broken == ""} {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            set broken "[llength $stages] scan inputs reached after [llength $flops] flops"
            break
        }
        lassign [lindex $stages 0] kind object
        if {[dict exists $visited $object]} {
            set broken "loop after [llength $flops] flops"
            break
        }
        dict set visited $object 1
        if {$kind != "flop" && [llength $flops] > $segment_start} {
            lappend segment_ends [lindex $flops end]
            set segment_start [llength $flops]
        }
        if {$kind == "port"} {
            set output $object
            break
        } elseif {$kind == "block"} {
            set inst [$object getInst]
            regexp {\[(\d+)\]} [plain [[$object getMTerm] getName]] -> block_index
            lappend blocks "[plain [$inst getName]]:[[$inst getMaster] getName]:$block_index"
            lappend block_clocks [clock_root [[$inst findITerm clk] getNet]]
            set next [$inst findITerm "scan_out\[$block_index\]"]
            if {$next == "NULL" || [$next getNet] == "NULL"} {
                set broken "[plain [$inst getName]] has no net on scan_out\[$block_index\]"
                break
            }
            set net [$next getNet]
        } else {
            lappend flops $object
            set net [[$object findITerm QN] getNet]
            if {$net == "NULL"} {
                set broken "[plain [$object getName]] has no net on QN"
                break
            }
        }
    }
    if {$broken != ""} {
        report 0 "chain $index: broken, $broken"
        puts $route_file "route $index broken"
        continue
    }
    puts $route_file "route $index $output [join $blocks { }]"

    # Compare the traced order with the stated one
    set names {}
    foreach inst $flops {
        lappend names [plain [$inst getName]]
    }
    set members [dict get $chain members]
    set first_difference -1
    for {set position 0} {$position < max([llength $names], [llength $members])} {incr position} {
        if {[lindex $names $position] != [lindex $members $position]} {
            set first_difference $position
            break
        }
    }
    set detail "[llength $names] flops traced in the database, [dict get $chain length] stated"
    if {$first_difference >= 0} {
        append detail ", first difference at position $first_difference\
            ([lindex $names $first_difference] traced, [lindex $members $first_difference] stated)"
    }
    report [expr {$first_difference < 0}] "chain $index: order, $detail"

    # Check that one clock serves the chain
    set roots [dict create]
    foreach inst $flops {
        dict incr roots [clock_root [[$inst findITerm CLK] getNet]]
    }
    foreach root $block_clocks {
        dict incr roots $root
    }
    set summary {}
    dict for {root count} $roots {
        lappend summary "$count on $root"
    }
    set clock [dict get $chain clock]
    report [expr {[dict size $roots] == 1 && [dict exists $roots $clock]}] \
        "chain $index: clock domain, stated $clock, [join $summary {, }] (flops and partition clock pins)"

    # Check that no segment ends on a synchronizer's first stage
    set bad_ends {}
    foreach inst $segment_ends {
        if {[dict exists $first_stages [plain [$inst getName]]]} {
            lappend bad_ends [plain [$inst getName]]
        }
    }
    report [expr {[llength $bad_ends] == 0}] \
        "chain $index: end, [llength $segment_ends] segment ends checked[expr {[llength $bad_ends] ? " ([join $bad_ends {, }] is a synchronizer first stage)" : ", none a synchronizer first stage"}]"
}
close $route_file

if {$failures > 0} {
    puts "check_scan: FAIL $level database checks, $failures failed"
    exit 1
}
puts "check_scan: PASS $level database checks of [llength $indices] chains"
