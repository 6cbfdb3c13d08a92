# Bring early port registers to the level's mean clock arrival
#
# DR-9 holds each port register within 5% of the period of the level's mean
# arrival, since the top budgets a partition's ports from a register at the
# mean. The ingress's tree of runs record cts_ingress_2 left 14 of its 332
# port registers up to 58.4 ps early at SS at sign-off (runs record
# route_ingress_4). The clock tree stage takes the register at the far end
# of each port's worst path, at the SS corner in functional mode (323 on
# the ingress, where the sign-off's clocks check counts 329), and missed the
# one register that the sign-off run of runs record route_ingress_5 found
# 56.4 ps early (u_link.input_first, 127 ps of slack from its port). The
# buffering ECO takes every register in a port's combinational cone, which
# gives the sign-off's 329. Each port register more than the window before
# the mean gets a buffer in front of its clock pin, one more a round, for at
# most four rounds. A late one is reported, not repaired. Called once the functional
# constraints are read; the clock tree stage times on the placement
# estimate, the ECO on the extracted wires that it has read.

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] == "CLK"} {
            return $pin
        }
    }
    return ""
}

# Clock pins of the port registers
# method "worst": the register at the far end of each port's worst path.
# method "cone": every register that an input reaches, and every register
# that reaches an output, through combinational cells only; on the routed
# ingress this gives 329 registers, the sign-off's count.
proc port_register_clock_pins {method} {
    set skip {scan_en test_mode}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skip [get_full_name $source]
        }
    }
    array set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] in $skip} {
            continue
        }
        set input [expr {[get_property $port direction] == "input"}]
        if {$method == "cone"} {
            set net [get_nets -quiet [get_full_name $port]]
            if {$net == ""} {
                error "port_registers: FAIL no net named after port [get_full_name $port]"
            }
            foreach clock_pin [port_cone_registers $net $input] {
                set found([get_full_name $clock_pin]) $clock_pin
            }
            continue
        }
        if {$input} {
            set path [find_timing_paths -from $port -path_delay max -group_path_count 1]
            set end endpoint
        } else {
            set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
            set end startpoint
        }
        if {[llength $path] == 0} {
            continue
        }
        set pin [get_property [lindex $path 0] $end]
        if {[get_property $pin is_port]} {
            continue
        }
        set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
        if {$clock_pin != ""} {
            set found([get_full_name $clock_pin]) $clock_pin
        }
    }
    set pins {}
    foreach name [lsort [array names found]] {
        lappend pins $found($name)
    }
    return $pins
}

# Registers reached from a port's net through combinational cells, forward
# from an input or backward from an output; their clock pins
proc port_cone_registers {start forward} {
    set queue [list $start]
    array set seen {}
    set registers {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [get_full_name $net]
        if {[info exists seen($name)]} {
            continue
        }
        set seen($name) 1
        set direction [expr {$forward ? "input" : "output"}]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
            set cell [get_cells -of_objects $pin]
            set clock_pin [register_clock_pin $cell]
            if {$clock_pin != ""} {
                # A clock gate is the root of a branch, not a port register
                set clock_gate [string match ICG* [get_property $cell ref_name]]
                if {!$clock_gate && (!$forward || [get_property $pin lib_pin_name] != "CLK")} {
                    lappend registers $clock_pin
                }
                continue
            }
            set next [expr {$forward ? "output" : "input"}]
            foreach other [get_pins -quiet -of_objects $cell -filter "direction == $next"] {
                set other_net [get_nets -quiet -of_objects $other]
                if {$other_net != ""} {
                    lappend queue $other_net
                }
            }
        }
    }
    return $registers
}

proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        # A pin that no clock reaches reads infinite
        if {abs($arrival) > 1e6} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# parasitics: "placement" estimates them again each round; "extracted"
# keeps what the session has read. tag starts each line of the log.
proc balance_port_registers {window method parasitics tag} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set port_pins [port_register_clock_pins $method]
    set added 0
    for {set round 1} {$round <= 5} {incr round} {
        if {$parasitics == "placement"} {
            estimate_parasitics -placement
        }
        set mean [mean_register_arrival]
        set early {}
        set late 0
        set low 1e9
        set high -1e9
        foreach pin $port_pins {
            set arrival [get_property $pin arrival_max_rise]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            if {$arrival < $mean - $window} {
                lappend early $pin
            } elseif {$arrival > $mean + $window} {
                incr late
            }
        }
        puts [format "%s: port registers, round %d: %d, %.1f to %.1f ps against a mean of %.1f ps, %d early and %d late by more than %s ps" \
            $tag $round [llength $port_pins] $low $high $mean [llength $early] $late $window]
        if {[llength $early] == 0 || $round == 5} {
            break
        }
        foreach pin $early {
            if {$parasitics != "placement"} {
                puts [format "%s: %s at %.1f ps" $tag [get_full_name $pin] [get_property $pin arrival_max_rise]]
            }
            set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name clkbuf_port_register -net_name clknet_port_register
            [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
            incr added
        }
    }
    puts "$tag: $added buffers in front of port registers' clock pins"
}
