// FP32 adder

module wue_fp32_add (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);

    // Classify operands
    wire [7:0]  a_exp = a[30:23];
    wire [7:0]  b_exp = b[30:23];
    wire        a_max_exp = &a_exp;
    wire        b_max_exp = &b_exp;
    wire        a_nan = a_max_exp & |a[22:0];
    wire        b_nan = b_max_exp & |b[22:0];
    wire        a_inf = a_max_exp & ~|a[22:0];
    wire        b_inf = b_max_exp & ~|b[22:0];
    wire        subtract = a[31] ^ b[31];

    // Flush subnormal significands to zero
    wire [26:0] a_extended = (|a_exp) ? {1'b1, a[22:0], 3'b000} : 27'd0;
    wire [26:0] b_extended = (|b_exp) ? {1'b1, b[22:0], 3'b000} : 27'd0;

    // Compare magnitudes
    // A subnormal compares above zero here, which is harmless because both then read as zero.
    wire [30:0] unused_compare_sum;
    wire        a_not_less;

    wue_fp32_prefix_add #(.WIDTH(31)) u_compare (
        .x         (a[30:0]),
        .y         (~b[30:0]),
        .carry_in  (1'b1),
        .sum       (unused_compare_sum),
        .carry_out (a_not_less)
    );

    wire        swap = ~a_not_less;

    // Take exponent differences both ways
    wire [7:0]  a_minus_b;
    wire [7:0]  b_minus_a;
    wire        unused_a_carry;
    wire        unused_b_carry;

    wue_fp32_prefix_add #(.WIDTH(8)) u_a_minus_b (
        .x         (a_exp),
        .y         (~b_exp),
        .carry_in  (1'b1),
        .sum       (a_minus_b),
        .carry_out (unused_a_carry)
    );

    wue_fp32_prefix_add #(.WIDTH(8)) u_b_minus_a (
        .x         (b_exp),
        .y         (~a_exp),
        .carry_in  (1'b1),
        .sum       (b_minus_a),
        .carry_out (unused_b_carry)
    );

    wire [4:0]  a_shift = b_minus_a[4:0];
    wire [4:0]  b_shift = a_minus_b[4:0];
    wire        a_too_far = |b_minus_a[7:5];
    wire        b_too_far = |a_minus_b[7:5];

    // Count trailing zeros of both significands
    wire [22:0] a_reversed;
    wire [22:0] b_reversed;

    genvar i;
    generate
        for (i = 0; i < 23; i = i + 1) begin : reverse
            assign a_reversed[i] = a[22-i];
            assign b_reversed[i] = b[22-i];
        end
    endgenerate

    wire [4:0]  a_trailing_zeros;
    wire [4:0]  b_trailing_zeros;
    wire        unused_a_zero;
    wire        unused_b_zero;

    wue_fp32_leading_zeros u_a_trailing_zeros (
        .value    ({a_reversed, 1'b1, 8'd0}),
        .count    (a_trailing_zeros),
        .all_zero (unused_a_zero)
    );

    wue_fp32_leading_zeros u_b_trailing_zeros (
        .value    ({b_reversed, 1'b1, 8'd0}),
        .count    (b_trailing_zeros),
        .all_zero (unused_b_zero)
    );

    // Align both significands before the swap
    // Both are shifted in parallel to keep the magnitude compare off the shifter path.
    // A subtraction inverts the operand ahead of the shifter and fills with ones, so
    // no inverter follows the shift. Gaps of 32 or more clear the operand after it.
    wire [26:0] a_inverted = a_extended ^ {27{subtract}};
    wire [26:0] b_inverted = b_extended ^ {27{subtract}};
    wire [58:0] a_shifted = {{32{subtract}}, a_inverted} >> a_shift;
    wire [58:0] b_shifted = {{32{subtract}}, b_inverted} >> b_shift;
    wire [26:0] a_aligned = a_too_far ? {27{subtract}} : a_shifted[26:0];
    wire [26:0] b_aligned = b_too_far ? {27{subtract}} : b_shifted[26:0];

    // Find lost bits from the trailing zero counts
    // A bit is lost below the guard bits when the shift exceeds the trailing zeros
    // by more than three, and any bit at all below bit 3 borrows from the upper add.
    wire        a_sticky = (|a_exp) & (a_too_far | ({1'b0, a_shift} > {1'b0, a_trailing_zeros} + 6'd3));
    wire        b_sticky = (|b_exp) & (b_too_far | ({1'b0, b_shift} > {1'b0, b_trailing_zeros} + 6'd3));
    wire        a_no_borrow = ~(|a_exp) | (~a_too_far & (a_trailing_zeros >= a_shift));
    wire        b_no_borrow = ~(|b_exp) | (~b_too_far & (b_trailing_zeros >= b_shift));

    // Select larger and aligned smaller operand
    wire [26:0] larger_extended = swap ? b_extended : a_extended;
    wire [26:0] smaller_aligned = swap ? a_aligned : b_aligned;
    wire        smaller_sticky = swap ? a_sticky : b_sticky;
    wire        no_borrow = swap ? a_no_borrow : b_no_borrow;
    wire        larger_sign = swap ? b[31] : a[31];
    wire [7:0]  larger_exp = swap ? b_exp : a_exp;

    // Subtract guard bits apart from the upper add
    // The larger operand has zero guard bits, so the upper add takes its carry input
    // from the borrow test above and not from the guard bits.
    wire [2:0]  smaller_guard = (smaller_aligned[2:0] ^ {3{subtract}}) | {2'b00, smaller_sticky};
    wire [2:0]  guard_result = subtract ? 3'd0 - smaller_guard : smaller_guard;

    // Add or subtract significands
    wire [23:0] total;
    wire        total_carry;

    wue_fp32_prefix_add #(.WIDTH(24)) u_significand_add (
        .x         (larger_extended[26:3]),
        .y         (smaller_aligned[26:3]),
        .carry_in  (subtract & no_borrow),
        .sum       (total),
        .carry_out (total_carry)
    );

    // Stage 1 registers
    reg         stage1_valid;
    reg  [27:0] stage1_sum;
    reg  [7:0]  stage1_exp;
    reg         stage1_sign;
    reg         stage1_subtract;
    reg         stage1_nan;
    reg         stage1_inf;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            stage1_sum <= {total_carry & ~subtract, total, guard_result};
            stage1_exp <= larger_exp;
            stage1_sign <= larger_sign;
            stage1_subtract <= subtract;
            stage1_nan <= a_nan | b_nan | (a_inf & b_inf & subtract);
            stage1_inf <= a_inf | b_inf;
        end
    end

    // Split normalize by the position of the leading one
    // A sum whose leading one is within two places of the larger operand's takes the
    // rounding path. Any deeper cancellation needs equal or adjacent exponents, so that
    // result is exact and takes the shift path without rounding.
    wire        carry_place = stage1_sum[27];
    wire        upper_place = stage1_sum[26];
    wire        round_path = |stage1_sum[27:25];

    // Pick mantissa, guard and sticky on the rounding path
    reg  [23:0] mantissa;
    reg         guard;
    reg         round_sticky;

    always @* begin
        if (carry_place) begin
            mantissa = stage1_sum[27:4];
            guard = stage1_sum[3];
            round_sticky = |stage1_sum[2:0];
        end else if (upper_place) begin
            mantissa = stage1_sum[26:3];
            guard = stage1_sum[2];
            round_sticky = |stage1_sum[1:0];
        end else begin
            mantissa = stage1_sum[25:2];
            guard = stage1_sum[1];
            round_sticky = stage1_sum[0];
        end
    end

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

    // Form rounding path exponents and their range
    // Only the top candidates can overflow and only the lowest can underflow, because
    // the larger exponent is 1 to 254 whenever the sum is finite and nonzero.
    wire [7:0]  exp_minus_one = stage1_exp - 8'd1;
    wire [7:0]  exp_plus_one = stage1_exp + 8'd1;
    wire [7:0]  exp_plus_two = stage1_exp + 8'd2;
    wire        plus_one_overflow = stage1_exp == 8'd254;
    wire        plus_two_overflow = stage1_exp >= 8'd253;
    wire        minus_one_underflow = stage1_exp == 8'd1;
    reg  [7:0]  round_exp;
    reg         round_overflow;
    reg         round_underflow;

    always @* begin
        round_overflow = 1'b0;
        round_underflow = 1'b0;
        case ({carry_place, upper_place, round_carry})
            3'b000: begin
                round_exp = exp_minus_one;
                round_underflow = minus_one_underflow;
            end
            3'b001: round_exp = stage1_exp;
            3'b010: round_exp = stage1_exp;
            3'b011: begin
                round_exp = exp_plus_one;
                round_overflow = plus_one_overflow;
            end
            3'b100: begin
                round_exp = exp_plus_one;
                round_overflow = plus_one_overflow;
            end
            3'b110: begin
                round_exp = exp_plus_one;
                round_overflow = plus_one_overflow;
            end
            default: begin
                round_exp = exp_plus_two;
                round_overflow = plus_two_overflow;
            end
        endcase
    end

    // Count leading zeros on the shift path
    wire [4:0]  leading_zeros;
    wire        lower_zero;

    wue_fp32_leading_zeros u_leading_zeros (
        .value    ({stage1_sum[26:0], 5'b00000}),
        .count    (leading_zeros),
        .all_zero (lower_zero)
    );

    wire        exact_zero = lower_zero & ~carry_place;

    // Normalize the shift path
    // The shift path is exact and can only underflow, which it does when the leading
    // zeros reach the exponent.
    wire [26:0] normalized = stage1_sum[26:0] << leading_zeros;
    wire [7:0]  shift_exp;
    wire        unused_shift_carry;

    wue_fp32_prefix_add #(.WIDTH(8)) u_shift_exp (
        .x         (stage1_exp),
        .y         ({3'b111, ~leading_zeros}),
        .carry_in  (1'b1),
        .sum       (shift_exp),
        .carry_out (unused_shift_carry)
    );

    wire        shift_underflow = {3'b000, leading_zeros} >= stage1_exp;

    // Merge both paths
    wire [7:0]  result_exp = round_path ? round_exp : shift_exp;
    wire [22:0] fraction = round_path ? rounded[22:0] : normalized[25:3];
    wire        overflow = round_path & round_overflow;
    wire        underflow = round_path ? round_underflow : shift_underflow;

    // Select special results
    reg  [31:0] result_next;

    always @* begin
        if (stage1_nan) begin
            result_next = 32'h7FC00000;
        end else if (stage1_inf | overflow) begin
            result_next = {stage1_sign, 8'hFF, 23'd0};
        end else if (exact_zero) begin
            result_next = {stage1_sign & ~stage1_subtract, 31'd0};
        end else if (underflow) begin
            result_next = {stage1_sign, 31'd0};
        end else begin
            result_next = {stage1_sign, result_exp, fraction};
        end
    end

    // Stage 2 register
    reg  [31:0] result;

    always @(posedge clk) begin
        if (stage1_valid) begin
            result <= result_next;
        end
    end

    assign sum = result;

endmodule
