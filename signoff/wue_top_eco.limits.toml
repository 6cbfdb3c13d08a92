kind = "block"
kit = "asap7"
# planned size: twice the level's own cell estimate
cells = 18000

# static IR drop, this level's share of 3% per rail
[limits]
ir_drop_pct = 2.5

# transition limit of the ECO revision and longest bound on a crossing
[timing]
max_slew_ns = 0.120
max_delay_ns = 1.0

# core clock, 900 MHz at SS with OCV, hold margin of the ECO revision
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# APB clock, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# gradient link from the adjacent router
[[timing.port]]
name = ["grad_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# egress link to tile memory
[[timing.port]]
name = ["wout_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# APB slave and its interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# port drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# signal and supply layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full rate, four pairs per cycle, from the sustained segment of the workload
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 3990
