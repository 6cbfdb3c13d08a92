# Scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its port through buffers and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver == ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Tell whether a flop may not end a chain
# A synchronizer's first stage must never drive a chain output, and a flop that only feeds the next
# register of a pipe is skipped too, because synthesis may have dropped the synchronizer's names.
proc poor_chain_end {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {sync[^/]*[/.]stage1} $name]} {
        return 1
    }
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 2 && $net != "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
            return 0
        }
        set load [lindex $loads 0]
        set master [[[$load getInst] getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[[$load getMTerm] getName] == "D"}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return 0
}

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source == ""} {
        error "scan stitching: no clock port found for [$inst getName]"
    }
    dict lappend domains $source $inst
}
dict for {source flops} $domains {
    puts "scan stitching: [llength $flops] flops on $source"
}

# Find each chain's input and where it must end
# At the top, a chain that the RTL runs through the partitions keeps them as the RTL wires them, and the
# top's own flops of that domain follow the last partition, ahead of the chain's scan output.
# Bus bits may be stored escaped (scan_in\[0\]) or plain, so names are compared without backslashes.
set chains {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
        lappend chains $index
        dict set scan_inputs $index $bterm
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
        dict set scan_outputs $index $bterm
    }
}
set chains [lsort -integer $chains]
set served {}
foreach index $chains {
    if {![dict exists $scan_outputs $index]} {
        error "scan stitching: chain $index has no scan_out\[$index\]"
    }
    set start_net [[dict get $scan_inputs $index] getNet]
    set end_target [dict get $scan_outputs $index]
    set chain_clock ""
    set nets [list $start_net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                if {$chain_clock == ""} {
                    set chain_clock [clock_source [[$inst findITerm clk] getNet]]
                    lappend served $chain_clock
                }
                set output [$inst findITerm [string map {scan_in scan_out} [[$iterm getMTerm] getName]]]
                if {$output == "NULL" || [$output getNet] == "NULL"} {
                    error "scan stitching: [$inst getName] passes chain $index to no net"
                }
                lappend nets [$output getNet]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$chain_clock != ""} {
        set start_net [$end_target getNet]
    }
    dict set chain_start $index $start_net
    dict set chain_end $index $end_target
    dict set chain_clock_of $index $chain_clock
}

# Give the remaining chains the domains that no partition chain serves
set free_domains {}
foreach source [lsort [dict keys $domains]] {
    if {[lsearch $served $source] < 0} {
        lappend free_domains $source
    }
}
set port_chains {}
foreach index $chains {
    if {[dict get $chain_clock_of $index] == ""} {
        lappend port_chains $index
    }
}
if {[llength $free_domains] > [llength $port_chains]} {
    error "scan stitching: domains $free_domains need more chains than $port_chains"
}
set position 0
foreach index $port_chains {
    if {[llength $free_domains] == 0} {
        break
    }
    dict set chain_clock_of $index [lindex $free_domains [expr {$position % [llength $free_domains]}]]
    incr position
}

# Order each domain's flops in a serpentine over bands of eight rows
set band [expr {round(2.16 * $dbu)}]
set chain_flops [dict create]
dict for {source flops} $domains {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row_band [expr {$y / $band}]
        set key [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }

    # Cut the order into chains of equal length
    set members {}
    foreach index $chains {
        if {[dict get $chain_clock_of $index] == $source} {
            lappend members $index
        }
    }
    set count [llength $members]
    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set segment [lrange $ordered $first $last]

        # Move a suitable flop to the end of the chain
        for {set back [expr {[llength $segment] - 1}]} {$back >= 0} {incr back -1} {
            if {![poor_chain_end [lindex $segment $back]]} {
                break
            }
        }
        if {$back < 0 && [llength $segment] > 0} {
            error "scan stitching: chain [lindex $members $k] has no flop that may end it"
        }
        if {$back >= 0} {
            set tail [lindex $segment $back]
            set segment [concat [lreplace $segment $back $back] [list $tail]]
        }
        dict set chain_flops [lindex $members $k] $segment
    }
}

# Connect the chains
foreach index $chains {
    set net [dict get $chain_start $index]
    set end_target [dict get $chain_end $index]
    set flops [expr {[dict exists $chain_flops $index] ? [dict get $chain_flops $index] : {}}]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net == "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            $output connect $net
        }
    }

    # Hand the chain output to the port
    # A chain through the partitions keeps its old net, which still feeds the first flop. That net
    # is renamed, because write_verilog writes a net under its own name and would join it to the port.
    set old_net [$end_target getNet]
    $end_target disconnect
    $end_target connect $net
    if {$old_net != "NULL" && [$old_net getName] == [$end_target getName]} {
        $old_net rename "scan_chain_${index}_entry"
    }
    if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 &&
                [regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan stitching: chain $index on [dict get $chain_clock_of $index], [llength $flops] flops"
}

# Write the chain list for the shift simulation
set chain_file [open $::env(BUILD)/scan_chains.txt w]
puts $chain_file "# Chains of [$block getName], first flop after scan_in first"
puts $chain_file "# Every flop is an SDFH whose QN drives the next SI, so data inverts at each stage."
puts $chain_file "# chain INDEX CLOCK LENGTH START END"
puts $chain_file "# INDEX POSITION INSTANCE"
foreach index $chains {
    set flops [expr {[dict exists $chain_flops $index] ? [dict get $chain_flops $index] : {}}]
    set end_name [string map {\\ ""} [[dict get $chain_end $index] getName]]
    set start_name [string map {\\ ""} [[dict get $scan_inputs $index] getName]]
    puts $chain_file "chain $index [dict get $chain_clock_of $index] [llength $flops] $start_name $end_name"
    set position 0
    foreach inst $flops {
        puts $chain_file "$index $position [string map {\\ ""} [$inst getName]]"
        incr position
    }
}
close $chain_file
