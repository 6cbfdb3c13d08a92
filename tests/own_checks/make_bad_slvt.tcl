# Cells swapped to SLVT

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every second logic cell that has an SLVT twin
set swapped 0
set position 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr position
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$position % 2 == 0 && $twin != "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
write_db $::env(TARGET_DB)
puts "make_bad_slvt: $swapped cells swapped to SLVT in $::env(TARGET_DB)"
