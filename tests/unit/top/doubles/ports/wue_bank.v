// Bank port list for linting the top

module wue_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        disp_valid,
    input  wire [42:0] disp_data,
    output wire        disp_credit,
    output wire        out_valid,
    output wire [46:0] out_data,
    input  wire        out_credit,
    input  wire        cfg_valid,
    input  wire [1:0]  cfg_op,
    input  wire [8:0]  cfg_addr,
    input  wire [63:0] cfg_data,
    output wire        sts_ready,
    output wire        sts_idle,
    output wire        sts_marker,
    output wire        sts_rvalid,
    output wire [63:0] sts_rdata
);
endmodule
