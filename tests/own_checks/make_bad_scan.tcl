# Chain with two scan inputs swapped

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Take the flops at two positions of chain 0
set chain_file [open $::env(CHAIN_FILE)]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^0 (10|20) (\S+)$} $line -> position name]} {
        dict set flops $position $name
    }
}
close $chain_file
# Match names without the escapes that the database keeps in bus bits
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain == [dict get $flops 10]} {
        set first $inst
    } elseif {$plain == [dict get $flops 20]} {
        set second $inst
    }
}
if {![info exists first] || ![info exists second]} {
    error "make_bad_scan: chain 0 flops not found in the database"
}

# Swap their scan inputs
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
write_db $::env(TARGET_DB)
puts "make_bad_scan: SI of [dict get $flops 10] and [dict get $flops 20] swapped in $::env(TARGET_DB)"
