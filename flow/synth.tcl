# Level synthesis

yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)

# Read cell and macro views at SS
set libraries [concat $::env(LIB_FILES_SS) $::env(RAM_LIB)]
foreach library $libraries {
    read_liberty -lib $library
}

# Read the top's partitions by their ports alone
set rtl_files $::env(RTL_FILES)
foreach module $::env(SYNTH_BLACKBOXES) {
    read_verilog -lib rtl/$module.v
    set rtl_files [lsearch -all -inline -exact -not $rtl_files rtl/$module.v]
}

# Read the RTL
set apart $::env(SYNTH_MAP_APART)
if {[llength $apart] > 0} {
    read_slang --top $level --best-effort-hierarchy {*}$rtl_files
} else {
    read_slang --top $level {*}$rtl_files
}
hierarchy -check -top $level

# Keep some modules whole until they are mapped
# The mapper recovers area on every path of a module up to the depth of its
# slowest cone, so these are mapped apart from the deep loops around them.
foreach module $apart {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Elaborate, flatten and map to generic gates. Registers stay out of
# memory read ports so that they keep their RTL names.
synth -top $level -flatten -nordff -noabc -run :check

# Name flip-flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Gate the clocks of enabled registers, where the level infers gates at all
if {$::env(CLOCK_GATE_MIN_FLOPS) > 0} {
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
}

# Map flip-flops on the first threshold voltage
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}
set flop_library [lsearch -inline -glob $::env(LIB_FILES_SS) *_SEQ_*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# Map logic for delay at the clock period
set tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach library $::env(LIB_FILES_SS) {
    lappend liberty_args -liberty $library
}
setundef -zero

# Keep SLVT out of mapping
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(CLOCK_PERIOD) -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args -dont_use *_ASAP7_75t_SL

# Flatten the mapped modules
setattr -mod -unset keep_hierarchy
flatten

# Tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

# Check and report
check -assert -mapped
set stat_args {}
foreach library $libraries {
    lappend stat_args -liberty $library
}
tee -o $build/1_synth.stat stat {*}$stat_args

set cells [llength [split [string trim [tee -q -s result.string select -list $level/t:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list $level/t:DFF*]] "\n"]]
set gates [llength [split [string trim [tee -q -s result.string select -list $level/t:ICG*]] "\n"]]
set slvt [string trim [tee -q -s result.string select -list $level/t:*_ASAP7_75t_SL]]
set slvt [expr {$slvt eq "" ? 0 : [llength [split $slvt "\n"]]}]
set summary [open $build/1_synth.stat a]
puts $summary "\nsummary $level: cells $cells flops $flops clock_gates $gates slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $summary

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
