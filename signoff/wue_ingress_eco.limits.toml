kind = "block"
kit = "asap7"
# planned size: twice the level's own cell estimate
cells = 42000

# static IR drop, this level's share of 3% per rail
[limits]
ir_drop_pct = 0.5

# maximum transition of the ECO revision
[timing]
max_slew_ns = 0.120

# core clock, 900 MHz at SS with OCV, hold margin of the ECO revision
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# signal and supply layers
[routing]
top_layer = "M5"
top_supply_layer = "M5"

