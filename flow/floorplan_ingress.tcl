# Ingress floorplan

set utilization [expr {$::env(UTILIZATION) / 100.0}]
set macro_halo 0
set channel_y 6.48

# Take the height of the two bank rows beside the column
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db [file dirname $build_dir]/wue_bank/2_floorplan.odb
set bank_block [[$bank_db getChip] getBlock]
set bank_die_height [expr {[[$bank_block getDieArea] dy] / double([$bank_block getDbUnitsPerMicron])}]
odb::dbDatabase_destroy $bank_db

# Size the column from the cell area
set die_height [expr {2 * $bank_die_height + $channel_y}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {ceil($cell_area / $utilization / $core_height / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the gradient link on the west edge
set_io_pin_constraint -region left:$core_margin-[expr {$die_height - $core_margin}] \
    -pin_names [port_names {grad_valid grad_ready grad_last grad_data*}] -group -order

# Face each dispatch channel to its bank's pin window
# Bank b stands in row b / 2 and column b % 2 of the top, and its disp_ window is at mid-height.
# The nearer bank of a row takes the span below the window's centre, the farther one the span above.
set channel_span 12.0
for {set bank 0} {$bank < 4} {incr bank} {
    set names {}
    foreach {pattern width} {disp_valid* 1 disp_credit* 1 disp_data* 43} {
        foreach name [port_names $pattern] {
            regexp {\[([0-9]+)\]$} [string map {\\ ""} $name] -> bit
            if {$bit / $width == $bank} {
                lappend names $name
            }
        }
    }
    set centre [expr {($bank / 2) * ($bank_die_height + $channel_y) + $bank_die_height / 2}]
    set low [expr {$bank % 2 ? $centre : $centre - $channel_span}]
    set_io_pin_constraint -region right:$low-[expr {$low + $channel_span}] -pin_names $names -group
}

# Place clock, test, configuration and status pins on the north edge
set_io_pin_constraint -region top:$core_margin-[expr {$die_width - $core_margin}] \
    -pin_names [port_names {clk rst_n test_mode scan_en scan_in* scan_out* cfg_* sts_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
