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
    wire         port_free;

    reg          port_valid;
    reg  [191:0] port_data;
    reg          skid_valid;
    reg  [191:0] skid_data;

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
    // The lanes see only the registered skid state, so wout_ready reaches
    // no further than the two output registers.
    assign beat_ready = !skid_valid;
    assign beat_valid = beat_ready && (lane_valid != 4'd0);
    assign port_free  = !port_valid || wout_ready;

    // Hold the port while stalled and park the beat in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (port_free) begin
            port_valid <= skid_valid || beat_valid;
            skid_valid <= 1'b0;
        end else if (beat_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (port_free && skid_valid) begin
            port_data <= skid_data;
        end else if (port_free && beat_valid) begin
            port_data <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (!port_free && beat_valid) begin
            skid_data <= beat_data;
        end
    end

    // Report markers that left on each lane
    always @(posedge clk) begin
        if (!rst_n) begin
            marker_sent <= 4'd0;
            empty       <= 1'b1;
        end else begin
            marker_sent[0] <= port_valid && wout_ready && port_data[0] && port_data[42];
            marker_sent[1] <= port_valid && wout_ready && port_data[48] && port_data[90];
            marker_sent[2] <= port_valid && wout_ready && port_data[96] && port_data[138];
            marker_sent[3] <= port_valid && wout_ready && port_data[144] && port_data[186];
            empty          <= !port_valid && !skid_valid && (lane_valid == 4'd0);
        end
    end

    assign wout_valid = port_valid;
    assign wout_data  = port_data;

endmodule
