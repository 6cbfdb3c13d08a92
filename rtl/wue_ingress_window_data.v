// Coalescing window sums and adders

module wue_ingress_window_data #(
    parameter WINDOW_ENTRIES = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         beat_valid,
    input  wire         take,
    input  wire [63:0]  beat_gradient,
    input  wire [18:0]  beat_plan,
    input  wire [3:0]   group_valid,
    input  wire [3:0]   group_hit,
    input  wire [23:0]  group_slot,
    input  wire [3:0]   group_odd,
    input  wire [3:0]   group_forward,
    input  wire [7:0]   group_forward_lane,
    input  wire [3:0]   group_zero,
    input  wire [3:0]   leave_valid,
    input  wire [23:0]  leave_slot,
    input  wire [43:0]  leave_row,
    input  wire [3:0]   leave_parity,
    input  wire [3:0]   leave_victim,
    input  wire         marker_valid,
    input  wire         marker_parity,
    output wire [3:0]   item_valid,
    output wire [3:0]   item_victim,
    output wire [43:0]  item_row,
    output wire [3:0]   item_parity,
    output wire [127:0] item_sum,
    output wire         item_marker,
    output wire         item_marker_parity
);

    localparam SLOTS = WINDOW_ENTRIES + 4;
    localparam [31:0] NEGATIVE_ZERO = 32'h80000000;

    localparam SOURCE_RAW = 2'd0;
    localparam SOURCE_X   = 2'd1;
    localparam SOURCE_Y   = 2'd2;
    localparam SOURCE_Z   = 2'd3;

    // Plan fields
    wire [1:0] x_a      = beat_plan[1:0];
    wire [1:0] x_b      = beat_plan[3:2];
    wire [1:0] y_a      = beat_plan[5:4];
    wire [1:0] y_b      = beat_plan[7:6];
    wire [7:0] source   = beat_plan[18:11];
    wire       uses_x   = source != {4{SOURCE_RAW}};
    wire       uses_y   = beat_plan[10] | (source[1:0] == SOURCE_Y) | (source[3:2] == SOURCE_Y)
                        | (source[5:4] == SOURCE_Y);

    // First level of the group tree
    wire [31:0] x_sum;
    wire [31:0] y_sum;

    wue_fp32_add u_add_x (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (beat_valid & uses_x),
        .a        ({beat_gradient[16*x_a +: 16], 16'd0}),
        .b        ({beat_gradient[16*x_b +: 16], 16'd0}),
        .sum      (x_sum)
    );

    wue_fp32_add u_add_y (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (beat_valid & uses_y),
        .a        ({beat_gradient[16*y_a +: 16], 16'd0}),
        .b        ({beat_gradient[16*y_b +: 16], 16'd0}),
        .sum      (y_sum)
    );

    // Beat stages 1 to 4
    reg [3:1]  beat_live;
    reg [63:0] raw1;
    reg [63:0] raw2;
    reg [63:0] raw3;
    reg [63:0] raw4;
    reg [2:0]  tree1;
    reg [2:0]  tree2;
    reg [7:0]  source1;
    reg [7:0]  source2;
    reg [7:0]  source3;
    reg [7:0]  source4;
    reg [31:0] x3;
    reg [31:0] x4;
    reg [31:0] y3;
    reg [31:0] y4;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_live <= 3'd0;
        end else begin
            beat_live <= {beat_live[2:1], take};
        end
    end

    always @(posedge clk) begin
        if (take) begin
            raw1 <= beat_gradient;
            tree1 <= beat_plan[10:8];
            source1 <= source;
        end
        if (beat_live[1]) begin
            raw2 <= raw1;
            tree2 <= tree1;
            source2 <= source1;
        end
        if (beat_live[2]) begin
            raw3 <= raw2;
            source3 <= source2;
            x3 <= x_sum;
            y3 <= y_sum;
        end
        if (beat_live[3]) begin
            raw4 <= raw3;
            source4 <= source3;
            x4 <= x3;
            y4 <= y3;
        end
    end

    // Second level of the group tree
    wire [1:0]  z_raw    = tree2[1:0];
    wire        z_from_y = tree2[2];
    wire        uses_z   = (source2[1:0] == SOURCE_Z) | (source2[3:2] == SOURCE_Z);
    wire [31:0] z_sum;

    wue_fp32_add u_add_z (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (beat_live[2] & uses_z),
        .a        (x_sum),
        .b        (z_from_y ? y_sum : {raw2[16*z_raw +: 16], 16'd0}),
        .sum      (z_sum)
    );

    // Group stages 1 to 6
    localparam GROUP_BITS = 12;
    reg [3:0]              group_live [1:6];
    reg [4*GROUP_BITS-1:0] group_word [1:6];

    wire [4*GROUP_BITS-1:0] group_in;
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group_in
            assign group_in[GROUP_BITS*g +: GROUP_BITS] = {group_hit[g], group_odd[g], group_forward[g],
                                                           group_forward_lane[2*g +: 2], group_zero[g],
                                                           group_slot[6*g +: 6]};
        end
    endgenerate

    // Leave stages 1 to 7
    localparam LEAVE_BITS = 19;
    reg [3:0]              leave_live [1:7];
    reg [4*LEAVE_BITS-1:0] leave_word [1:7];
    reg [7:1]              marker_live;
    reg [7:1]              marker_step;

    wire [4*LEAVE_BITS-1:0] leave_in;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_leave_in
            assign leave_in[LEAVE_BITS*g +: LEAVE_BITS] = {leave_victim[g], leave_parity[g],
                                                           leave_row[11*g +: 11], leave_slot[6*g +: 6]};
        end
    endgenerate

    integer live_stage;
    integer word_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (live_stage = 1; live_stage <= 6; live_stage = live_stage + 1) begin
                group_live[live_stage] <= 4'd0;
            end
            for (live_stage = 1; live_stage <= 7; live_stage = live_stage + 1) begin
                leave_live[live_stage] <= 4'd0;
            end
            marker_live <= 7'd0;
        end else begin
            group_live[1] <= group_valid;
            for (live_stage = 2; live_stage <= 6; live_stage = live_stage + 1) begin
                group_live[live_stage] <= group_live[live_stage-1];
            end
            leave_live[1] <= leave_valid;
            for (live_stage = 2; live_stage <= 7; live_stage = live_stage + 1) begin
                leave_live[live_stage] <= leave_live[live_stage-1];
            end
            marker_live <= {marker_live[6:1], marker_valid};
        end
    end

    always @(posedge clk) begin
        if (|group_valid) begin
            group_word[1] <= group_in;
        end
        for (word_stage = 2; word_stage <= 6; word_stage = word_stage + 1) begin
            if (|group_live[word_stage-1]) begin
                group_word[word_stage] <= group_word[word_stage-1];
            end
        end
        if (|leave_valid) begin
            leave_word[1] <= leave_in;
        end
        for (word_stage = 2; word_stage <= 7; word_stage = word_stage + 1) begin
            if (|leave_live[word_stage-1]) begin
                leave_word[word_stage] <= leave_word[word_stage-1];
            end
        end
        if (marker_valid) begin
            marker_step[1] <= marker_parity;
        end
        for (word_stage = 2; word_stage <= 7; word_stage = word_stage + 1) begin
            if (marker_live[word_stage-1]) begin
                marker_step[word_stage] <= marker_step[word_stage-1];
            end
        end
    end

    // Partial sums per slot
    reg [32*SLOTS-1:0] partial0;
    reg [32*SLOTS-1:0] partial1;
    wire [127:0]       accumulate_sum;

    // Accumulate group gradients, stage 4
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_accumulate
            wire [GROUP_BITS-1:0] word = group_word[4][GROUP_BITS*g +: GROUP_BITS];
            wire        hit          = word[11];
            wire        odd          = word[10];
            wire        forward      = word[9];
            wire [1:0]  forward_lane = word[8:7];
            wire        zero         = word[6];
            wire [5:0]  slot         = word[5:0];
            wire [1:0]  pick         = source4[2*g +: 2];
            wire [31:0] stored       = odd ? partial1[32*slot +: 32] : partial0[32*slot +: 32];
            wire [31:0] gradient     = (pick == SOURCE_X) ? x4
                                     : (pick == SOURCE_Y) ? y4
                                     : (pick == SOURCE_Z) ? z_sum
                                     : {raw4[16*g +: 16], 16'd0};
            // A slot hit two cycles ago has its sum still in the adder, and a slot created
            // last cycle has its odd sum initialised only now
            wire [31:0] operand      = (~hit | zero) ? NEGATIVE_ZERO
                                     : forward ? accumulate_sum[32*forward_lane +: 32]
                                     : stored;

            wue_fp32_add u_add_accumulate (
                .clk      (clk),
                .rst_n    (rst_n),
                .in_valid (group_live[4][g]),
                .a        (operand),
                .b        (gradient),
                .sum      (accumulate_sum[32*g +: 32])
            );
        end
    endgenerate

    // Read leaving slots a cycle after the accumulate reads, stage 5
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_leave
            wire [5:0] slot = leave_word[5][LEAVE_BITS*g +: 6];

            wue_fp32_add u_add_leave (
                .clk      (clk),
                .rst_n    (rst_n),
                .in_valid (leave_live[5][g]),
                .a        (partial0[32*slot +: 32]),
                .b        (partial1[32*slot +: 32]),
                .sum      (item_sum[32*g +: 32])
            );

            assign item_valid[g]         = leave_live[7][g];
            assign item_victim[g]        = leave_word[7][LEAVE_BITS*g+18];
            assign item_parity[g]        = leave_word[7][LEAVE_BITS*g+17];
            assign item_row[11*g +: 11]  = leave_word[7][LEAVE_BITS*g+6 +: 11];
        end
    endgenerate

    assign item_marker        = marker_live[7];
    assign item_marker_parity = marker_step[7];

    // Write sums back, stage 5 for new odd sums and stage 6 for adder results
    genvar i;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
            reg [3:0] write_even;
            reg [3:0] write_odd;
            reg [3:0] start_odd;
            integer lane;
            always @(*) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    write_even[lane] = group_live[6][lane] & (group_word[6][GROUP_BITS*lane +: 6] == i)
                                     & ~group_word[6][GROUP_BITS*lane+10];
                    write_odd[lane]  = group_live[6][lane] & (group_word[6][GROUP_BITS*lane +: 6] == i)
                                     & group_word[6][GROUP_BITS*lane+10];
                    start_odd[lane]  = group_live[5][lane] & (group_word[5][GROUP_BITS*lane +: 6] == i)
                                     & ~group_word[5][GROUP_BITS*lane+11];
                end
            end

            always @(posedge clk) begin
                if (|write_even) begin
                    partial0[32*i +: 32] <= ({32{write_even[0]}} & accumulate_sum[31:0])
                                          | ({32{write_even[1]}} & accumulate_sum[63:32])
                                          | ({32{write_even[2]}} & accumulate_sum[95:64])
                                          | ({32{write_even[3]}} & accumulate_sum[127:96]);
                end
                if (|start_odd) begin
                    partial1[32*i +: 32] <= NEGATIVE_ZERO;
                end else if (|write_odd) begin
                    partial1[32*i +: 32] <= ({32{write_odd[0]}} & accumulate_sum[31:0])
                                          | ({32{write_odd[1]}} & accumulate_sum[63:32])
                                          | ({32{write_odd[2]}} & accumulate_sum[95:64])
                                          | ({32{write_odd[3]}} & accumulate_sum[127:96]);
                end
            end
        end
    endgenerate

endmodule
