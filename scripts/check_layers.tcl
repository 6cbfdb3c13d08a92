# Signal routing layers

set level $::env(LEVEL)
if {![file exists $::env(CHECK_DB)]} {
    puts "check_layers: FAIL $level, $::env(CHECK_DB) not found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $::env(TOP_LAYER)]
if {$top_layer == "NULL" || [$top_layer getRoutingLevel] == 0} {
    puts "check_layers: FAIL $level, $::env(TOP_LAYER) is no routing layer"
    exit 1
}
set top_level [$top_layer getRoutingLevel]
puts "check_layers: $level from $::env(CHECK_DB), signal wires must stay on $::env(TOP_LAYER) or below"

# Note a shape above the top layer
proc above {net layer} {
    global top_level offenders layer_counts
    if {$layer == "NULL" || [$layer getRoutingLevel] <= $top_level} {
        return
    }
    dict incr layer_counts [$layer getName]
    dict set offenders [$net getName] [$layer getName]
}

# Walk every signal net's routed and special wires
# A via counts on its upper layer, so a via up to the first layer above the limit is caught too.
set offenders [dict create]
set layer_counts [dict create]
set routed 0
set shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
        incr routed
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            incr shapes
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                above $net [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                above $net [[$decoder getVia] getTopLayer]
            } else {
                above $net [$decoder getLayer]
            }
        }
    }
    foreach swire [$net getSWires] {
        incr routed
        foreach box [$swire getWires] {
            incr shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via == "NULL"} {
                    set via [$box getBlockVia]
                }
                above $net [$via getTopLayer]
            } else {
                above $net [$box getTechLayer]
            }
        }
    }
}
puts "check_layers: $routed signal wires with $shapes shapes read"
dict for {layer count} $layer_counts {
    puts "check_layers: $count shapes on $layer"
}
foreach net [lrange [dict keys $offenders] 0 9] {
    puts "check_layers:   [dict get $offenders $net] on $net"
}

# Fail an unrouted database as well
if {$routed == 0} {
    puts "check_layers: FAIL $level, no routed signal wire found, so nothing was checked"
    exit 1
}
set count [dict size $offenders]
set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
puts "check_layers: $verdict $level, $count of $routed signal wires above $::env(TOP_LAYER)"
exit [expr {$count == 0 ? 0 : 1}]
