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
