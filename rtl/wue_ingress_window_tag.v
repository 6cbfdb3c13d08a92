// Coalescing window tag loop

module wue_ingress_window_tag #(
    parameter WINDOW_ENTRIES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire        beat_last,
    input  wire [3:0]  beat_leader,
    input  wire [43:0] beat_row,
    input  wire [43:0] next_row,
    input  wire        room_ok,
    output wire        take,
    output wire [3:0]  group_valid,
    output wire [3:0]  group_hit,
    output reg  [23:0] group_slot,
    output wire [3:0]  group_odd,
    output wire [3:0]  group_forward,
    output wire [7:0]  group_forward_lane,
    output wire [3:0]  group_zero,
    output wire [3:0]  leave_valid,
    output reg  [23:0] leave_slot,
    output reg  [43:0] leave_row,
    output wire [3:0]  leave_parity,
    output wire [3:0]  leave_victim,
    output wire        marker_valid,
    output wire        marker_parity,
    output reg  [11:0] bank_items,
    output wire        busy
);

    function integer bits_for;
        input integer value;
        integer n;
        begin
            n = 0;
            while ((1 << n) < value)
                n = n + 1;
            bits_for = n;
        end
    endfunction

    // Four slots beyond the window hold entries that leave one cycle after their beat
    localparam SLOTS      = WINDOW_ENTRIES + 4;
    localparam PAIRS      = SLOTS * (SLOTS - 1) / 2;
    localparam COUNT_BITS = bits_for(WINDOW_ENTRIES + 5);
    localparam [COUNT_BITS-1:0] LIMIT = WINDOW_ENTRIES[COUNT_BITS-1:0];

    function integer pair_index;
        input integer older_slot;
        input integer newer_slot;
        begin
            pair_index = older_slot * SLOTS - older_slot * (older_slot + 1) / 2 + newer_slot - older_slot - 1;
        end
    endfunction

    // Slot state
    reg [SLOTS-1:0]      slot_valid;
    reg [SLOTS-1:0]      slot_step;
    reg [SLOTS-1:0]      slot_now;
    reg [SLOTS-1:0]      slot_odd;
    reg [11*SLOTS-1:0]   slot_row;
    reg [4*SLOTS-1:0]    slot_rank;
    reg [PAIRS-1:0]      older;
    reg [PAIRS-1:0]      same_step;

    // Recent history per slot
    reg [SLOTS-1:0]      touched1;
    reg [SLOTS-1:0]      touched2;
    reg [SLOTS-1:0]      created1;
    reg [2*SLOTS-1:0]    lane1;
    reg [2*SLOTS-1:0]    lane2;

    // Step state
    reg                  current_parity;
    reg [1:0]            markers;
    reg                  just_ended;
    reg [COUNT_BITS-1:0] current_count;
    reg [3:0]            victims;
    reg                  victim_ended;

    // Row matches of the head beat, per group and slot
    reg [4*SLOTS-1:0]    match;

    // Classify slots
    // Each slot keeps whether its step is the current one, and each pair of slots
    // whether they share a step, so that no compare with current_parity sits in the loop.
    // Slots are classified as going without room_ok. It gates only take, the leave
    // lanes and the marker, since nothing is allocated or ranked without room.
    wire old_parity = current_parity ^ markers[0];
    wire old_open   = (markers != 2'd0) & ~(just_ended & (markers == 2'd1));

    wire [SLOTS-1:0] old_entry;
    wire [SLOTS-1:0] old_last;
    wire [SLOTS-1:0] victim_going;
    wire [SLOTS-1:0] old_going;
    wire [SLOTS-1:0] going;
    wire [SLOTS-1:0] leave;
    wire [SLOTS-1:0] current;
    wire [SLOTS-1:0] free;
    wire [4*SLOTS-1:0] lane_select;

    genvar i;
    genvar j;
    genvar g;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_class
            wire [3:0] rank = slot_rank[4*i +: 4];
            wire victim_entry = slot_valid[i] & (slot_now[i] ^ victim_ended) & ~old_entry[i];
            wire in_victims = |(victims & ~rank);
            wire [3:0] rank_is = {rank[2] & ~rank[3], rank[1] & ~rank[2], rank[0] & ~rank[1], ~rank[0]};
            assign old_entry[i]    = slot_valid[i] & (slot_now[i] ^ markers[0]) & old_open;
            assign old_last[i]     = old_entry[i] & rank[3];
            assign old_going[i]    = old_entry[i] & ~rank[3];
            assign victim_going[i] = victim_entry & in_victims;
            assign going[i]        = old_going[i] | victim_going[i];
            assign leave[i]        = room_ok & going[i];
            assign current[i]      = slot_valid[i] & slot_now[i] & ~victim_going[i];
            assign free[i]         = ~slot_valid[i] | going[i];
            // Old entries take lanes upward from 0, victims downward from 3
            assign lane_select[i]           = (old_going[i] & rank_is[0]) | (victim_going[i] & rank_is[3]);
            assign lane_select[SLOTS+i]     = (old_going[i] & rank_is[1]) | (victim_going[i] & rank_is[2]);
            assign lane_select[2*SLOTS+i]   = (old_going[i] & rank_is[2]) | (victim_going[i] & rank_is[1]);
            assign lane_select[3*SLOTS+i]   = (old_going[i] & rank_is[3]) | (victim_going[i] & rank_is[0]);
        end
    endgenerate

    assign marker_valid  = room_ok & old_open & ~|old_last;
    assign marker_parity = old_parity;

    // Hold a first beat while two ended steps wait for markers
    assign take = beat_valid & room_ok & ~(beat_first & markers[1]);

    // Match groups against current entries
    wire [4*SLOTS-1:0] hit;
    wire [3:0]         miss;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_match
            for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
                assign hit[g*SLOTS+i] = take & beat_leader[g] & current[i] & match[g*SLOTS+i];
            end
            assign miss[g] = take & beat_leader[g] & ~|hit[g*SLOTS +: SLOTS];
        end
    endgenerate

    // Count free slots below and above each slot, up to two, by a prefix scan
    // The second pick from each end then needs no pass after the first.
    localparam SCAN_LEVELS = bits_for(SLOTS);

    wire [SLOTS-1:0] low_one  [0:SCAN_LEVELS];
    wire [SLOTS-1:0] low_two  [0:SCAN_LEVELS];
    wire [SLOTS-1:0] high_one [0:SCAN_LEVELS];
    wire [SLOTS-1:0] high_two [0:SCAN_LEVELS];

    assign low_one[0]  = free;
    assign low_two[0]  = {SLOTS{1'b0}};
    assign high_one[0] = free;
    assign high_two[0] = {SLOTS{1'b0}};

    genvar k;
    generate
        for (k = 0; k < SCAN_LEVELS; k = k + 1) begin : g_scan
            for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
                if (i >= (1 << k)) begin : g_low
                    assign low_one[k+1][i] = low_one[k][i] | low_one[k][i-(1<<k)];
                    assign low_two[k+1][i] = low_two[k][i] | low_two[k][i-(1<<k)] | (low_one[k][i] & low_one[k][i-(1<<k)]);
                end else begin : g_low_edge
                    assign low_one[k+1][i] = low_one[k][i];
                    assign low_two[k+1][i] = low_two[k][i];
                end
                if (i + (1 << k) < SLOTS) begin : g_high
                    assign high_one[k+1][i] = high_one[k][i] | high_one[k][i+(1<<k)];
                    assign high_two[k+1][i] = high_two[k][i] | high_two[k][i+(1<<k)] | (high_one[k][i] & high_one[k][i+(1<<k)]);
                end else begin : g_high_edge
                    assign high_one[k+1][i] = high_one[k][i];
                    assign high_two[k+1][i] = high_two[k][i];
                end
            end
        end
    endgenerate

    // Pick free slots from both ends
    wire [SLOTS-1:0] below_one = {low_one[SCAN_LEVELS][SLOTS-2:0], 1'b0};
    wire [SLOTS-1:0] below_two = {low_two[SCAN_LEVELS][SLOTS-2:0], 1'b0};
    wire [SLOTS-1:0] above_one = {1'b0, high_one[SCAN_LEVELS][SLOTS-1:1]};
    wire [SLOTS-1:0] above_two = {1'b0, high_two[SCAN_LEVELS][SLOTS-1:1]};

    wire [SLOTS-1:0] lowest       = free & ~below_one;
    wire [SLOTS-1:0] next_lowest  = free & below_one & ~below_two;
    wire [SLOTS-1:0] highest      = free & ~above_one;
    wire [SLOTS-1:0] next_highest = free & above_one & ~above_two;

    wire [4*SLOTS-1:0] pick = {next_highest, next_lowest, highest, lowest};

    // Give each miss the next pick in group order
    wire [1:0] miss_rank1 = {1'b0, miss[0]};
    wire [1:0] miss_rank2 = {1'b0, miss[0]} + {1'b0, miss[1]};
    wire [1:0] miss_rank3 = {1'b0, miss[0]} + {1'b0, miss[1]} + {1'b0, miss[2]};
    wire [2:0] miss_count = {2'b00, miss[0]} + {2'b00, miss[1]} + {2'b00, miss[2]} + {2'b00, miss[3]};

    wire [4*SLOTS-1:0] alloc;
    assign alloc[0 +: SLOTS]       = {SLOTS{miss[0]}} & pick[0 +: SLOTS];
    assign alloc[SLOTS +: SLOTS]   = {SLOTS{miss[1]}} & pick[SLOTS*miss_rank1 +: SLOTS];
    assign alloc[2*SLOTS +: SLOTS] = {SLOTS{miss[2]}} & pick[SLOTS*miss_rank2 +: SLOTS];
    assign alloc[3*SLOTS +: SLOTS] = {SLOTS{miss[3]}} & pick[SLOTS*miss_rank3 +: SLOTS];

    wire [SLOTS-1:0] hit_any = hit[0 +: SLOTS] | hit[SLOTS +: SLOTS] | hit[2*SLOTS +: SLOTS]
                             | hit[3*SLOTS +: SLOTS];
    wire [SLOTS-1:0] created = alloc[0 +: SLOTS] | alloc[SLOTS +: SLOTS] | alloc[2*SLOTS +: SLOTS]
                             | alloc[3*SLOTS +: SLOTS];
    wire [SLOTS-1:0] touched = hit_any | created;

    // Group that touched each slot
    wire [2*SLOTS-1:0] order;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_order
            wire [3:1] by_group = {hit[3*SLOTS+i] | alloc[3*SLOTS+i], hit[2*SLOTS+i] | alloc[2*SLOTS+i],
                                   hit[SLOTS+i] | alloc[SLOTS+i]};
            assign order[2*i]   = by_group[1] | by_group[3];
            assign order[2*i+1] = by_group[2] | by_group[3];
        end
    endgenerate

    // Next slot contents
    wire             step_end   = take & beat_last;
    wire [SLOTS-1:0] valid_next = (slot_valid & ~leave) | created;
    wire [SLOTS-1:0] now_next   = (created & {SLOTS{~step_end}}) | (~created & (slot_now ^ {SLOTS{step_end}}));

    // Touched slots become the most recent, in group order, and new ones join the current step
    wire [PAIRS-1:0] older_next;
    wire [PAIRS-1:0] same_next;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_age_row
            for (j = i + 1; j < SLOTS; j = j + 1) begin : g_age_col
                localparam K = pair_index(i, j);
                assign older_next[K] = (touched[i] & touched[j]) ? (order[2*i +: 2] < order[2*j +: 2])
                                     : (touched[j] | (~touched[i] & older[K]));
                assign same_next[K]  = created[i] ? (created[j] | slot_now[j])
                                     : created[j] ? slot_now[i]
                                     : same_step[K];
            end
        end
    endgenerate

    // Rank each slot among older entries of its own step
    // An untouched slot keeps the older entries of its step that stay and are not hit.
    // A touched slot follows every staying entry of the current step and the groups
    // ahead of its own, so its rank needs no count after the allocation.
    wire [SLOTS-1:0] staying = slot_valid & ~going & ~hit_any;
    wire [3:0]       current_staying;

    wue_ingress_count4 #(
        .WIDTH (SLOTS)
    ) u_count_current (
        .bits     (staying & slot_now),
        .at_least (current_staying)
    );

    // Add the groups ahead to the count, saturating at four
    wire [6:0]  rank_base = {current_staying, 3'b111};
    wire [1:0]  groups_ahead1 = {1'b0, beat_leader[0]};
    wire [1:0]  groups_ahead2 = {1'b0, beat_leader[0]} + {1'b0, beat_leader[1]};
    wire [1:0]  groups_ahead3 = {1'b0, beat_leader[0]} + {1'b0, beat_leader[1]} + {1'b0, beat_leader[2]};
    wire [15:0] group_rank = {rank_base[3-groups_ahead3 +: 4], rank_base[3-groups_ahead2 +: 4],
                              rank_base[3-groups_ahead1 +: 4], rank_base[3 +: 4]};

    wire [4*SLOTS-1:0] rank_next;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_rank
            wire [SLOTS-1:0] ahead;
            for (j = 0; j < SLOTS; j = j + 1) begin : g_other
                if (j < i) begin : g_lower
                    assign ahead[j] = staying[j] & same_step[pair_index(j, i)] & older[pair_index(j, i)];
                end else if (j > i) begin : g_upper
                    assign ahead[j] = staying[j] & same_step[pair_index(i, j)] & ~older[pair_index(i, j)];
                end else begin : g_self
                    assign ahead[j] = 1'b0;
                end
            end
            wire [3:0] kept_rank;
            wue_ingress_count4 #(
                .WIDTH (SLOTS)
            ) u_count (
                .bits     (ahead),
                .at_least (kept_rank)
            );
            wire [3:0] touch = {hit[3*SLOTS+i] | alloc[3*SLOTS+i], hit[2*SLOTS+i] | alloc[2*SLOTS+i],
                                hit[SLOTS+i] | alloc[SLOTS+i], hit[i] | alloc[i]};
            wire [3:0] touched_rank = ({4{touch[0]}} & group_rank[3:0]) | ({4{touch[1]}} & group_rank[7:4])
                                    | ({4{touch[2]}} & group_rank[11:8]) | ({4{touch[3]}} & group_rank[15:12]);
            assign rank_next[4*i +: 4] = touched[i] ? touched_rank : kept_rank;
        end
    endgenerate

    // Count current entries and victims for the next cycle
    // Victims are kept as a thermometer code, bit k set when more than k entries leave,
    // so that each slot compares them with its rank in one gate.
    wire [COUNT_BITS-1:0] count_sum = current_count + {{(COUNT_BITS-3){1'b0}}, miss_count};
    wire                  overflow  = count_sum > LIMIT;
    wire [3:0]            excess    = {count_sum > LIMIT + 3, count_sum > LIMIT + 2, count_sum > LIMIT + 1, overflow};

    // Compare the next head beat with the slots a cycle ahead
    // Created slots take their row from this beat, so they compare the two beats.
    wire [15:0]        beat_match;
    wire [4*SLOTS-1:0] match_next;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_next
            for (j = 0; j < 4; j = j + 1) begin : g_beat
                assign beat_match[4*g+j] = next_row[11*g +: 11] == beat_row[11*j +: 11];
            end
            for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
                wire kept_match = next_row[11*g +: 11] == slot_row[11*i +: 11];
                assign match_next[g*SLOTS+i] = created[i] ? beat_match[4*g+order[2*i +: 2]] : kept_match;
            end
        end
    endgenerate

    always @(posedge clk) begin
        match <= match_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= {SLOTS{1'b0}};
            touched1 <= {SLOTS{1'b0}};
            touched2 <= {SLOTS{1'b0}};
            created1 <= {SLOTS{1'b0}};
            current_parity <= 1'b0;
            markers <= 2'd0;
            just_ended <= 1'b0;
            current_count <= {COUNT_BITS{1'b0}};
            victims <= 4'd0;
            victim_ended <= 1'b0;
        end else begin
            slot_valid <= valid_next;
            touched1 <= touched;
            touched2 <= touched1;
            created1 <= created;
            current_parity <= current_parity ^ (take & beat_last);
            markers <= markers + {1'b0, take & beat_last} - {1'b0, marker_valid};
            just_ended <= take & beat_last;
            if (take) begin
                current_count <= beat_last ? {COUNT_BITS{1'b0}} : (overflow ? LIMIT : count_sum);
                victim_ended <= beat_last;
            end
            if (room_ok) begin
                victims <= excess;
            end
        end
    end

    // Per slot fields
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot_state
            always @(posedge clk) begin
                slot_now[i] <= now_next[i];
                if (created[i]) begin
                    slot_step[i] <= current_parity;
                    slot_row[11*i +: 11] <= beat_row[11*order[2*i +: 2] +: 11];
                end
                if (touched[i]) begin
                    slot_odd[i] <= ~hit_any[i] | ~slot_odd[i];
                end
                lane2[2*i +: 2] <= lane1[2*i +: 2];
                if (touched[i]) begin
                    lane1[2*i +: 2] <= order[2*i +: 2];
                end
            end
            for (j = i + 1; j < SLOTS; j = j + 1) begin : g_age
                localparam K = pair_index(i, j);
                // Both hold their value unless a slot of the pair is touched, so they need no enable
                always @(posedge clk) begin
                    older[K] <= older_next[K];
                    same_step[K] <= same_next[K];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (take | (|leave)) begin
            slot_rank <= rank_next;
        end
    end

    // Group results for the data pipeline
    wire [SLOTS-1:0] lane2_low;
    wire [SLOTS-1:0] lane2_high;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_lane2
            assign lane2_low[i]  = lane2[2*i];
            assign lane2_high[i] = lane2[2*i+1];
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            wire [SLOTS-1:0] group_hit_slots = hit[g*SLOTS +: SLOTS];
            assign group_valid[g]   = take & beat_leader[g];
            assign group_hit[g]     = |group_hit_slots;
            assign group_odd[g]     = |(group_hit_slots & slot_odd);
            assign group_forward[g] = |(group_hit_slots & touched1 & touched2);
            assign group_zero[g]    = |(group_hit_slots & created1);
            assign group_forward_lane[2*g]   = |(group_hit_slots & lane2_low);
            assign group_forward_lane[2*g+1] = |(group_hit_slots & lane2_high);
        end
    endgenerate

    // Leave lanes
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_leave
            wire [SLOTS-1:0] slots = lane_select[g*SLOTS +: SLOTS];
            assign leave_valid[g]  = room_ok & (|slots);
            assign leave_parity[g] = |(slots & slot_step);
            assign leave_victim[g] = |(slots & victim_going);
        end
    endgenerate

    integer l;
    integer s;
    integer b;
    always @(*) begin
        group_slot = 24'd0;
        leave_slot = 24'd0;
        leave_row = 44'd0;
        for (l = 0; l < 4; l = l + 1) begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                if (hit[l*SLOTS+s] | alloc[l*SLOTS+s]) begin
                    group_slot[6*l +: 6] = group_slot[6*l +: 6] | s[5:0];
                end
                if (lane_select[l*SLOTS+s]) begin
                    leave_slot[6*l +: 6] = leave_slot[6*l +: 6] | s[5:0];
                    leave_row[11*l +: 11] = leave_row[11*l +: 11] | slot_row[11*s +: 11];
                end
            end
        end
        bank_items = 12'd0;
        for (b = 0; b < 4; b = b + 1) begin
            bank_items[3*b +: 3] = {2'b00, marker_valid};
            for (l = 0; l < 4; l = l + 1) begin
                if (leave_valid[l] & (leave_row[11*l +: 2] == b[1:0])) begin
                    bank_items[3*b +: 3] = bank_items[3*b +: 3] + 3'd1;
                end
            end
        end
    end

    assign busy = (|slot_valid) | (markers != 2'd0);

endmodule
