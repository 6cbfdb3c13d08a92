// FP32 multiplier

module wue_fp32_mul (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] product
);

    // Classify operands
    wire        a_zero = ~|a[30:23];
    wire        b_zero = ~|b[30:23];
    wire        a_max_exp = &a[30:23];
    wire        b_max_exp = &b[30:23];
    wire        a_nan = a_max_exp & |a[22:0];
    wire        b_nan = b_max_exp & |b[22:0];
    wire        a_inf = a_max_exp & ~|a[22:0];
    wire        b_inf = b_max_exp & ~|b[22:0];

    // Add biased exponents
    wire [9:0]  exp_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

    // Form partial products
    wire [23:0] a_significand = {1'b1, a[22:0]};
    wire [23:0] b_significand = {1'b1, b[22:0]};
    wire [47:0] row [0:23];

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : partial
            assign row[i] = {24'd0, a_significand & {24{b_significand[i]}}} << i;
        end
    endgenerate

    // Reduce 24 rows to 16
    wire [47:0] level1 [0:15];

    generate
        for (i = 0; i < 8; i = i + 1) begin : reduce1
            wue_fp32_csa u_csa (
                .x     (row[3*i]),
                .y     (row[3*i+1]),
                .z     (row[3*i+2]),
                .sum   (level1[2*i]),
                .carry (level1[2*i+1])
            );
        end
    endgenerate

    // Reduce 16 rows to 11
    wire [47:0] level2 [0:10];

    generate
        for (i = 0; i < 5; i = i + 1) begin : reduce2
            wue_fp32_csa u_csa (
                .x     (level1[3*i]),
                .y     (level1[3*i+1]),
                .z     (level1[3*i+2]),
                .sum   (level2[2*i]),
                .carry (level2[2*i+1])
            );
        end
    endgenerate

    assign level2[10] = level1[15];

    // Reduce 11 rows to 8
    wire [47:0] level3 [0:7];

    generate
        for (i = 0; i < 3; i = i + 1) begin : reduce3
            wue_fp32_csa u_csa (
                .x     (level2[3*i]),
                .y     (level2[3*i+1]),
                .z     (level2[3*i+2]),
                .sum   (level3[2*i]),
                .carry (level3[2*i+1])
            );
        end
    endgenerate

    assign level3[6] = level2[9];
    assign level3[7] = level2[10];

    // Reduce 8 rows to 6
    wire [47:0] level4 [0:5];

    generate
        for (i = 0; i < 2; i = i + 1) begin : reduce4
            wue_fp32_csa u_csa (
                .x     (level3[3*i]),
                .y     (level3[3*i+1]),
                .z     (level3[3*i+2]),
                .sum   (level4[2*i]),
                .carry (level4[2*i+1])
            );
        end
    endgenerate

    assign level4[4] = level3[6];
    assign level4[5] = level3[7];

    // Reduce 6 rows to 4
    wire [47:0] level5 [0:3];

    generate
        for (i = 0; i < 2; i = i + 1) begin : reduce5
            wue_fp32_csa u_csa (
                .x     (level4[3*i]),
                .y     (level4[3*i+1]),
                .z     (level4[3*i+2]),
                .sum   (level5[2*i]),
                .carry (level5[2*i+1])
            );
        end
    endgenerate

    // Reduce 4 rows to 3
    wire [47:0] level6 [0:2];

    wue_fp32_csa u_reduce6 (
        .x     (level5[0]),
        .y     (level5[1]),
        .z     (level5[2]),
        .sum   (level6[0]),
        .carry (level6[1])
    );

    assign level6[2] = level5[3];

    // Reduce 3 rows to 2
    wire [47:0] partial_sum;
    wire [47:0] partial_carry;

    wue_fp32_csa u_reduce7 (
        .x     (level6[0]),
        .y     (level6[1]),
        .z     (level6[2]),
        .sum   (partial_sum),
        .carry (partial_carry)
    );

    // Stage 1 registers
    reg         stage1_valid;
    reg  [47:0] stage1_sum;
    reg  [47:0] stage1_carry;
    reg  [9:0]  stage1_exp;
    reg         stage1_sign;
    reg         stage1_nan;
    reg         stage1_inf;
    reg         stage1_zero;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            stage1_sum <= partial_sum;
            stage1_carry <= partial_carry;
            stage1_exp <= exp_sum;
            stage1_sign <= a[31] ^ b[31];
            stage1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
            stage1_inf <= a_inf | b_inf;
            stage1_zero <= a_zero | b_zero;
        end
    end

    // Resolve carry-save product
    wire [47:0] full_product;
    wire        unused_product_carry;

    wue_fp32_prefix_add #(.WIDTH(48)) u_product (
        .x         (stage1_sum),
        .y         (stage1_carry),
        .carry_in  (1'b0),
        .sum       (full_product),
        .carry_out (unused_product_carry)
    );

    // Normalize by at most one place
    wire        high = full_product[47];
    wire [23:0] mantissa = high ? full_product[47:24] : full_product[46:23];
    wire        guard = high ? full_product[23] : full_product[22];
    wire        round_sticky = (high & full_product[22]) | (|full_product[21:0]);

    // Round to nearest even
    wire        round_up = guard & (round_sticky | mantissa[0]);
    wire [23:0] rounded;
    wire        round_carry;

    wue_fp32_prefix_add #(.WIDTH(24)) u_round (
        .x         (mantissa),
        .y         (24'd0),
        .carry_in  (round_up),
        .sum       (rounded),
        .carry_out (round_carry)
    );

    wire [22:0] fraction = rounded[22:0];

    // Form exponents for each normalize and rounding step
    wire [9:0]  exp_plus_one = stage1_exp + 10'd1;
    wire [9:0]  exp_plus_two = stage1_exp + 10'd2;

    // Test range of each exponent
    wire        overflow_0 = ~stage1_exp[9] & (stage1_exp[8:0] >= 9'd255);
    wire        overflow_1 = ~exp_plus_one[9] & (exp_plus_one[8:0] >= 9'd255);
    wire        overflow_2 = ~exp_plus_two[9] & (exp_plus_two[8:0] >= 9'd255);
    wire        underflow_0 = stage1_exp[9] | (stage1_exp[8:0] == 9'd0);
    wire        underflow_1 = exp_plus_one[9] | (exp_plus_one[8:0] == 9'd0);
    wire        underflow_2 = exp_plus_two[9] | (exp_plus_two[8:0] == 9'd0);

    // Pick the exponent that normalize and rounding call for
    reg  [7:0]  exp_field;
    reg         overflow;
    reg         underflow;

    always @* begin
        case ({high, round_carry})
            2'b00: begin
                exp_field = stage1_exp[7:0];
                overflow = overflow_0;
                underflow = underflow_0;
            end
            2'b11: begin
                exp_field = exp_plus_two[7:0];
                overflow = overflow_2;
                underflow = underflow_2;
            end
            default: begin
                exp_field = exp_plus_one[7:0];
                overflow = overflow_1;
                underflow = underflow_1;
            end
        endcase
    end

    // Select special results
    reg  [31:0] result_next;

    always @* begin
        if (stage1_nan) begin
            result_next = 32'h7FC00000;
        end else if (stage1_inf | (overflow & ~stage1_zero)) begin
            result_next = {stage1_sign, 8'hFF, 23'd0};
        end else if (stage1_zero | underflow) begin
            result_next = {stage1_sign, 31'd0};
        end else begin
            result_next = {stage1_sign, exp_field, fraction};
        end
    end

    // Stage 2 register
    reg  [31:0] result;

    always @(posedge clk) begin
        if (stage1_valid) begin
            result <= result_next;
        end
    end

    assign product = result;

endmodule
