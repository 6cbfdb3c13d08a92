{
 "top": "wue_top",
 "files": [
  "rtl/wue_bank.v",
  "rtl/wue_bank_adam.v",
  "rtl/wue_bank_clocking.v",
  "rtl/wue_bank_lfsr.v",
  "rtl/wue_bank_out_fifo.v",
  "rtl/wue_bank_params.v",
  "rtl/wue_bank_queue.v",
  "rtl/wue_bank_round.v",
  "rtl/wue_bank_rsqrt.v",
  "rtl/wue_bank_rsqrt_table.v",
  "rtl/wue_bank_tracker.v",
  "rtl/wue_clock_gate.v",
  "rtl/wue_fp32_add.v",
  "rtl/wue_fp32_csa.v",
  "rtl/wue_fp32_leading_zeros.v",
  "rtl/wue_fp32_mul.v",
  "rtl/wue_fp32_prefix_add.v",
  "rtl/wue_ingress.v",
  "rtl/wue_ingress_channel.v",
  "rtl/wue_ingress_count4.v",
  "rtl/wue_ingress_decode.v",
  "rtl/wue_ingress_link.v",
  "rtl/wue_ingress_window_data.v",
  "rtl/wue_ingress_window_tag.v",
  "rtl/wue_sram_1r1w.v",
  "rtl/wue_sync.v",
  "rtl/wue_top.v",
  "rtl/wue_top_apb.v",
  "rtl/wue_top_config.v",
  "rtl/wue_top_egress.v",
  "rtl/wue_top_handshake.v",
  "rtl/wue_top_lane.v",
  "rtl/wue_top_reset.v",
  "rtl/wue_top_status.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "wue_tb",
  "files": [
   "tb/wue_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hot",
   "+test=random",
   "+test=window",
   "+test=bursts",
   "+test=steps",
   "+test=special",
   "+test=backpressure",
   "+test=errors",
   "+test=resets",
   "+test=protocol",
   "+test=interrupts"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/wue_model.py",
 "macros": [
  "fakeregfile_128x64",
  "wue_bank",
  "wue_ingress"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "sdc/wue_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ]
}
