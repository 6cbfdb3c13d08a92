// Egress lanes and output skid buffer

module wue_top_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   out_valid,
    input  wire [187:0] out_data,
    output wire [3:0]   out_credit,
    output wire         wout_valid,
    input  wire         wout_ready,
    output wire [191:0] wout_data,
    output reg  [3:0]   marker_sent,
    output reg          empty
);

    wire [3:0]   lane_valid;
    wire [187:0] lane_head;
    wire [191:0] beat_data;
    wire         beat_ready;
    wire         beat_valid;
    wire         port_take;
    wire [1:0]   fill_next;

    reg          port_valid;
    reg          skid_valid;
    reg  [1:0]   fill;
    reg          write_slot;
    reg          read_slot;
    reg  [191:0] slot_data_0;
    reg  [191:0] slot_data_1;

    genvar lane;

    // Buffer each bank's items
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wue_top_lane u_lane (
                .clk        (clk),
                .rst_n      (rst_n),
                .in_valid   (out_valid[lane]),
                .in_data    (out_data[47*lane+46:47*lane]),
                .pop        (beat_ready),
                .head_valid (lane_valid[lane]),
                .head_data  (lane_head[47*lane+46:47*lane]),
                .credit     (out_credit[lane])
            );

            // Zero the lanes that have no item
            assign beat_data[48*lane+47:48*lane] = lane_valid[lane] ? {lane_head[47*lane+46:47*lane], 1'b1} : 48'd0;
        end
    endgenerate

    // Build one beat from every non-empty lane
    assign beat_ready = !skid_valid;
    assign beat_valid = beat_ready && (lane_valid != 4'd0);

    // Hold two beats, the one at the port and one parked behind it
    // The beats stay in their slots and only the pointers move, so wout_ready
    // steers four registers and never the data.
    assign port_take = port_valid && wout_ready;
    assign fill_next = fill + {1'b0, beat_valid} - {1'b0, port_take};

    always @(posedge clk) begin
        if (!rst_n) begin
            fill       <= 2'd0;
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
        end else begin
            fill       <= fill_next;
            port_valid <= (fill_next != 2'd0);
            skid_valid <= (fill_next == 2'd2);
            if (beat_valid) begin
                write_slot <= !write_slot;
            end
            if (port_take) begin
                read_slot <= !read_slot;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_valid && !write_slot) begin
            slot_data_0 <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (beat_valid && write_slot) begin
            slot_data_1 <= beat_data;
        end
    end

    assign wout_data = read_slot ? slot_data_1 : slot_data_0;

    // Report markers that left on each lane
    always @(posedge clk) begin
        if (!rst_n) begin
            marker_sent <= 4'd0;
            empty       <= 1'b1;
        end else begin
            marker_sent[0] <= port_take && wout_data[0] && wout_data[42];
            marker_sent[1] <= port_take && wout_data[48] && wout_data[90];
            marker_sent[2] <= port_take && wout_data[96] && wout_data[138];
            marker_sent[3] <= port_take && wout_data[144] && wout_data[186];
            empty          <= !port_valid && !skid_valid && (lane_valid == 4'd0);
        end
    end

    assign wout_valid = port_valid;

endmodule
