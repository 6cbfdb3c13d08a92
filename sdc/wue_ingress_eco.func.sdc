# wue_ingress functional mode, ECO revision

# Constraints of the base revision
source sdc/wue_ingress.func.sdc

# Hold margin and transition limit of the ECO revision
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 120 [current_design]
