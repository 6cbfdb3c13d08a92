# Standard-cell power of one workload segment

set segment $::env(POWER_SEGMENT)
set vcd $::env(POWER_VCD)
set title "idle power $segment"
set load_only 1
source scripts/flat_timing.tcl

# Read the clocks of the functional mode
read_sdc sdc/wue_top.func.sdc
set_propagated_clock [all_clocks]

# Annotate the segment's activity
if {![file readable $vcd]} {
    stop "no activity dump $vcd"
}
read_vcd -scope wue_tb/dut $vcd
progress "activity of $vcd read"

# Report power by group
set report $reports/idle_power.$segment.rpt
set channel [open $report w]
puts $channel "Power of wue_top in the $segment segment at $corner, $parasitics, activity from $vcd"
close $channel
report_activity_annotation >> $report
sta::redirect_string_begin
report_power -digits 6
set power_text [sta::redirect_string_end]
set channel [open $report a]
puts $channel $power_text
close $channel

# Add up the standard cells, everything but the row memories
# report_power gives internal, switching, leakage and total in W for each group.
set groups {}
foreach line [split $power_text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        stop "no $group line in the power report"
    }
}
set cells 0.0
foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + [lindex [dict get $groups $group] 3]}]
}
if {[dict exists $groups Pad]} {
    set cells [expr {$cells + [lindex [dict get $groups Pad] 3]}]
}
set macros [lindex [dict get $groups Macro] 3]
progress "report written to $report, [peak_memory]"
puts [format "%s: standard cells %.6e W, row memories %.6e W, %s" $title $cells $macros $parasitics]
exit 0
