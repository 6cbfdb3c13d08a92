# Routing layers and global routing room

# Route signals on M2 up to the level's top layer, clocks from M4
# M1 carries the cells' pins and rails. A quarter of every layer is kept back
# for the detailed router, which needs room to reach pins on the 7.5-track cells.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.35

# Keep less of M4 and up back where the level asks for it
# Above M3 the detailed router reaches no cell pin.
if {[info exists ::env(UPPER_LAYER_ROOM)] && $::env(UPPER_LAYER_ROOM) != ""} {
    set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) $::env(UPPER_LAYER_ROOM)
}

# Keep more of the lower layers back in a region where the detailed router
# crowds, so that global routing leads through-wires round it or above it,
# and the repairs judge the wires that detailed routing will keep. Called by
# the routing stages, not by placement.
proc keep_crowded_region_back {} {
    if {![info exists ::env(GRT_CROWDED_REGION)] || $::env(GRT_CROWDED_REGION) == ""} {
        return
    }
    foreach {layer adjustment} $::env(GRT_CROWDED_ROOM) {
        set_global_routing_region_adjustment $::env(GRT_CROWDED_REGION) -layer $layer -adjustment $adjustment
        puts "routing: $layer keeps [expr {round($adjustment * 100)}]% back in {$::env(GRT_CROWDED_REGION)} um"
    }
}
