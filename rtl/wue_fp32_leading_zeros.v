// Leading zero counter

module wue_fp32_leading_zeros (
    input  wire [31:0] value,
    output wire [4:0]  count,
    output wire        all_zero
);

    // Count each pair of bits
    wire [15:0] zero_2;
    wire [15:0] count_2;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : pair
            assign zero_2[i] = ~(value[2*i+1] | value[2*i]);
            assign count_2[i] = ~value[2*i+1];
        end
    endgenerate

    // Merge upper and lower halves at each level
    wire [7:0]  zero_4;
    wire [15:0] count_4;

    generate
        for (i = 0; i < 8; i = i + 1) begin : quad
            assign zero_4[i] = zero_2[2*i+1] & zero_2[2*i];
            assign count_4[2*i+1:2*i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
        end
    endgenerate

    wire [3:0]  zero_8;
    wire [11:0] count_8;

    generate
        for (i = 0; i < 4; i = i + 1) begin : octet
            assign zero_8[i] = zero_4[2*i+1] & zero_4[2*i];
            assign count_8[3*i+2:3*i] = zero_4[2*i+1] ? {1'b1, count_4[4*i+1:4*i]} : {1'b0, count_4[4*i+3:4*i+2]};
        end
    endgenerate

    wire [1:0]  zero_16;
    wire [7:0]  count_16;

    generate
        for (i = 0; i < 2; i = i + 1) begin : half
            assign zero_16[i] = zero_8[2*i+1] & zero_8[2*i];
            assign count_16[4*i+3:4*i] = zero_8[2*i+1] ? {1'b1, count_8[6*i+2:6*i]} : {1'b0, count_8[6*i+5:6*i+3]};
        end
    endgenerate

    assign all_zero = zero_16[1] & zero_16[0];
    assign count = zero_16[1] ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};

endmodule
