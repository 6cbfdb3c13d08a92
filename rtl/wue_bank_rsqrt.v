// Reciprocal square root

module wue_bank_rsqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:10] update_stage,
    input  wire [31:0] x,
    output wire [31:0] y,
    output reg         clamp
);

    wire        is_nan;
    wire        is_zero;
    wire        is_inf;
    wire        special;
    wire        odd_power;
    wire [7:0]  scale_exponent;
    wire [7:0]  estimate;
    wire [17:0] square;
    wire [31:0] estimate_value;
    reg  [31:0] mantissa;
    reg  [31:0] half_square;
    reg  [31:0] estimate_stage [11:15];
    wire [31:0] product;
    wire [31:0] correction;
    integer     stage;

    // Classify the input
    assign is_nan = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
    assign is_inf = (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
    assign is_zero = (x[30:23] == 8'h00);
    assign special = is_nan || is_zero || x[31] || is_inf;

    // Split the exponent into 2k + q and look up Y
    assign odd_power = !x[23];
    assign scale_exponent = 8'd189 + {7'd0, odd_power} - {1'b0, x[30:24]};

    wue_bank_rsqrt_table u_table (
        .index    ({odd_power, x[22:17]}),
        .estimate (estimate),
        .square   (square)
    );

    assign estimate_value = {1'b0, scale_exponent, estimate, 15'd0};

    // Register the Newton operands, or values that turn a special input into its result.
    // The estimate carries the 2**-k scaling, which is exact because every result stays normal.
    always @(posedge clk) begin
        if (update_stage[10]) begin
            if (special) begin
                mantissa <= 32'h3F800000;
                half_square <= 32'hBF000000;
            end else begin
                mantissa <= {1'b0, odd_power, {7{!odd_power}}, x[22:0]};
                half_square <= {1'b1, 7'b0111110, square[17], square[16:0], 6'd0};
            end
            if (is_nan || (x[31] && !is_zero))
                estimate_stage[11] <= 32'h7FC00000;
            else if (is_zero)
                estimate_stage[11] <= 32'h7F7FFFFF;
            else if (is_inf)
                estimate_stage[11] <= 32'h00000000;
            else
                estimate_stage[11] <= estimate_value;
            clamp <= is_zero;
        end
    end

    // Carry the estimate to the final multiply
    always @(posedge clk) begin
        for (stage = 12; stage <= 15; stage = stage + 1) begin
            if (update_stage[stage - 1])
                estimate_stage[stage] <= estimate_stage[stage - 1];
        end
    end

    // Compute -t / 2 = ms * (-Y * Y / 2**19)
    wue_fp32_mul u_half_t (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[11]),
        .a        (mantissa),
        .b        (half_square),
        .product  (product)
    );

    // Compute u = 1.5 - t / 2
    wue_fp32_add u_correction (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[13]),
        .a        (32'h3FC00000),
        .b        (product),
        .sum      (correction)
    );

    // Compute y = Ys * 2**-k * u
    wue_fp32_mul u_result (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[15]),
        .a        (estimate_stage[15]),
        .b        (correction),
        .product  (y)
    );

endmodule
