// Reset synchronizers and pipeline

module wue_top_reset (
    input  wire       clk,
    input  wire       pclk,
    input  wire       rst_n,
    input  wire       presetn,
    output wire       apb_rst_n,
    output wire       core_rst_n,
    output wire       ingress_rst_n,
    output wire [3:0] bank_rst_n
);

    wire core_sync_n;
    reg  [2:0] core_pipe;
    reg  [5:0] core_leaf;

    // Synchronize each reset in its own domain
    wue_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_sync_n)
    );

    wue_sync #(
        .RESET_VALUE (1'b0)
    ) u_apb_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (1'b1),
        .q     (apb_rst_n)
    );

    // Pipeline the core reset over four stages
    // The last stage has one flop per destination so that each can sit
    // next to its partition.
    always @(posedge clk) begin
        if (!core_sync_n) begin
            core_pipe <= 3'b000;
            core_leaf <= 6'b000000;
        end else begin
            core_pipe <= {core_pipe[1:0], 1'b1};
            core_leaf <= {6{core_pipe[2]}};
        end
    end

    assign core_rst_n    = core_leaf[5];
    assign ingress_rst_n = core_leaf[4];
    assign bank_rst_n    = core_leaf[3:0];

endmodule
