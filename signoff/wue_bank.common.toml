# wue_bank: sign-off settings of both revisions

# Root gate wake inputs keep 60% of the period inside, see doc/plan.rst
[[timing.port]]
name = ["disp_valid", "out_credit", "cfg_valid"]
modes = ["func"]
input_ns = [0.0, 0.4444]

# Outputs that wake another partition keep 20% inside
[[timing.port]]
name = ["disp_credit"]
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

# Registers that hold a constant, which synthesis removes: the sign and the

# lowest exponent bit of the square g*g, the sign and fixed exponent bits of

# t/2 in the Newton step, and the top bits of the halved square
[[retimed]]
registers = ["u_adam.u_gradient_square.stage1_exp[0]", "u_adam.u_rsqrt.u_half_t.stage1_sign",
    "u_adam.u_rsqrt.u_half_t.stage1_exp[*]", "u_adam.u_rsqrt.half_square[*]"]
reason = "synthesis removes registers whose next state is a constant"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops in the floorplan stage and the chains are stitched after global placement"
