// Stochastic rounding to BF16

module wue_bank_round (
    input  wire [31:0] value,
    input  wire [15:0] random,
    output wire [15:0] rounded
);

    wire        is_nan;
    wire        carry;

    assign is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);

    // Carry into the kept half when the dropped half plus the random value wraps
    assign carry = (value[15:0] > ~random);
    assign rounded = is_nan ? 16'h7FC0 : value[31:16] + {15'd0, carry};

endmodule
