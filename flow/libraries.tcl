# Timing libraries

# Silence the kit's known Liberty warnings
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Read cells, macros and partitions at one corner, or at each of CORNERS
# The row memory has a typical view only, so its view serves every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] == 1} {
    foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
}
