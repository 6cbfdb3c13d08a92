# Bump feed points of the top

# Bumps of each rail stand on a 50 um grid, VSS offset by half a pitch in
# both directions from VDD. Each 16 um pad feeds the M9 straps of its rail
# under it at points 4 um apart along each strap.
set pitch 50.0
set pad 16.0
set step 4.0
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Collect the M9 straps of each rail
proc straps {net_name} {
    global block dbu
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] != "M9"} {
                continue
            }
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $boxes
}

# Place the points of every pad that lies inside the die
puts "# feed points written by scripts/bump_sources.tcl from the top's power grid"
foreach net {VDD VSS} offset [list [expr {$pitch / 2}] $pitch] {
    set boxes [straps $net]
    if {[llength $boxes] == 0} {
        error "bump_sources: no M9 straps on $net"
    }
    set points {}
    for {set cx $offset} {$cx + $pad / 2 <= $width} {set cx [expr {$cx + $pitch}]} {
        for {set cy $offset} {$cy + $pad / 2 <= $height} {set cy [expr {$cy + $pitch}]} {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
                if {$horizontal} {
                    set y [expr {($y0 + $y1) / 2}]
                    if {abs($y - $cy) > $pad / 2} { continue }
                    for {set x [expr {$cx - $pad / 2}]} {$x <= $cx + $pad / 2} {set x [expr {$x + $step}]} {
                        if {$x >= $x0 && $x <= $x1} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
                    }
                } else {
                    set x [expr {($x0 + $x1) / 2}]
                    if {abs($x - $cx) > $pad / 2} { continue }
                    for {set y [expr {$cy - $pad / 2}]} {$y <= $cy + $pad / 2} {set y [expr {$y + $step}]} {
                        if {$y >= $y0 && $y <= $y1} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
                    }
                }
            }
        }
    }
    puts "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
