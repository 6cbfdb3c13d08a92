# Constraint modes

# Read an SDC and fail on any name that matches nothing
proc read_sdc_checked {file} {
    sta::redirect_string_begin
    read_sdc $file
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
    if {$unmatched > 0} {
        error "FAIL $unmatched constraints in $file match nothing"
    }
}

# Read a mode's constraints on the built tree
# Port budgets count from the mean clock arrival, which the SDC reads once the tree exists.
# OpenSTA adds each SDC to what is loaded, so a session reads shift before func: the shift
# constraints set every value that the functional ones set, and their exceptions are a subset,
# whereas read after func they would keep its hold false paths on rst_n and presetn.
proc read_mode {mode} {
    if {$mode == "shift" && [info exists ::loaded_mode] && $::loaded_mode == "func"} {
        error "modes: shift mode read after the functional constraints"
    }
    set ::clock_tree_built 1
    read_sdc_checked $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    set ::loaded_mode $mode
}

# Repair hold in one mode
# Each mode holds scan_en and test_mode by case analysis, so the shift paths
# into the scan inputs are repaired without timing the enables themselves.
proc repair_hold_mode {mode margin} {
    read_mode $mode
    puts "repair hold in $mode mode"
    repair_timing -hold -hold_margin $margin -max_buffer_percent 10
}

# Repair slew and load with the test controls freed
# Case analysis hides their nets from repair, and scan_en reaches every flop.
# A level that sets REPAIR_SLEW_MARGIN repairs slew to that many percent below the limit.
proc repair_design_free_test {} {
    set test_ports [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $test_ports
    if {[info exists ::env(REPAIR_SLEW_MARGIN)] && $::env(REPAIR_SLEW_MARGIN) != ""} {
        repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
    } else {
        repair_design
    }
    set_case_analysis 0 $test_ports
}
