# Top floorplan

set macro_halo 0
set channel_x 6.048
set channel_y 6.48
set aspect 1.5
set strip_utilization 0.5

# Find the partitions
set ingress ""
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        wue_ingress { set ingress $inst }
        wue_bank { lappend banks $inst }
    }
}
set bank_names {}
foreach bank $banks {
    lappend bank_names [$bank getName]
}
set banks {}
foreach name [lsort -dictionary $bank_names] {
    lappend banks [$block findInst $name]
}
if {$ingress == "" || [llength $banks] != 4} {
    error "floorplan: expected one wue_ingress and four wue_bank instances"
}
set ingress_width [expr {[[$ingress getMaster] getWidth] / double($dbu)}]
set ingress_height [expr {[[$ingress getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Size the die as a 3:2 rectangle around the partitions
# The north strip takes what the partitions leave, and the die grows if the strip is too small
# for the top's own cells.
set core_width [expr {ceil(($ingress_width + 2 * $channel_x + 2 * $bank_width) / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set array_height [expr {2 * $bank_height + 2 * $channel_y}]
set strip_height [expr {max($die_width / $aspect - 2 * $core_margin - $array_height, $cell_area / $strip_utilization / $core_width)}]
set core_height [expr {ceil(($array_height + $strip_height) / $y_grid) * $y_grid}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: north strip %.2f um tall, aspect %.3f" \
    [expr {$core_height - $array_height}] [expr {$die_width / $die_height}]]

# Place the ingress column on the west and the banks in two rows east of it
# Bank b stands in row b / 2 and column b % 2, where the ingress faces its dispatch pins.
set x $core_margin
set y $core_margin
place_macro -macro_name [$ingress getName] -location [list $x $y] -orientation R0
$ingress setPlacementStatus FIRM
foreach bank $banks index {0 1 2 3} {
    set x [expr {$core_margin + $ingress_width + $channel_x + ($index % 2) * ($bank_width + $channel_x)}]
    set y [expr {$core_margin + ($index / 2) * ($bank_height + $channel_y)}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
    $bank setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f" [$bank getName] $x $y]
}

# Place the gradient link beside the ingress column
set_io_pin_constraint -region left:$core_margin-[expr {$core_margin + $ingress_height}] \
    -pin_names [port_names {grad_valid grad_ready grad_last grad_data*}] -group -order

# Place clocks, resets, test and APB pins at the west end of the strip
set strip_low [expr {$core_margin + $array_height}]
set_io_pin_constraint -region left:$strip_low-[expr {$die_height - $core_margin}] \
    -pin_names [port_names {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out* apb_* irq}]

# Place the egress link along the north edge
set_io_pin_constraint -region top:$core_margin-[expr {$die_width - $core_margin}] \
    -pin_names [port_names {wout_valid wout_ready wout_data*}] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
