include = ["signoff/wue_bank.limits.toml", "signoff/wue_bank.common.toml"]
design = "designs/wue_bank.json"

[files]
synth = "build/wue_bank/1_synth.v"
odb = "build/wue_bank/6_final.odb"
gds = "build/wue_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/wue_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wue_bank.shift.sdc"]
