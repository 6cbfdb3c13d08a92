# Kit and macro views

# Read the technology, cell, macro and partition LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}

# Silence the kit's known timing-group warning
suppress_message STA 1212

# Read Liberty for the corner in hand, SS unless CORNER names another.
# The macro has a typical view only, and it stands in at every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach library [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] {
    read_liberty $library
}
