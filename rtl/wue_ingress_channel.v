// Dispatch queue and credit channel

module wue_ingress_channel #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   item_valid,
    input  wire [3:0]   item_victim,
    input  wire [43:0]  item_row,
    input  wire [3:0]   item_parity,
    input  wire [127:0] item_sum,
    input  wire         item_marker,
    input  wire         item_marker_parity,
    input  wire [2:0]   reserve,
    input  wire         credit,
    output reg          disp_valid,
    output reg  [42:0]  disp_data,
    output wire         room_ok,
    output wire         busy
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
    reg [42:0] store [0:DEPTH-1];
    reg credit_in;

    // Select this bank's items
    wire [3:0] mine;
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_mine
            assign mine[l] = item_valid[l] & (item_row[11*l +: 2] == BANK);
        end
    endgenerate

    // Order: older step by lane, marker, current step by falling lane
    wire [3:0] older_step = mine & ~item_victim;
    wire [3:0] newer_step = mine & item_victim;
    wire [2:0] older_count = {2'b00, older_step[0]} + {2'b00, older_step[1]} + {2'b00, older_step[2]}
                           + {2'b00, older_step[3]};

    reg [3:0] offset [0:4];
    integer s;
    integer t;
    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            offset[s] = 4'd0;
            if (older_step[s]) begin
                for (t = 0; t < s; t = t + 1) begin
                    offset[s] = offset[s] + {3'b000, older_step[t]};
                end
            end else begin
                offset[s] = {1'b0, older_count} + {3'b000, item_marker};
                for (t = s + 1; t < 4; t = t + 1) begin
                    offset[s] = offset[s] + {3'b000, newer_step[t]};
                end
            end
        end
        offset[4] = {1'b0, older_count};
    end

    wire [4:0] source_valid = {item_marker, mine};

    function [42:0] source_item;
        input integer index;
        begin
            if (index == 4) begin
                source_item = {1'b1, item_marker_parity, 41'd0};
            end else begin
                source_item = {1'b0, item_parity[index], item_row[11*index+2 +: 9], item_sum[32*index +: 32]};
            end
        end
    endfunction

    // Route every item to its lane
    reg [LANES-1:0] lane_write;
    reg [42:0]      lane_item [0:LANES-1];
    reg [3:0]       position;
    reg [3:0]       written;
    integer n;
    integer m;
    always @(*) begin
        written = 4'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            lane_write[n] = 1'b0;
            lane_item[n] = 43'd0;
        end
        for (m = 0; m < 5; m = m + 1) begin
            position = {1'b0, write_lane} + offset[m];
            if (position >= LANES) begin
                position = position - LANES;
            end
            for (n = 0; n < LANES; n = n + 1) begin
                if (source_valid[m] && position == n[3:0]) begin
                    lane_write[n] = 1'b1;
                    lane_item[n] = lane_item[n] | source_item(m);
                end
            end
            written = written + {3'b000, source_valid[m]};
        end
    end

    // Drain one item per cycle while a credit is held
    wire        pop  = (count != 5'd0) & (credits != 4'd0);
    wire [42:0] head = store[{read_lane, read_slot[2*read_lane +: 2]}];

    wire [3:0] next_lane_sum = {1'b0, write_lane} + written;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            credits <= 4'd8;
            pending <= 5'd0;
            count <= 5'd0;
            write_lane <= 3'd0;
            read_lane <= 3'd0;
            write_slot <= {2*LANES{1'b0}};
            read_slot <= {2*LANES{1'b0}};
            disp_valid <= 1'b0;
        end else begin
            credit_in <= credit;
            credits <= credits + {3'b000, credit_in} - {3'b000, pop};
            pending <= pending + {2'b00, reserve} - {4'b0000, pop};
            count <= count + {1'b0, written} - {4'b0000, pop};
            write_lane <= (next_lane_sum >= LANES) ? next_lane_sum[2:0] - LANES : next_lane_sum[2:0];
            for (n = 0; n < LANES; n = n + 1) begin
                if (lane_write[n]) begin
                    write_slot[2*n +: 2] <= write_slot[2*n +: 2] + 2'd1;
                end
            end
            if (pop) begin
                read_slot[2*read_lane +: 2] <= read_slot[2*read_lane +: 2] + 2'd1;
                read_lane <= (read_lane == LANES - 1) ? 3'd0 : read_lane + 3'd1;
            end
            disp_valid <= pop;
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < LANES; n = n + 1) begin
            if (lane_write[n]) begin
                store[{n[2:0], write_slot[2*n +: 2]}] <= lane_item[n];
            end
        end
        if (pop) begin
            disp_data <= head;
        end
    end

    assign room_ok = pending <= ROOM_LIMIT;
    assign busy    = (pending != 5'd0) | disp_valid | (credits != 4'd8);

endmodule
