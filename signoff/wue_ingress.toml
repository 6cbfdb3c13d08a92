include = ["signoff/wue_ingress.limits.toml", "signoff/wue_ingress.common.toml"]
design = "designs/wue_ingress.json"

[files]
synth = "build/wue_ingress/1_synth.v"
odb = "build/wue_ingress/6_final.odb"
gds = "build/wue_ingress/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/wue_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wue_ingress.shift.sdc"]
