# Top floorplan

# Keep rows a row's height from the partitions
# A row that abuts a partition puts its followpin rail 9 nm into the partition's
# obstruction, which sign-off reads as a short.
set macro_halo 0.27
set channel_x $::env(TOP_CHANNEL_X)
set channel_y $::env(TOP_CHANNEL_Y)
set strip_utilization [expr {$::env(TOP_STRIP_UTILIZATION) / 100.0}]
set channel_limit 12.0
set aspect 1.5

# Find the partitions
set ingress ""
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        wue_ingress { set ingress $inst }
        wue_bank { lappend banks [$inst getName] }
    }
}
if {$ingress == "" || [llength $banks] != 4} {
    error "floorplan: expected one wue_ingress and four wue_bank instances"
}
set bank_insts {}
foreach name [lsort -dictionary $banks] {
    lappend bank_insts [$block findInst $name]
}
set banks $bank_insts
set ingress_width [expr {[[$ingress getMaster] getWidth] / double($dbu)}]
set ingress_height [expr {[[$ingress getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Size the die as a 3:2 rectangle around the partitions
# The north strip takes the height that the shape leaves above the bank rows, and the die grows if
# the strip would hold the top's own cells above its utilization. A port channel as wide as the
# others lies west of the ingress for the gradient ports' buffers.
set core_width [expr {ceil(($ingress_width + 3 * $channel_x + 2 * $bank_width) / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set array_height [expr {max(2 * $bank_height + $channel_y, $ingress_height) + $channel_y}]
set strip_height [expr {max($die_width / $aspect - 2 * $core_margin - $array_height, $cell_area / $strip_utilization / $core_width)}]
set core_height [expr {ceil(($array_height + $strip_height) / $y_grid) * $y_grid}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set strip_low [expr {$core_margin + $array_height}]
set strip_high [expr {$die_height - $core_margin}]
puts [format "floorplan: north strip %.2f um tall, %.1f%% of it for the top's own cells, aspect %.3f" \
    [expr {$strip_high - $strip_low}] [expr {100.0 * $cell_area / ($core_width * ($strip_high - $strip_low))}] \
    [expr {$die_width / $die_height}]]

# Place the ingress column on the west and the banks in two rows east of it
# Bank b stands in row b / 2 and column b % 2. Every partition stays in R0, because a mirrored bank
# would turn its disp_ pins or its north pins away from the ingress and the strip.
set ingress_x [expr {$core_margin + $channel_x}]
place_macro -macro_name [$ingress getName] -location [list $ingress_x $core_margin] -orientation R0
$ingress setPlacementStatus FIRM
foreach bank $banks index {0 1 2 3} {
    set x [expr {$ingress_x + $ingress_width + $channel_x + ($index % 2) * ($bank_width + $channel_x)}]
    set y [expr {$core_margin + ($index / 2) * ($bank_height + $channel_y)}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
    $bank setPlacementStatus FIRM
}

# Measure the channels
# Each partition is measured to its nearest neighbours on the east and on the north, and a partition
# with none on the north is measured to the strip.
set partitions [concat [list $ingress] $banks]
set channels {}
set channel_errors 0
foreach first $partitions {
    set a [$first getBBox]
    set facing {}
    foreach second $partitions {
        set b [$second getBBox]
        if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax]} {
            lappend facing [list east [expr {[$b xMin] - [$a xMax]}] [$second getName] \
                [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]]
        }
        if {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax]} {
            lappend facing [list north [expr {[$b yMin] - [$a yMax]}] [$second getName] \
                [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]]
        }
    }
    if {[lsearch -index 0 $facing north] < 0} {
        set strip_edge [expr {round($strip_low * $dbu)}]
        lappend facing [list north [expr {$strip_edge - [$a yMax]}] strip [list [$a xMin] [$a yMax] [$a xMax] $strip_edge]]
    }
    foreach side {north east} {
        set sided [lsort -integer -index 1 [lsearch -all -inline -index 0 $facing $side]]
        foreach entry $sided {
            lassign $entry side gap name box
            if {$gap > [lindex $sided 0 1]} {
                continue
            }
            lappend channels $box
            set gap [expr {$gap / double($dbu)}]
            puts [format "floorplan: channel %s to %s %.3f um" [$first getName] $name $gap]
            if {$gap > $channel_limit} {
                puts [format "floorplan: FAIL channel %s to %s is wider than %.1f um" [$first getName] $name $channel_limit]
                incr channel_errors
            }
        }
    }
}
if {$channel_errors > 0} {
    error "floorplan: $channel_errors channels over $channel_limit um"
}
set ingress_box [$ingress getBBox]
lappend channels [list [expr {round($core_margin * $dbu)}] [$ingress_box yMin] [$ingress_box xMin] [$ingress_box yMax]]
puts [format "floorplan: port channel west of %s %.3f um" [$ingress getName] $channel_x]

# Keep the top's own logic out of the channels during global placement
# The channel rows stay for the repeaters that repair inserts on wires between partitions. The
# placement stage removes these partial blockages before repair, as it does the banks' hold room.
foreach box $channels {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity 10
}

# Place each gradient pin level with its ingress pin
# The link passes straight into the ingress, so each wire crosses only the core margin on M4.
set aligned 0
foreach port [port_names {grad_valid grad_ready grad_last grad_data*}] {
    set net [[$block findBTerm $port] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] == $ingress} {
            set target [$iterm getBBox]
        }
    }
    if {$target == ""} {
        error "floorplan: $port does not reach [$ingress getName]"
    }
    set y [expr {([$target yMin] + [$target yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M4 -location [list 0 $y] \
        -pin_size [list [expr {[$target dx] / double($dbu)}] [expr {[$target dy] / double($dbu)}]] \
        -force_to_die_boundary
    incr aligned
}
puts "floorplan: $aligned gradient pins level with the ingress"

# Place clocks, resets, test and APB pins at the west end of the strip
set_io_pin_constraint -region left:$strip_low-$strip_high \
    -pin_names [port_names {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out* apb_* irq}]

# Place each egress lane above its bank column's out_ pins
# Lane k carries bank k, so lanes 0 and 2 sit over the west column and lanes 1 and 3 over the east
# one. The handshake pins join lane 0.
proc pin_centre_x {inst pattern} {
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            if {$low == "" || [$box xMin] < $low} { set low [$box xMin] }
            if {$high == "" || [$box xMax] > $high} { set high [$box xMax] }
        }
    }
    return [expr {($low + $high) / 2.0}]
}
set lane_width 48
set pin_pitch [expr {4 * 0.048}]
set span [expr {2 * ($lane_width + 2) * $pin_pitch + 4.0}]
foreach column {0 1} {
    set names {}
    foreach lane [list $column [expr {$column + 2}]] {
        if {$lane == 0} {
            lappend names {*}[port_names {wout_valid wout_ready}]
        }
        foreach name [port_names wout_data*] {
            regexp {\[([0-9]+)\]$} [string map {\\ ""} $name] -> bit
            if {$bit / $lane_width == $lane} {
                lappend names $name
            }
        }
    }
    set centre [expr {[pin_centre_x [lindex $banks $column] out_data*] / double($dbu)}]
    set low [expr {max($core_margin, $centre - $span / 2)}]
    set high [expr {min($die_width - $core_margin, $centre + $span / 2)}]
    set_io_pin_constraint -region top:$low-$high -pin_names $names -group -order
    puts [format "floorplan: egress lanes %d and %d on the north edge at %.1f to %.1f um" \
        $column [expr {$column + 2}] $low $high]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
