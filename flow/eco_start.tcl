# Start of the ECO revision

# Remove the fill of the base revision's final database
read_db $::env(ECO_BASE_DB)
remove_fillers
set block [ord::get_db_block]
puts "eco_start: [llength [$block getInsts]] instances of [file tail $::env(ECO_BASE_DB)] without fill"

# Write the layout before extraction, which drops the router's patches
write_db $::env(BUILD)/6_3_eco.odb.new

# Extract the routed wires for the first round
source [file dirname [file normalize [info script]]]/libraries.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/6_3_eco_before.spef
file rename -force $::env(BUILD)/6_3_eco.odb.new $::env(BUILD)/6_3_eco.odb
puts "eco_start: $::env(LEVEL) written"
