# wue_top functional mode

# Core clock
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 5 [get_clocks pclk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Root clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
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
set apb [at_mean_arrival pclk]

# Gradient link
set_input_delay {*}$core -max 445 [get_ports {grad_valid grad_last grad_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {grad_valid grad_last grad_data[*]}]
set_output_delay {*}$core -max 445 [get_ports grad_ready]
set_output_delay {*}$core -min 0 [get_ports grad_ready]

# Egress link
set_input_delay {*}$core -max 500 [get_ports wout_ready]
set_input_delay {*}$core -min 0 [get_ports wout_ready]
set_output_delay {*}$core -max 500 [get_ports {wout_valid wout_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {wout_valid wout_data[*]}]

# APB slave and interrupt
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# Test ports at 40% of their clock's period. Chains 0 to 3 shift on clk and
# chain 4 on pclk.
set core_test [expr {0.4 * $period}]
set apb_test [expr {0.4 * $apb_period}]
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max $core_test $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $core_test $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$apb -max $apb_test [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max $apb_test [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]

# Asynchronous resets. Each enters a two-flop synchronizer in its own
# domain. The zero input delay only gives OpenSTA a start for the bound.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n is asynchronous, so its wire to the synchronizer is bounded instead of timed to clk
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock at the pin, so hold is not checked
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous, so its wire to the synchronizer is bounded instead of timed to pclk
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock at the pin, so hold is not checked
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# clk to pclk passes only synchronizers and held handshake data, so its wire is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk passes only synchronizers and held handshake data, so its wire is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are asynchronous, so hold between them is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk and clk are asynchronous, so hold between them is not checked
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
