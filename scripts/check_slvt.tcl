# SLVT share of the standard cells

set level $::env(LEVEL)
set limit 35.0
if {![file exists $::env(CHECK_DB)]} {
    puts "check_slvt: FAIL $level, $::env(CHECK_DB) not found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_slvt: $level from $::env(CHECK_DB)"

# Count cells by flavour
# Fill, tap and decap cells carry no logic and are left out, as are row memories and partitions.
set counts [dict create SL 0 L 0 R 0]
set areas [dict create SL 0.0 L 0.0 R 0.0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts "check_slvt: left out $physical fill, tap and decap cells and $macros macros or partitions"
if {[llength $unknown] > 0} {
    puts "check_slvt: FAIL $level, [llength $unknown] cells of no known flavour ([lrange [lsort -unique $unknown] 0 4])"
    exit 1
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
set total_area [expr {[dict get $areas SL] + [dict get $areas L] + [dict get $areas R]}]
if {$total == 0} {
    puts "check_slvt: FAIL $level, no standard cells found"
    exit 1
}
foreach flavour {SL L R} {
    puts [format "check_slvt: %-2s %7d cells %5.1f%%, %9.1f um2 %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
        [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

# Hold the share of cells to the limit
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "check_slvt: %s %s, SLVT %.1f%% of %d standard cells (%d), limit %.0f%%" \
    $verdict $level $share $total [dict get $counts SL] $limit]
exit [expr {$verdict == "PASS" ? 0 : 1}]
