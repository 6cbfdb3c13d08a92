# Fill, final database, netlist and parasitics

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set reports $::env(REPORTS)
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(FINISH_DB)
set block [ord::get_db_block]

# Free the port names
# write_verilog writes a net under its own name, so a net that keeps a port's
# name without the port is joined to that port in the netlist. The top's scan
# stitching left four such nets, each driven against an output buffer.
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm != "NULL" && [$bterm getNet] != $net} {
        set name [$net getName]
        $net rename "[regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _]internal"
        puts "finish: net $name renamed [$net getName], since port $name lies on [[$bterm getNet] getName]"
    }
}

# Fill the rows with every flavour's fillers
# The detailed placer fills each gap with cells of its neighbours' implant.
set fill_cells {}
foreach vt $::env(VT_LIST) {
    set tag [string map {VT ""} $vt]
    lappend fill_cells DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
        DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/6_final.odb.new
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/6_final.v

# Extract parasitics
source $flow_dir/libraries.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Report the final design at SS
source $flow_dir/modes.tcl
read_mode func
read_spef $build_dir/6_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
file rename -force $build_dir/6_final.odb.new $build_dir/6_final.odb
puts "finish: $level written"
