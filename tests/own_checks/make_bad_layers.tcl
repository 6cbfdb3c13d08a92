# Signal wires on chosen layers

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set x [expr {[$core xMin] + 2000}]
set y [expr {[$core yMin] + 2000}]

# Route a few signal nets with one straight wire each, on M2 to M5 and on the layers given
set layers [concat {M2 M3 M4 M5} $::env(EXTRA_LAYERS)]
set encoder [odb::dbWireEncoder]
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] != "SIGNAL" || [$net getWire] != "NULL"} {
        continue
    }
    set layer [$tech findLayer [lindex $layers $index]]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {$y + $index * 1000}]
    $encoder addPoint [expr {$x + 4000}] [expr {$y + $index * 1000}]
    $encoder end
    puts "make_bad_layers: [$net getName] on [$layer getName]"
    incr index
    if {$index == [llength $layers]} {
        break
    }
}
write_db $::env(TARGET_DB)
puts "make_bad_layers: wrote $::env(TARGET_DB)"
