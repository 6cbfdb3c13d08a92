# Floorplan

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)

# Read the platform, the partitions and the netlist
source $flow_dir/platform.tcl
read_verilog $build_dir/1_synth.v
link_design $level

source $flow_dir/scan_replace.tcl

# Sum the standard cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %s standard cells %.1f um2, macros %.1f um2" $level $cell_area $macro_area]

# List port names in bus order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports -quiet $pattern] {
            lappend matched [get_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Set the common grid
# Die and core edges fall on multiples of 2.16 um in y (eight rows, 45 M4 tracks) and 0.432 um in x
# (eight sites, nine M5 tracks), so macro pins and partition pins land on tracks.
set site asap7sc7p5t
set y_grid 2.16
set x_grid 0.432
set core_margin 2.16

source $flow_dir/floorplan_[string map {wue_ ""} $level].tcl

# Insert taps and end caps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Check every macro
set errors 0
set core [$block getCoreArea]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] != "FIRM"} {
        puts "floorplan: FAIL macro $name is not placed and fixed"
        incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "floorplan: FAIL macro $name lies outside the core"
        incr errors
    }
    if {[$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0} {
        puts "floorplan: FAIL macro $name is off the manufacturing grid"
        incr errors
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "floorplan: FAIL macro $name overlaps [$other getName]"
            incr errors
        }
    }
    lappend placed_macros $inst
}
if {$errors > 0} {
    error "floorplan: $errors macro errors"
}

# Report the floorplan
set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "floorplan: utilization %.1f%% (cells and macros over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

write_db $build_dir/2_floorplan.odb
