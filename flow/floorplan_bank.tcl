# Bank floorplan

set utilization [expr {$::env(UTILIZATION) / 100.0}]
set macro_halo 2.16
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Size the core from the cell area at a 3:2 aspect ratio
# The core is at least two macros and a window for the disp_ pins tall.
set aspect 1.5
set pin_window 12.96
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($core_area / $aspect), 2 * $macro_height + $pin_window)}]
set core_height [expr {ceil($core_height / $y_grid) * $y_grid}]
set core_width [expr {ceil($core_area / $core_height / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the row memories in two columns
# The west column is mirrored so that every macro's pin edge faces the logic between the columns.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
    error "floorplan: expected four fakeregfile_128x64 in the bank, found [llength $macros]"
}
set west_x $core_margin
set east_x [expr {$die_width - $core_margin - $macro_width}]
set low_y $core_margin
set high_y [expr {$die_height - $core_margin - $macro_height}]
set macro_sites [list \
    [list $west_x $low_y MY] \
    [list $west_x $high_y MY] \
    [list $east_x $low_y R0] \
    [list $east_x $high_y R0]]
foreach macro $macros macro_site $macro_sites {
    lassign $macro_site x y orientation
    place_macro -macro_name $macro -location [list $x $y] -orientation $orientation
    [$block findInst $macro] setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" $macro $x $y $orientation]
}

# Keep a halo free of cells around each macro
# Past the halo, a partial blockage in front of each pin edge leaves room for about five hold buffers
# per macro input.
set hold_room 4.32
foreach macro $macros macro_site $macro_sites {
    lassign $macro_site x y orientation
    odb::dbBlockage_create $block \
        [expr {round(($x - $macro_halo) * $dbu)}] [expr {round(($y - $macro_halo) * $dbu)}] \
        [expr {round(($x + $macro_width + $macro_halo) * $dbu)}] [expr {round(($y + $macro_height + $macro_halo) * $dbu)}]
    if {$orientation == "MY"} {
        set x_low [expr {$x + $macro_width + $macro_halo}]
    } else {
        set x_low [expr {$x - $macro_halo - $hold_room}]
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x_low * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($x_low + $hold_room) * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]]
    $blockage setMaxDensity 30
}

# Place the dispatch pins in the window between the west macros
set window_low [expr {$low_y + $macro_height + $macro_halo}]
set window_high [expr {$high_y - $macro_halo}]
set_io_pin_constraint -region left:$window_low-$window_high \
    -pin_names [port_names {disp_credit disp_valid disp_data*}] -group -order

# Place the remaining pins on the north edge
# Test and clock pins lie at the west end, then configuration, status and egress.
set north_low [expr {$west_x + $macro_width + $macro_halo}]
set north_high [expr {$east_x - $macro_halo}]
set north_pins [port_names {clk rst_n test_mode scan_en scan_in* scan_out* cfg_* sts_* out_*}]
set_io_pin_constraint -region top:$north_low-$north_high -pin_names $north_pins -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
