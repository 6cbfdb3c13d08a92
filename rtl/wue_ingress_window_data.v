// Coalescing window sums and adders

module wue_ingress_window_data #(
    parameter WINDOW_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         beat_valid,
    input  wire         take,
    input  wire [63:0]  beat_gradient,
    input  wire [7:0]   beat_plan,
    input  wire [63:0]  beat_operands,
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
    output wire [43:0]  item_row,
    output wire [3:0]   item_parity,
    output wire [127:0] item_sum,
    output wire         item_marker,
    output wire         item_marker_parity,
    output wire [3:0]   early_valid,
    output wire [3:0]   early_victim,
    output wire [7:0]   early_bank,
    output wire         early_marker
);

    localparam SLOTS = WINDOW_ENTRIES + 4;
    localparam [31:0] NEGATIVE_ZERO = 32'h80000000;

    localparam SOURCE_RAW = 2'd0;
    localparam SOURCE_X   = 2'd1;
    localparam SOURCE_Y   = 2'd2;
    localparam SOURCE_Z   = 2'd3;

    // Plan fields
    wire [7:0] source   = beat_plan;
    wire       uses_x   = source != {4{SOURCE_RAW}};
    wire       uses_y   = (source[1:0] == SOURCE_Y) | (source[3:2] == SOURCE_Y) | (source[5:4] == SOURCE_Y)
                        | (source[1:0] == SOURCE_Z) | (source[3:2] == SOURCE_Z);

    // First level of the group tree
    wire [31:0] x_sum;
    wire [31:0] y_sum;

    wue_fp32_add u_add_x (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (beat_valid & uses_x),
        .a        ({beat_operands[15:0], 16'd0}),
        .b        ({beat_operands[31:16], 16'd0}),
        .sum      (x_sum)
    );

    wue_fp32_add u_add_y (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (beat_valid & uses_y),
        .a        ({beat_operands[47:32], 16'd0}),
        .b        ({beat_operands[63:48], 16'd0}),
        .sum      (y_sum)
    );

    // Beat stages 1 to 4
    reg [3:1]   beat_live;
    reg [63:0]  raw1;
    reg [63:0]  raw2;
    reg [63:0]  raw3;
    reg [7:0]   source1;
    reg [7:0]   source2;
    reg [7:0]   source3;
    reg         z_wanted2;
    reg [31:0]  x3;
    reg [31:0]  y3;
    reg [127:0] gradient4;
    reg [3:0]   z_pick4;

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
            source1 <= source;
        end
        if (beat_live[1]) begin
            raw2 <= raw1;
            source2 <= source1;
            z_wanted2 <= (source1[1:0] == SOURCE_Z) | (source1[3:2] == SOURCE_Z);
        end
        if (beat_live[2]) begin
            raw3 <= raw2;
            source3 <= source2;
            x3 <= x_sum;
            y3 <= y_sum;
        end
    end

    // Second level of the group tree
    wire [31:0] z_sum;

    wue_fp32_add u_add_z (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (beat_live[2] & z_wanted2),
        .a        (x_sum),
        .b        (y_sum),
        .sum      (z_sum)
    );

    // Pick group gradients a stage early, all but the pair sum that is still in its adder
    integer lane;

    always @(posedge clk) begin
        if (beat_live[3]) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                case (source3[2*lane +: 2])
                    SOURCE_X: gradient4[32*lane +: 32] <= x3;
                    SOURCE_Y: gradient4[32*lane +: 32] <= y3;
                    default:  gradient4[32*lane +: 32] <= {raw3[16*lane +: 16], 16'd0};
                endcase
                z_pick4[lane] <= source3[2*lane +: 2] == SOURCE_Z;
            end
        end
    end

    // Group stages 1 to 7
    localparam GROUP_BITS = 12;
    reg [3:0]              group_live [1:7];
    reg [4*GROUP_BITS-1:0] group_word [1:7];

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
            for (live_stage = 1; live_stage <= 7; live_stage = live_stage + 1) begin
                group_live[live_stage] <= 4'd0;
            end
            for (live_stage = 1; live_stage <= 7; live_stage = live_stage + 1) begin
                leave_live[live_stage] <= 4'd0;
            end
            marker_live <= 7'd0;
        end else begin
            group_live[1] <= group_valid;
            for (live_stage = 2; live_stage <= 7; live_stage = live_stage + 1) begin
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
        for (word_stage = 2; word_stage <= 7; word_stage = word_stage + 1) begin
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
    reg  [127:0]       accumulate_hold;

    // Hold adder results for a cycle before the write-back
    // The adder outputs then load only the forward and read muxes, because they also
    // feed the adders' own first stage. Reads take a sum from the adder and the hold.
    genvar i;
    genvar w;
    wire [3:0]  result_live = group_live[6];
    wire [3:0]  write_live  = group_live[7];
    wire [3:0]  start_live;
    wire [3:0]  result_parity;
    wire [23:0] result_slot;
    wire [3:0]  write_parity;
    wire [23:0] write_slot;
    wire [23:0] start_slot;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_write
            always @(posedge clk) begin
                if (result_live[g]) begin
                    accumulate_hold[32*g +: 32] <= accumulate_sum[32*g +: 32];
                end
            end
            assign result_parity[g]      = group_word[6][GROUP_BITS*g+10];
            assign result_slot[6*g +: 6] = group_word[6][GROUP_BITS*g +: 6];
            assign write_parity[g]       = group_word[7][GROUP_BITS*g+10];
            assign write_slot[6*g +: 6]  = group_word[7][GROUP_BITS*g +: 6];
            assign start_live[g]         = group_live[5][g] & ~group_word[5][GROUP_BITS*g+11];
            assign start_slot[6*g +: 6]  = group_word[5][GROUP_BITS*g +: 6];
        end
    endgenerate

    // Accumulate group gradients, read in stage 3 and added in stage 4
    // The stage 3 read takes any sum written on the same clock edge or leaving
    // the adder, so the register holds in stage 4 exactly what the slot then
    // holds. The read selects are decoded a stage earlier, because a binary slot
    // number would drive every bit of both sums.
    reg [4*SLOTS-1:0] read_even3;
    reg [4*SLOTS-1:0] read_odd3;
    reg [127:0]       stored4;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_accumulate
            wire [5:0] early_slot = group_word[2][GROUP_BITS*g +: 6];
            wire       early_odd  = group_word[2][GROUP_BITS*g+10];

            for (i = 0; i < SLOTS; i = i + 1) begin : g_select
                always @(posedge clk) begin
                    if (group_live[2][g]) begin
                        read_even3[SLOTS*g+i] <= (early_slot == i) & ~early_odd;
                        read_odd3[SLOTS*g+i] <= (early_slot == i) & early_odd;
                    end
                end
            end

            wire [GROUP_BITS-1:0] word = group_word[3][GROUP_BITS*g +: GROUP_BITS];
            wire        hit          = word[11];
            wire        odd          = word[10];
            wire        forward      = word[9];
            wire [1:0]  forward_lane = word[8:7];
            wire        zero         = word[6];
            wire [5:0]  slot         = word[5:0];

            // Read the selected sum
            reg  [31:0] read;
            integer     read_slot;
            always @(*) begin
                read = 32'd0;
                for (read_slot = 0; read_slot < SLOTS; read_slot = read_slot + 1) begin
                    read = read | ({32{read_even3[SLOTS*g+read_slot]}} & partial0[32*read_slot +: 32])
                                | ({32{read_odd3[SLOTS*g+read_slot]}} & partial1[32*read_slot +: 32]);
                end
            end

            // Take sums on their way to the slot, the newer first
            wire [3:0] finished;
            wire [3:0] written;
            wire [3:0] started;
            for (w = 0; w < 4; w = w + 1) begin : g_lane
                assign finished[w] = result_live[w] & (result_slot[6*w +: 6] == slot) & (result_parity[w] == odd);
                assign written[w]  = write_live[w] & (write_slot[6*w +: 6] == slot) & (write_parity[w] == odd);
                assign started[w]  = start_live[w] & (start_slot[6*w +: 6] == slot) & odd;
            end
            wire [31:0] finished_sum = ({32{finished[0]}} & accumulate_sum[31:0])
                                     | ({32{finished[1]}} & accumulate_sum[63:32])
                                     | ({32{finished[2]}} & accumulate_sum[95:64])
                                     | ({32{finished[3]}} & accumulate_sum[127:96]);
            wire [31:0] written_sum  = ({32{written[0]}} & accumulate_hold[31:0])
                                     | ({32{written[1]}} & accumulate_hold[63:32])
                                     | ({32{written[2]}} & accumulate_hold[95:64])
                                     | ({32{written[3]}} & accumulate_hold[127:96]);
            wire [31:0] stored       = (|started) ? NEGATIVE_ZERO
                                     : (|finished) ? finished_sum
                                     : (|written) ? written_sum
                                     : read;

            // A miss starts from -0, and so does a slot created last cycle, whose odd sum is
            // set only now. A slot hit two cycles ago has its sum still in the adder.
            wire        from_zero    = ~hit | zero;
            wire        from_adder   = forward & ~from_zero;
            wire [3:0]  adder_lane   = {4{from_adder}} & (4'd1 << forward_lane);

            // Clear the stored operand when the adder forwards, so that no select gates it
            always @(posedge clk) begin
                if (group_live[3][g]) begin
                    stored4[32*g +: 32] <= from_adder ? 32'd0 : from_zero ? NEGATIVE_ZERO : stored;
                end
            end

            // Copy the forward select once for each byte of the operand
            // The adder reads its operand only in the stage after a live group, where all
            // four copies agree. They are loaded in four different ways so that synthesis
            // keeps them apart.
            reg [3:0] pick_byte0;
            reg [3:0] pick_byte1;
            reg [3:0] pick_byte2;
            reg [3:0] pick_byte3;

            always @(posedge clk) begin
                if (group_live[3][g]) begin
                    pick_byte0 <= adder_lane;
                end
                pick_byte1 <= group_live[3][g] ? adder_lane : 4'd0;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    pick_byte2 <= 4'd0;
                    pick_byte3 <= 4'd0;
                end else begin
                    if (group_live[3][g]) begin
                        pick_byte2 <= adder_lane;
                    end
                    pick_byte3 <= group_live[3][g] ? adder_lane : 4'd0;
                end
            end

            wire [15:0] pick = {pick_byte3, pick_byte2, pick_byte1, pick_byte0};
            wire [31:0] operand;

            for (w = 0; w < 4; w = w + 1) begin : g_byte
                wire [3:0] byte_pick = pick[4*w +: 4];
                assign operand[8*w +: 8] = stored4[32*g+8*w +: 8]
                                         | ({8{byte_pick[0]}} & accumulate_sum[8*w +: 8])
                                         | ({8{byte_pick[1]}} & accumulate_sum[32+8*w +: 8])
                                         | ({8{byte_pick[2]}} & accumulate_sum[64+8*w +: 8])
                                         | ({8{byte_pick[3]}} & accumulate_sum[96+8*w +: 8]);
            end
            wire [31:0] gradient = z_pick4[g] ? z_sum : gradient4[32*g +: 32];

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

    // Read leaving slots in stage 4, a cycle after the accumulate reads, and add them in stage 5
    reg [4*SLOTS-1:0] leave_select4;
    reg [127:0]       leave_even5;
    reg [127:0]       leave_odd5;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_leave
            wire [5:0] early_slot = leave_word[3][LEAVE_BITS*g +: 6];

            for (i = 0; i < SLOTS; i = i + 1) begin : g_select
                always @(posedge clk) begin
                    if (leave_live[3][g]) begin
                        leave_select4[SLOTS*g+i] <= early_slot == i;
                    end
                end
            end

            wire [5:0] slot = leave_word[4][LEAVE_BITS*g +: 6];

            // Read both sums of the leaving slot
            reg  [31:0] read_even;
            reg  [31:0] read_odd;
            integer     read_slot;
            always @(*) begin
                read_even = 32'd0;
                read_odd = 32'd0;
                for (read_slot = 0; read_slot < SLOTS; read_slot = read_slot + 1) begin
                    read_even = read_even | ({32{leave_select4[SLOTS*g+read_slot]}} & partial0[32*read_slot +: 32]);
                    read_odd = read_odd | ({32{leave_select4[SLOTS*g+read_slot]}} & partial1[32*read_slot +: 32]);
                end
            end

            // Take sums on their way to the slot, the newer first
            wire [3:0] finished_even;
            wire [3:0] finished_odd;
            wire [3:0] written_even;
            wire [3:0] written_odd;
            wire [3:0] started;
            for (w = 0; w < 4; w = w + 1) begin : g_lane
                wire result_same = result_live[w] & (result_slot[6*w +: 6] == slot);
                wire write_same  = write_live[w] & (write_slot[6*w +: 6] == slot);
                assign finished_even[w] = result_same & ~result_parity[w];
                assign finished_odd[w]  = result_same & result_parity[w];
                assign written_even[w]  = write_same & ~write_parity[w];
                assign written_odd[w]   = write_same & write_parity[w];
                assign started[w]       = start_live[w] & (start_slot[6*w +: 6] == slot);
            end
            wire [31:0] finished_even_sum = ({32{finished_even[0]}} & accumulate_sum[31:0])
                                          | ({32{finished_even[1]}} & accumulate_sum[63:32])
                                          | ({32{finished_even[2]}} & accumulate_sum[95:64])
                                          | ({32{finished_even[3]}} & accumulate_sum[127:96]);
            wire [31:0] finished_odd_sum  = ({32{finished_odd[0]}} & accumulate_sum[31:0])
                                          | ({32{finished_odd[1]}} & accumulate_sum[63:32])
                                          | ({32{finished_odd[2]}} & accumulate_sum[95:64])
                                          | ({32{finished_odd[3]}} & accumulate_sum[127:96]);
            wire [31:0] even_sum = ({32{written_even[0]}} & accumulate_hold[31:0])
                                 | ({32{written_even[1]}} & accumulate_hold[63:32])
                                 | ({32{written_even[2]}} & accumulate_hold[95:64])
                                 | ({32{written_even[3]}} & accumulate_hold[127:96]);
            wire [31:0] odd_sum  = ({32{written_odd[0]}} & accumulate_hold[31:0])
                                 | ({32{written_odd[1]}} & accumulate_hold[63:32])
                                 | ({32{written_odd[2]}} & accumulate_hold[95:64])
                                 | ({32{written_odd[3]}} & accumulate_hold[127:96]);

            always @(posedge clk) begin
                if (leave_live[4][g]) begin
                    leave_even5[32*g +: 32] <= (|finished_even) ? finished_even_sum
                                             : (|written_even) ? even_sum
                                             : read_even;
                    leave_odd5[32*g +: 32] <= (|started) ? NEGATIVE_ZERO
                                            : (|finished_odd) ? finished_odd_sum
                                            : (|written_odd) ? odd_sum
                                            : read_odd;
                end
            end

            wue_fp32_add u_add_leave (
                .clk      (clk),
                .rst_n    (rst_n),
                .in_valid (leave_live[5][g]),
                .a        (leave_even5[32*g +: 32]),
                .b        (leave_odd5[32*g +: 32]),
                .sum      (item_sum[32*g +: 32])
            );

            assign item_parity[g]        = leave_word[7][LEAVE_BITS*g+17];
            assign item_row[11*g +: 11]  = leave_word[7][LEAVE_BITS*g+6 +: 11];
            assign early_valid[g]        = leave_live[6][g];
            assign early_victim[g]       = leave_word[6][LEAVE_BITS*g+18];
            assign early_bank[2*g +: 2]  = leave_word[6][LEAVE_BITS*g+6 +: 2];
        end
    endgenerate

    assign item_marker        = marker_live[7];
    assign item_marker_parity = marker_step[7];
    assign early_marker       = marker_live[6];

    // Write sums back, stage 5 for new odd sums and stage 7 for adder results
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
            reg [3:0] write_even;
            reg [3:0] write_odd;
            reg [3:0] start_odd;
            integer writer;
            always @(*) begin
                for (writer = 0; writer < 4; writer = writer + 1) begin
                    write_even[writer] = write_live[writer] & (write_slot[6*writer +: 6] == i) & ~write_parity[writer];
                    write_odd[writer]  = write_live[writer] & (write_slot[6*writer +: 6] == i) & write_parity[writer];
                    start_odd[writer]  = start_live[writer] & (start_slot[6*writer +: 6] == i);
                end
            end

            always @(posedge clk) begin
                if (|write_even) begin
                    partial0[32*i +: 32] <= ({32{write_even[0]}} & accumulate_hold[31:0])
                                          | ({32{write_even[1]}} & accumulate_hold[63:32])
                                          | ({32{write_even[2]}} & accumulate_hold[95:64])
                                          | ({32{write_even[3]}} & accumulate_hold[127:96]);
                end
                if (|start_odd) begin
                    partial1[32*i +: 32] <= NEGATIVE_ZERO;
                end else if (|write_odd) begin
                    partial1[32*i +: 32] <= ({32{write_odd[0]}} & accumulate_hold[31:0])
                                          | ({32{write_odd[1]}} & accumulate_hold[63:32])
                                          | ({32{write_odd[2]}} & accumulate_hold[95:64])
                                          | ({32{write_odd[3]}} & accumulate_hold[127:96]);
                end
            end
        end
    endgenerate

endmodule
