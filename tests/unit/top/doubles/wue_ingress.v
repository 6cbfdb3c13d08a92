// Ingress test double for the top unit test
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
    output reg          sts_ready,
    output wire         sts_idle,
    output reg          sts_halted,
    output reg  [2:0]   sts_drop
);
    reg [2:0] drop;
    reg [15:0] loaded;
    assign scan_out = scan_in ^ {test_mode, scan_en, grad_valid, grad_last};
    assign grad_ready = 1'b0;
    assign disp_valid = 4'd0;
    assign disp_data = {44'd0, grad_data};
    assign sts_idle = (disp_credit == 4'd0);
    always @(posedge clk) begin
        if (!rst_n) begin
            sts_ready <= 1'b0;
            sts_halted <= 1'b0;
            sts_drop <= 3'd0;
            loaded <= 16'd0;
        end else begin
            sts_ready <= 1'b1;
            sts_halted <= cfg_halt;
            sts_drop <= drop;
            loaded <= loaded + {15'd0, cfg_set_loaded};
        end
    end
    initial drop = 3'd0;
endmodule
