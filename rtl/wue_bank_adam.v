// Adam update datapath

module wue_bank_adam (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        issue_update,
    input  wire [20:2] update_stage,
    input  wire [31:0] sum,
    input  wire [31:0] lr,
    input  wire [31:0] beta1,
    input  wire [31:0] beta2,
    input  wire [31:0] c1,
    input  wire [31:0] c2,
    input  wire [31:0] eps,
    input  wire [63:0] read_row,
    output wire [63:0] write_data,
    output wire        clamp,
    output wire        overflow
);

    reg  [31:0] gradient_stage [2:4];
    reg  [31:0] weight_stage [5:19];
    reg  [31:0] step_stage [11:17];
    reg  [15:0] m_stage [9:21];
    reg  [15:0] v_stage [9:21];
    reg  [21:12] clamp_stage;
    wire [31:0] gradient_square;
    wire [31:0] beta1_m;
    wire [31:0] c1_gradient;
    wire [31:0] beta2_v;
    wire [31:0] c2_square;
    wire [31:0] m1;
    wire [31:0] v1;
    wire [31:0] x;
    wire [31:0] lr_m1;
    wire [31:0] y;
    wire [31:0] delta;
    wire [31:0] w1;
    wire [31:0] random;
    wire [15:0] m_rounded;
    wire [15:0] v_rounded;
    wire        clamp_lookup;
    integer moment_index;
    integer clamp_index;
    integer step_index;
    integer weight_index;

    // Carry the gradient to the moment stage
    always @(posedge clk) begin
        if (issue_update)
            gradient_stage[2] <= sum;
        if (update_stage[2])
            gradient_stage[3] <= gradient_stage[2];
        if (update_stage[3])
            gradient_stage[4] <= gradient_stage[3];
    end

    // Square the gradient
    wue_fp32_mul u_gradient_square (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[2]),
        .a        (gradient_stage[2]),
        .b        (gradient_stage[2]),
        .product  (gradient_square)
    );

    // Scale the moments and the gradient terms
    wue_fp32_mul u_beta1_m (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[4]),
        .a        (beta1),
        .b        ({read_row[31:16], 16'd0}),
        .product  (beta1_m)
    );

    wue_fp32_mul u_c1_gradient (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[4]),
        .a        (c1),
        .b        (gradient_stage[4]),
        .product  (c1_gradient)
    );

    wue_fp32_mul u_beta2_v (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[4]),
        .a        (beta2),
        .b        ({read_row[15:0], 16'd0}),
        .product  (beta2_v)
    );

    wue_fp32_mul u_c2_square (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[4]),
        .a        (c2),
        .b        (gradient_square),
        .product  (c2_square)
    );

    // Add the moment terms
    wue_fp32_add u_m1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[6]),
        .a        (beta1_m),
        .b        (c1_gradient),
        .sum      (m1)
    );

    wue_fp32_add u_v1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[6]),
        .a        (beta2_v),
        .b        (c2_square),
        .sum      (v1)
    );

    // Add epsilon and scale m1 by the learning rate
    wue_fp32_add u_x (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[8]),
        .a        (v1),
        .b        (eps),
        .sum      (x)
    );

    wue_fp32_mul u_lr_m1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[8]),
        .a        (lr),
        .b        (m1),
        .product  (lr_m1)
    );

    // Round the new moments with this update's random value
    wue_bank_lfsr u_lfsr (
        .clk     (clk),
        .rst_n   (rst_n),
        .advance (update_stage[8]),
        .state   (random)
    );

    wue_bank_round u_round_m (
        .value   (m1),
        .random  (random[15:0]),
        .rounded (m_rounded)
    );

    wue_bank_round u_round_v (
        .value   (v1),
        .random  (random[31:16]),
        .rounded (v_rounded)
    );

    always @(posedge clk) begin
        if (update_stage[8]) begin
            m_stage[9] <= m_rounded;
            v_stage[9] <= v_rounded;
        end
        for (moment_index = 10; moment_index <= 21; moment_index = moment_index + 1) begin
            if (update_stage[moment_index - 1]) begin
                m_stage[moment_index] <= m_stage[moment_index - 1];
                v_stage[moment_index] <= v_stage[moment_index - 1];
            end
        end
    end

    // Take the reciprocal square root of x
    wue_bank_rsqrt u_rsqrt (
        .clk          (clk),
        .rst_n        (rst_n),
        .update_stage (update_stage[15:10]),
        .x            (x),
        .y            (y),
        .clamp        (clamp_lookup)
    );

    always @(posedge clk) begin
        if (update_stage[11])
            clamp_stage[12] <= clamp_lookup;
        for (clamp_index = 13; clamp_index <= 21; clamp_index = clamp_index + 1) begin
            if (update_stage[clamp_index - 1])
                clamp_stage[clamp_index] <= clamp_stage[clamp_index - 1];
        end
    end

    // Carry lr * m1 to the step multiply
    always @(posedge clk) begin
        if (update_stage[10])
            step_stage[11] <= lr_m1;
        for (step_index = 12; step_index <= 17; step_index = step_index + 1) begin
            if (update_stage[step_index - 1])
                step_stage[step_index] <= step_stage[step_index - 1];
        end
    end

    // Form the weight step
    wue_fp32_mul u_delta (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[17]),
        .a        (step_stage[17]),
        .b        (y),
        .product  (delta)
    );

    // Carry the weight to the final subtraction
    always @(posedge clk) begin
        if (update_stage[4])
            weight_stage[5] <= read_row[63:32];
        for (weight_index = 6; weight_index <= 19; weight_index = weight_index + 1) begin
            if (update_stage[weight_index - 1])
                weight_stage[weight_index] <= weight_stage[weight_index - 1];
        end
    end

    // Subtract the step from the weight
    wue_fp32_add u_w1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (update_stage[19]),
        .a        (weight_stage[19]),
        .b        ({!delta[31], delta[30:0]}),
        .sum      (w1)
    );

    assign write_data = {w1, m_stage[21], v_stage[21]};
    assign clamp = clamp_stage[21];
    assign overflow = (m_stage[21][14:7] == 8'hFF) || (v_stage[21][14:7] == 8'hFF);

endmodule
