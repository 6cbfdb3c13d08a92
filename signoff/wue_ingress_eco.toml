include = ["signoff/wue_ingress_eco.limits.toml", "signoff/wue_ingress.common.toml"]
design = "designs/wue_ingress.json"

[files]
synth = "build/wue_ingress/1_synth.v"
odb = "build/wue_ingress_eco/6_final.odb"
gds = "build/wue_ingress_eco/6_final.gds"

# The ECO revision changes the routed database of the base revision
[frozen]
start = "build/wue_ingress/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The ECO moves at most 2% of the instances
[[goal]]
figure = "moved_pct"
value = "100 * cells_moved / placed_cells"
max = 2.0

[[mode]]
name = "func"
sdc = ["sdc/wue_ingress_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wue_ingress_eco.shift.sdc"]
