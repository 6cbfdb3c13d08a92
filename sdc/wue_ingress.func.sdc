# wue_ingress functional mode

# Core clock
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Root clock gate follows its enable in functional mode
set_case_analysis 0 [get_ports test_mode]

# Port drive and load. Views for the top are written with skip_driving_cell
# set, because write_timing_model adds the driver into every arc.
if {![info exists ::skip_driving_cell] || !$::skip_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 160 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Partition ports, registered inside. Each partition keeps 40% of the period
# on its side of a path, which leaves 20% for the wire in the top.
set outside [expr {0.6 * $period}]
set_input_delay {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Gradient link hold
# The top wires the link from its own ports straight to these pins, timed
# from its own mean arrival, and a port register here may clock up to 30 ps
# after this level's mean. The link inputs keep that much hold inside.
set link_hold -30
set_input_delay {*}$core -min $link_hold [get_ports {grad_valid grad_last grad_data[*]}]

# Root gate wake signals
# Returned credits reach the enable of the root clock gate from their port
# register, and the bank drives them from a flop at once, so the pair keeps
# 20% in the bank and 60% here.
set wake_outside [expr {0.4 * $period}]
set_input_delay {*}$core -max $wake_outside [get_ports {disp_credit[*]}]
set wake_sender_outside [expr {0.8 * $period}]
set_output_delay {*}$core -max $wake_sender_outside [get_ports {disp_valid[*]}]
