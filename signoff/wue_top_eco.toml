include = ["signoff/wue_top_eco.limits.toml", "signoff/wue_top.bumps.toml", "signoff/wue_top.common.toml"]
design = "designs/wue_top.json"
patience = 4

[files]
synth = "build/wue_top/1_synth.v"
odb = "build/wue_top_eco/6_final.odb"
gds = "build/wue_top_eco/6_final.gds"

# The ECO revision changes the routed database of the base revision
[frozen]
start = "build/wue_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The ECO moves at most 2% of the instances
[[goal]]
figure = "moved_pct"
value = "100 * cells_moved / placed_cells"
max = 2.0

[[mode]]
name = "func"
sdc = ["sdc/wue_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wue_top_eco.shift.sdc"]

# Partitions hardened once and placed as blocks, in their ECO revision
[[macro]]
name = "wue_bank"
lef = "build/wue_bank_eco/views/wue_bank.lef"
gds = "build/wue_bank_eco/6_final.gds"
lib = { slow = "build/wue_bank_eco/views/wue_bank.SS.lib", typical = "build/wue_bank_eco/views/wue_bank.TT.lib", fast = "build/wue_bank_eco/views/wue_bank.FF.lib" }

[[macro]]
name = "wue_ingress"
lef = "build/wue_ingress_eco/views/wue_ingress.lef"
gds = "build/wue_ingress_eco/6_final.gds"
lib = { slow = "build/wue_ingress_eco/views/wue_ingress.SS.lib", typical = "build/wue_ingress_eco/views/wue_ingress.TT.lib", fast = "build/wue_ingress_eco/views/wue_ingress.FF.lib" }
