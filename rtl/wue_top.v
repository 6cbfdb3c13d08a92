// Parotia-WUE top level

module wue_top (
    input  wire         clk,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         presetn,
    input  wire         grad_valid,
    output wire         grad_ready,
    input  wire         grad_last,
    input  wire [127:0] grad_data,
    output wire         wout_valid,
    input  wire         wout_ready,
    output wire [191:0] wout_data,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [4:0]   scan_in,
    output wire [4:0]   scan_out
);

    wire         apb_rst_n;
    wire         core_rst_n;
    wire         ingress_rst_n;
    wire [3:0]   bank_rst_n;

    wire [3:0]   disp_valid;
    wire [171:0] disp_data;
    wire [3:0]   disp_credit;
    wire [3:0]   out_valid;
    wire [187:0] out_data;
    wire [3:0]   out_credit;

    wire [3:0]   cfg_valid;
    wire [1:0]   cfg_op;
    wire [8:0]   cfg_addr;
    wire [63:0]  cfg_data;
    wire         cfg_set_loaded;
    wire         cfg_halt;

    wire         ingress_ready;
    wire         ingress_idle;
    wire         ingress_halted;
    wire [2:0]   ingress_drop;
    wire [3:0]   bank_ready;
    wire [3:0]   bank_idle;
    wire [3:0]   bank_marker;
    wire [3:0]   bank_rvalid;
    wire [255:0] bank_rdata;

    wire [3:0]   ingress_scan_out;
    wire [3:0]   bank0_scan_out;
    wire [3:0]   bank1_scan_out;
    wire [3:0]   bank2_scan_out;
    wire [3:0]   bank3_scan_out;

    wire [3:0]   marker_sent;
    wire         egress_empty;
    wire         core_ready;
    wire         halted;
    wire         drained;
    wire [3:0]   marker_retired;
    wire         snap_req;
    wire         snap_ack;
    wire [35:0]  snap_data;

    wire         ctrl_halt;
    wire         commit_req;
    wire         commit_ack;
    wire [191:0] params;
    wire         row_req;
    wire         row_ack;
    wire         row_fault;
    wire         row_write;
    wire [10:0]  row_index;
    wire [63:0]  row_value;

    // Resets
    wue_top_reset u_reset (
        .clk           (clk),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .apb_rst_n     (apb_rst_n),
        .core_rst_n    (core_rst_n),
        .ingress_rst_n (ingress_rst_n),
        .bank_rst_n    (bank_rst_n)
    );

    // Ingress partition
    wue_ingress u_ingress (
        .clk            (clk),
        .rst_n          (ingress_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (ingress_scan_out),
        .grad_valid     (grad_valid),
        .grad_ready     (grad_ready),
        .grad_last      (grad_last),
        .grad_data      (grad_data),
        .disp_valid     (disp_valid),
        .disp_data      (disp_data),
        .disp_credit    (disp_credit),
        .cfg_set_loaded (cfg_set_loaded),
        .cfg_halt       (cfg_halt),
        .sts_ready      (ingress_ready),
        .sts_idle       (ingress_idle),
        .sts_halted     (ingress_halted),
        .sts_drop       (ingress_drop)
    );

    // Bank partitions
    wue_bank u_bank0 (
        .clk         (clk),
        .rst_n       (bank_rst_n[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (ingress_scan_out),
        .scan_out    (bank0_scan_out),
        .disp_valid  (disp_valid[0]),
        .disp_data   (disp_data[42:0]),
        .disp_credit (disp_credit[0]),
        .out_valid   (out_valid[0]),
        .out_data    (out_data[46:0]),
        .out_credit  (out_credit[0]),
        .cfg_valid   (cfg_valid[0]),
        .cfg_op      (cfg_op),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .sts_ready   (bank_ready[0]),
        .sts_idle    (bank_idle[0]),
        .sts_marker  (bank_marker[0]),
        .sts_rvalid  (bank_rvalid[0]),
        .sts_rdata   (bank_rdata[63:0])
    );

    wue_bank u_bank1 (
        .clk         (clk),
        .rst_n       (bank_rst_n[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (bank0_scan_out),
        .scan_out    (bank1_scan_out),
        .disp_valid  (disp_valid[1]),
        .disp_data   (disp_data[85:43]),
        .disp_credit (disp_credit[1]),
        .out_valid   (out_valid[1]),
        .out_data    (out_data[93:47]),
        .out_credit  (out_credit[1]),
        .cfg_valid   (cfg_valid[1]),
        .cfg_op      (cfg_op),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .sts_ready   (bank_ready[1]),
        .sts_idle    (bank_idle[1]),
        .sts_marker  (bank_marker[1]),
        .sts_rvalid  (bank_rvalid[1]),
        .sts_rdata   (bank_rdata[127:64])
    );

    wue_bank u_bank2 (
        .clk         (clk),
        .rst_n       (bank_rst_n[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (bank1_scan_out),
        .scan_out    (bank2_scan_out),
        .disp_valid  (disp_valid[2]),
        .disp_data   (disp_data[128:86]),
        .disp_credit (disp_credit[2]),
        .out_valid   (out_valid[2]),
        .out_data    (out_data[140:94]),
        .out_credit  (out_credit[2]),
        .cfg_valid   (cfg_valid[2]),
        .cfg_op      (cfg_op),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .sts_ready   (bank_ready[2]),
        .sts_idle    (bank_idle[2]),
        .sts_marker  (bank_marker[2]),
        .sts_rvalid  (bank_rvalid[2]),
        .sts_rdata   (bank_rdata[191:128])
    );

    wue_bank u_bank3 (
        .clk         (clk),
        .rst_n       (bank_rst_n[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (bank2_scan_out),
        .scan_out    (bank3_scan_out),
        .disp_valid  (disp_valid[3]),
        .disp_data   (disp_data[171:129]),
        .disp_credit (disp_credit[3]),
        .out_valid   (out_valid[3]),
        .out_data    (out_data[187:141]),
        .out_credit  (out_credit[3]),
        .cfg_valid   (cfg_valid[3]),
        .cfg_op      (cfg_op),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .sts_ready   (bank_ready[3]),
        .sts_idle    (bank_idle[3]),
        .sts_marker  (bank_marker[3]),
        .sts_rvalid  (bank_rvalid[3]),
        .sts_rdata   (bank_rdata[255:192])
    );

    // Chains 0 to 3 pass through every partition. The pclk chain is
    // stitched by the flow, so its output is tied low here.
    assign scan_out[3:0] = bank3_scan_out;
    assign scan_out[4]   = 1'b0;

    // Egress
    wue_top_egress u_egress (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_credit  (out_credit),
        .wout_valid  (wout_valid),
        .wout_ready  (wout_ready),
        .wout_data   (wout_data),
        .marker_sent (marker_sent),
        .empty       (egress_empty)
    );

    // Core status and step accounting
    wue_top_status u_status (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .ingress_ready  (ingress_ready),
        .ingress_idle   (ingress_idle),
        .ingress_halted (ingress_halted),
        .ingress_drop   (ingress_drop),
        .bank_ready     (bank_ready),
        .bank_idle      (bank_idle),
        .bank_marker    (bank_marker),
        .egress_empty   (egress_empty),
        .marker_sent    (marker_sent),
        .snap_ack       (snap_ack),
        .snap_req       (snap_req),
        .snap_data      (snap_data),
        .core_ready     (core_ready),
        .halted         (halted),
        .drained        (drained),
        .marker_retired (marker_retired)
    );

    // Parameter loader and row access
    wue_top_config u_config (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .ctrl_halt      (ctrl_halt),
        .commit_req     (commit_req),
        .params         (params),
        .row_req        (row_req),
        .row_write      (row_write),
        .row_index      (row_index),
        .row_value      (row_value),
        .core_ready     (core_ready),
        .halted         (halted),
        .drained        (drained),
        .marker_retired (marker_retired),
        .bank_rvalid    (bank_rvalid),
        .bank_rdata     (bank_rdata),
        .cfg_halt       (cfg_halt),
        .commit_ack     (commit_ack),
        .row_ack        (row_ack),
        .row_fault      (row_fault),
        .cfg_valid      (cfg_valid),
        .cfg_op         (cfg_op),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .cfg_set_loaded (cfg_set_loaded)
    );

    // APB registers
    wue_top_apb u_apb (
        .pclk        (pclk),
        .rst_n       (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .core_ready  (core_ready),
        .snap_req    (snap_req),
        .snap_data   (snap_data),
        .snap_ack    (snap_ack),
        .commit_ack  (commit_ack),
        .row_ack     (row_ack),
        .row_fault   (row_fault),
        .row_data    (cfg_data),
        .ctrl_halt   (ctrl_halt),
        .commit_req  (commit_req),
        .params      (params),
        .row_req     (row_req),
        .row_write   (row_write),
        .row_index   (row_index),
        .row_value   (row_value)
    );

endmodule
