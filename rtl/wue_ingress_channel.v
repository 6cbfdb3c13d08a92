// Dispatch queue and credit channel

module wue_ingress_channel #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [43:0]  item_row,
    input  wire [3:0]   item_parity,
    input  wire [127:0] item_sum,
    input  wire         item_marker,
    input  wire         item_marker_parity,
    input  wire [3:0]   early_valid,
    input  wire [3:0]   early_victim,
    input  wire [7:0]   early_bank,
    input  wire         early_marker,
    input  wire [2:0]   reserve,
    input  wire         credit,
    output reg          disp_valid,
    output reg  [42:0]  disp_data,
    output wire         room_ok,
    output reg          busy
);

    // Five interleaved lanes of four items, so that every lane takes at most one write per cycle
    localparam LANES = 5;
    localparam DEPTH = 4 * LANES;
    localparam [4:0] ROOM_LIMIT = DEPTH - LANES;

    reg [3:0] credits;
    reg [4:0] pending;
    reg [4:0] count;
    reg [2:0] write_lane;
    reg [2:0] read_lane;
    reg [2*LANES-1:0] write_slot;
    reg [2*LANES-1:0] read_slot;
    reg [43*DEPTH-1:0] store;

    // Select this bank's items of the next cycle
    // Lanes, lane writes and the written count are decided a cycle ahead from the
    // leave stage and registered, because the position sums took most of the cycle
    // in front of the queue's write enables.
    wire [3:0] mine;
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_mine
            assign mine[l] = early_valid[l] & (early_bank[2*l +: 2] == BANK);
        end
    endgenerate

    // Order: older step by lane, marker, current step by falling lane
    wire [3:0] older_step = mine & ~early_victim;
    wire [3:0] newer_step = mine & early_victim;
    wire [2:0] older_count = {2'b00, older_step[0]} + {2'b00, older_step[1]} + {2'b00, older_step[2]}
                           + {2'b00, older_step[3]};

    reg [19:0] offset;
    integer s;
    integer t;
    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            offset[4*s +: 4] = 4'd0;
            if (older_step[s]) begin
                for (t = 0; t < s; t = t + 1) begin
                    offset[4*s +: 4] = offset[4*s +: 4] + {3'b000, older_step[t]};
                end
            end else begin
                offset[4*s +: 4] = {1'b0, older_count} + {3'b000, early_marker};
                for (t = s + 1; t < 4; t = t + 1) begin
                    offset[4*s +: 4] = offset[4*s +: 4] + {3'b000, newer_step[t]};
                end
            end
        end
        offset[16 +: 4] = {1'b0, older_count};
    end

    wire [4:0] source_next = {early_marker, mine};

    // Step the write lane past this cycle's items
    reg  [3:0] written;
    wire [3:0] next_lane_sum = {1'b0, write_lane} + written;
    wire [2:0] write_lane_next = (next_lane_sum >= LANES) ? next_lane_sum[2:0] - LANES : next_lane_sum[2:0];

    // Pick the source of every lane
    reg [LANES-1:0]   lane_write_next;
    reg [5*LANES-1:0] lane_source_next;
    reg [3:0]         written_next;
    reg [3:0]         position;
    integer route;
    integer m;
    always @(*) begin
        written_next = 4'd0;
        lane_write_next = {LANES{1'b0}};
        lane_source_next = {5*LANES{1'b0}};
        for (m = 0; m < 5; m = m + 1) begin
            position = {1'b0, write_lane_next} + offset[4*m +: 4];
            if (position >= LANES) begin
                position = position - LANES;
            end
            for (route = 0; route < LANES; route = route + 1) begin
                if (source_next[m] && position == route[3:0]) begin
                    lane_write_next[route] = 1'b1;
                    lane_source_next[5*route+m] = 1'b1;
                end
            end
            written_next = written_next + {3'b000, source_next[m]};
        end
    end

    reg [LANES-1:0]   lane_write;
    reg [5*LANES-1:0] lane_source;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_write <= {LANES{1'b0}};
            lane_source <= {5*LANES{1'b0}};
            written <= 4'd0;
        end else begin
            lane_write <= lane_write_next;
            lane_source <= lane_source_next;
            written <= written_next;
        end
    end

    // Form the five candidate items
    wire [43*5-1:0] source_item;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_source
            assign source_item[43*l +: 43] = {1'b0, item_parity[l], item_row[11*l+2 +: 9], item_sum[32*l +: 32]};
        end
    endgenerate
    assign source_item[43*4 +: 43] = {1'b1, item_marker_parity, 41'd0};

    // Route every item to its lane
    reg [43*LANES-1:0] lane_item;
    integer lane_index;
    always @(*) begin
        for (route = 0; route < LANES; route = route + 1) begin
            lane_item[43*route +: 43] = 43'd0;
            for (m = 0; m < 5; m = m + 1) begin
                lane_item[43*route +: 43] = lane_item[43*route +: 43]
                                          | ({43{lane_source[5*route+m]}} & source_item[43*m +: 43]);
            end
        end
    end

    // Drain one item per cycle while a credit is held
    wire        pop  = (count != 5'd0) & (credits != 4'd0);
    wire [4:0]  head_index = {read_lane, read_slot[2*read_lane +: 2]};
    wire [42:0] head       = store[43*head_index +: 43];

    wire [3:0] credits_next = credits + {3'b000, credit} - {3'b000, pop};
    wire [4:0] pending_next = pending + {2'b00, reserve} - {4'b0000, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'd8;
            pending <= 5'd0;
            count <= 5'd0;
            write_lane <= 3'd0;
            read_lane <= 3'd0;
            write_slot <= {2*LANES{1'b0}};
            read_slot <= {2*LANES{1'b0}};
            disp_valid <= 1'b0;
            busy <= 1'b0;
        end else begin
            credits <= credits_next;
            pending <= pending_next;
            count <= count + {1'b0, written} - {4'b0000, pop};
            write_lane <= write_lane_next;

            // Step the slot pointers with a fixed index per lane. Yosys writes a variable part-select
            // target back as a select with a negative offset, which Verilator evaluates as offset zero.
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                if (lane_write[lane_index]) begin
                    write_slot[2*lane_index +: 2] <= write_slot[2*lane_index +: 2] + 2'd1;
                end
                if (pop && (read_lane == lane_index)) begin
                    read_slot[2*lane_index +: 2] <= read_slot[2*lane_index +: 2] + 2'd1;
                end
            end

            if (pop) begin
                read_lane <= (read_lane == LANES - 1) ? 3'd0 : read_lane + 3'd1;
            end
            disp_valid <= pop;

            // Register the busy term apart from disp_valid
            // The output keeps only a fifth of the period inside, so its flop drives the pin alone.
            busy <= (pending_next != 5'd0) | pop | (credits_next != 4'd8);
        end
    end

    // Store items by lane and slot
    genvar lane;
    genvar slot;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
                always @(posedge clk) begin
                    if (lane_write[lane] && (write_slot[2*lane +: 2] == slot)) begin
                        store[43*(4*lane+slot) +: 43] <= lane_item[43*lane +: 43];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (pop) begin
            disp_data <= head;
        end
    end

    assign room_ok = pending <= ROOM_LIMIT;

endmodule
