# wue_ingress: sign-off settings of both revisions

# Returned credits keep 60% of the period inside, see doc/plan.rst
[[timing.port]]
name = ["disp_credit*"]
modes = ["func"]
input_ns = [0.0, 0.4444]

# Outputs that wake another partition keep 20% inside
[[timing.port]]
name = ["disp_valid*"]
modes = ["func"]
output_ns = [0.0, 0.8888]

# Partition port budgets: 60% of the period outside, see doc/flow.rst
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.6666]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The bench around the ingress holds the banks and their row memories
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops in the floorplan stage and the chains are stitched after global placement"
