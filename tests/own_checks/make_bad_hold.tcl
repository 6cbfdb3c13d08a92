# Extra hold buffers

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]

# Add buffers named as hold repair names them until they pass 12% of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
        set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu}]
    }
}
set buffer_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
set count [expr {int(ceil(0.12 * $cell_area / (1 - 0.12) / $buffer_area))}]
for {set index 1} {$index <= $count} {incr index} {
    odb::dbInst_create $block $master hold$index
}
write_db $::env(TARGET_DB)
puts "make_bad_hold: $count hold buffers added to $::env(TARGET_DB)"
