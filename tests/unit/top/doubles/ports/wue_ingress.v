// Ingress port list for linting the top

module wue_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         grad_valid,
    output wire         grad_ready,
    input  wire         grad_last,
    input  wire [127:0] grad_data,
    output wire [3:0]   disp_valid,
    output wire [171:0] disp_data,
    input  wire [3:0]   disp_credit,
    input  wire         cfg_set_loaded,
    input  wire         cfg_halt,
    output wire         sts_ready,
    output wire         sts_idle,
    output wire         sts_halted,
    output wire [2:0]   sts_drop
);
endmodule
