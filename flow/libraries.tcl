# Timing libraries

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Silence the kit's known Liberty warnings
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Read cells, macros and partitions at one corner
# The row memory has a typical view only, so its view serves every corner.
foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] {
    read_liberty $lib
}
