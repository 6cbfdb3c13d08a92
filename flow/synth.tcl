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
read_slang --top $level {*}$rtl_files
hierarchy -check -top $level

# Elaborate, flatten and map to generic gates. Registers stay out of
# memory read ports so that they keep their RTL names.
synth -top $level -flatten -nordff -noabc -run :check

# Name flip-flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Gate the clocks of enabled registers
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flip-flops on the first threshold voltage
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}
set flop_library [lsearch -inline -glob $::env(LIB_FILES_SS) *_SEQ_*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# Map logic for delay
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

# Write the mapping script with the delay target
set target $::env(ABC_DELAY_TARGET)
set template [open $::env(FLOW_HOME)/scripts/abc_speed.script]
set script [read $template]
close $template
regsub -all -line {^(&nf|upsize -c|dnsize -c)$} $script "\\1 -D $target" script
set mapping [open $build/abc_speed.script w]
puts -nonewline $mapping $script
close $mapping

# Keep SLVT out of mapping
abc -script $build/abc_speed.script -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args -dont_use *_ASAP7_75t_SL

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
