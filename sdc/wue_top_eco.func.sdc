# wue_top functional mode, ECO revision

# Constraints of the base revision
source sdc/wue_top.func.sdc

# Hold margin and transition limit of the ECO revision
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
set_max_transition 120 [current_design]
