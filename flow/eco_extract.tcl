# Extraction of a buffering ECO round, for the round after it

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database.

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set round $::env(ECO_ROUND)
read_db $build_dir/6_4_eco_$round.odb
source $flow_dir/libraries.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_4_eco_$round.spef.new

# Count the pins that the next round repairs, at SS with the test controls freed
source $flow_dir/modes.tcl
read_mode shift
read_spef $build_dir/6_4_eco_$round.spef.new
unset_case_analysis [get_ports -quiet {scan_en test_mode}]
set_max_transition $::env(ECO_SLEW_CHECK) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
puts -nonewline $text
set over [regexp -all -line {\(VIOLATED\)} $text]
puts "eco_extract: round $round, $over pins over $::env(ECO_SLEW_CHECK) ps at SS"
file rename -force $build_dir/6_4_eco_$round.spef.new $build_dir/6_4_eco_$round.spef
