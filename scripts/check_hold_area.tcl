# Hold buffer area

set level $::env(LEVEL)
set limit 10.0
if {![file exists $::env(CHECK_DB)]} {
    puts "check_hold_area: FAIL $level, $::env(CHECK_DB) not found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_hold_area: $level from $::env(CHECK_DB)"

# Split the standard-cell area
# repair_timing -hold names every buffer it inserts holdN, so a hold buffer is an instance whose whole
# name is hold followed by digits. Registers such as u_clocking.hold[0] do not match.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr left_out
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        dict incr hold_masters $name
        set hold_area [expr {$hold_area + $area}]
    }
}
puts "check_hold_area: looked for instances named hold followed by digits (repair_timing -hold)"
puts "check_hold_area: left out $left_out fill, tap and decap cells, macros and partitions"
dict for {name count} $hold_masters {
    puts "check_hold_area: $count x $name"
}
set not_buffers [lsearch -all -inline -not -regexp [dict keys $hold_masters] {^(BUF|HB)}]
if {[llength $not_buffers] > 0} {
    puts "check_hold_area: note that $not_buffers are not buffers but are counted as named"
}
if {$cell_area <= 0} {
    puts "check_hold_area: FAIL $level, no standard cells found"
    exit 1
}

# Hold the share of area to the limit
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "check_hold_area: %s %s, %d hold buffers of %.1f um2, %.2f%% of %.1f um2 standard-cell area, limit %.0f%%" \
    $verdict $level $hold_count $hold_area $share $cell_area $limit]
exit [expr {$verdict == "PASS" ? 0 : 1}]
