# wue_top scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 5 [get_clocks pclk]

# Scan flops take scan data and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Root clock gates held open for shift
set_case_analysis 1 [get_ports test_mode]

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

# Every port at half the shift period, on the clock of its domain
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[4]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[4]}]
set core_inputs [get_ports {rst_n grad_valid grad_last grad_data[*] wout_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {grad_ready wout_valid wout_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between clk and pclk
# clk to pclk passes only synchronizers and held handshake data, so its wire is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk passes only synchronizers and held handshake data, so its wire is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are asynchronous, so hold between them is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk and clk are asynchronous, so hold between them is not checked
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
