# Clock net loaded past its slew

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

# Find a net from a tree buffer to register clock pins
set leaf ""
foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf $net
            break
        }
    }
    if {$leaf != ""} {
        break
    }
}
if {$leaf == ""} {
    error "make_bad_clock: no clock net that reaches a register"
}

# Hang buffer inputs on it at the far corner of the core
set core [$block getCoreArea]
for {set index 0} {$index < 200} {incr index} {
    set inst [odb::dbInst_create $block $master clock_load$index]
    $inst setLocation [expr {[$core xMax] - 5000 - ($index % 10) * 2000}] [expr {[$core yMax] - 5000 - ($index / 10) * 1080}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $leaf
}
write_db $::env(TARGET_DB)
puts "make_bad_clock: 200 buffer inputs added to [$leaf getName] in $::env(TARGET_DB)"
