# Clock tree on a placed partition

read_db $::env(SOURCE_DB)
set ::env(CORNER) TT
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Build a plain tree and repair its wires
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20
repair_clock_nets
detailed_placement
write_db $::env(TARGET_DB)
puts "make_clock_tree: wrote $::env(TARGET_DB)"
