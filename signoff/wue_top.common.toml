# wue_top: sign-off settings of both revisions

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops in the floorplan stage and the chains are stitched after global placement"

# Crossings between pclk and clk (Parotia-WUE implementation plan, Clocks and modes: Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl[0]", "u_apb.snap_ack", "u_apb.u_commit.req", "u_apb.u_row.req", "u_config.commit_ack", "u_config.row_ack", "u_status.core_ready", "u_status.snap_req"]
reason = "request and acknowledge of the commit, row-access and snapshot handshakes, CTRL.HALT and the core-ready level, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
reason = "rst_n is asynchronous at the pin and enters the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage1", "u_reset.u_apb_sync.stage2"]
reason = "presetn is asynchronous at the pin and enters the APB domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.row_write", "u_apb.beta1", "u_apb.beta2", "u_apb.c1", "u_apb.c2", "u_apb.eps", "u_apb.lr", "u_apb.row_moments", "u_apb.row_weight", "u_apb.row_index"]
to = ["u_config.cfg_op", "u_config.cfg_data", "u_config.bank", "u_config.cfg_addr"]
reason = "commit and row-access data held by the APB side while its request is up; the core side captures it when it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_data", "u_config.row_fault"]
to = ["u_apb.row_moments", "u_apb.row_weight", "u_apb.row_error"]
reason = "row-read data and fault held by the core side while its acknowledge is up, because the loader takes no row request and no commit until that acknowledge has fallen. The APB side captures them when it sees the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status.snap_data"]
to = ["u_apb.error_count", "u_apb.irq_status", "u_apb.snap_drained", "u_apb.snap_halted", "u_apb.step_count"]
reason = "status snapshot held stable by the core side while the APB side captures it on the synchronized snapshot request, and through a core reset except for its two event bits. A core reset that acts while a capture is in flight can therefore lose that snapshot's events. The APB side clears the captured counts and flags while the synchronized core-ready level is low"
