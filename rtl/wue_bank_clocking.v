// Bank root clock gate

module wue_bank_clocking (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire activity,
    output reg  reset_n,
    output wire gated_clk
);

    reg  [3:0] hold;
    wire       enable;

    // Register the reset on the free-running clock
    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Keep the clock running for eight cycles after activity ends
    always @(posedge clk) begin
        if (!reset_n || activity)
            hold <= 4'd8;
        else if (hold != 4'd0)
            hold <= hold - 4'd1;
    end

    assign enable = !reset_n || activity || (hold != 4'd0);

    wue_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

endmodule
