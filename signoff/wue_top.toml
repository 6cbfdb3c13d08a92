include = "signoff/wue_top.limits.toml"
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

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops in the floorplan stage and the chains are stitched after global placement"
