# Transition ECO on the routed database, applying the swaps

set level $::env(LEVEL)
set build_dir $::env(BUILD)
read_db $build_dir/6_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed instance to its twin
set swap_file [open $build_dir/6_3_eco_swaps.txt]
set count 0
foreach line [split [read $swap_file] "\n"] {
    if {$line == ""} {
        continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst == "NULL" || $master == "NULL"} {
        error "eco: FAIL cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swap_file
write_db $build_dir/6_3_eco.odb
puts "eco: $count swaps applied, $level written"
