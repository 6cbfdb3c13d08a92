// Bank random source

module wue_bank_lfsr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        advance,
    output reg  [31:0] state
);

    // Shift right and fold in the taps when a one leaves
    always @(posedge clk) begin
        if (!rst_n)
            state <= 32'h2545F491;
        else if (advance)
            state <= {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h00000000);
    end

endmodule
