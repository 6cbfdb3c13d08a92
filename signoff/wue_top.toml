include = ["signoff/wue_top.limits.toml", "signoff/wue_top.bumps.toml", "signoff/wue_top.common.toml"]
design = "designs/wue_top.json"
patience = 4

[files]
synth = "build/wue_top/1_synth.v"
odb = "build/wue_top/6_final.odb"
gds = "build/wue_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/wue_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wue_top.shift.sdc"]

# Partitions hardened once and placed as blocks
[[macro]]
name = "wue_bank"
lef = "build/wue_bank/views/wue_bank.lef"
gds = "build/wue_bank/6_final.gds"
lib = { slow = "build/wue_bank/views/wue_bank.SS.lib", typical = "build/wue_bank/views/wue_bank.TT.lib", fast = "build/wue_bank/views/wue_bank.FF.lib" }

[[macro]]
name = "wue_ingress"
lef = "build/wue_ingress/views/wue_ingress.lef"
gds = "build/wue_ingress/6_final.gds"
lib = { slow = "build/wue_ingress/views/wue_ingress.SS.lib", typical = "build/wue_ingress/views/wue_ingress.TT.lib", fast = "build/wue_ingress/views/wue_ingress.FF.lib" }
