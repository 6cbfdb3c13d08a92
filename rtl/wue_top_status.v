// Step and error accounting, status snapshot

module wue_top_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ingress_ready,
    input  wire        ingress_idle,
    input  wire        ingress_halted,
    input  wire [2:0]  ingress_drop,
    input  wire [3:0]  bank_ready,
    input  wire [3:0]  bank_idle,
    input  wire [3:0]  bank_marker,
    input  wire        egress_empty,
    input  wire [3:0]  marker_sent,
    input  wire        snap_ack,
    output reg         snap_req,
    output reg  [35:0] snap_data,
    output reg         core_ready,
    output reg         halted,
    output reg         drained,
    output reg  [3:0]  marker_retired
);

    reg        ingress_ready_q;
    reg        ingress_idle_q;
    reg [2:0]  drop_q;
    reg [3:0]  bank_ready_q;
    reg [3:0]  bank_idle_q;
    reg [3:0]  lane_ahead [0:3];
    reg        step_done;
    reg [15:0] step_count;
    reg [15:0] error_count;
    reg        step_event;
    reg        error_event;

    wire        ack_sync;
    wire        snap_turn;
    wire [16:0] error_sum;
    wire [3:0]  lane_has_marker;

    integer lane;
    genvar  index;

    // Register partition status at the boundary
    always @(posedge clk) begin
        if (!rst_n) begin
            ingress_ready_q <= 1'b0;
            ingress_idle_q  <= 1'b0;
            halted          <= 1'b0;
            drop_q          <= 3'd0;
            bank_ready_q    <= 4'd0;
            bank_idle_q     <= 4'd0;
            marker_retired  <= 4'd0;
        end else begin
            ingress_ready_q <= ingress_ready;
            ingress_idle_q  <= ingress_idle;
            halted          <= ingress_halted;
            drop_q          <= ingress_drop;
            bank_ready_q    <= bank_ready;
            bank_idle_q     <= bank_idle;
            marker_retired  <= bank_marker;
        end
    end

    // Combine readiness and drain state
    always @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
            drained    <= 1'b0;
        end else begin
            core_ready <= ingress_ready_q && (bank_ready_q == 4'hf);
            drained    <= ingress_idle_q && (bank_idle_q == 4'hf) && egress_empty;
        end
    end

    // Count markers per lane until every lane has sent one
    // A lane can run several markers ahead of another, so each keeps its
    // own count and a step is done when no count is zero.
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_has_marker
            assign lane_has_marker[index] = (lane_ahead[index] != 4'd0);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_ahead[lane] <= 4'd0;
            end
            step_done <= 1'b0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_ahead[lane] <= lane_ahead[lane] + {3'd0, marker_sent[lane]} - {3'd0, (lane_has_marker == 4'hf)};
            end
            step_done <= (lane_has_marker == 4'hf);
        end
    end

    // Count steps and dropped pairs
    assign error_sum = {1'b0, error_count} + {14'd0, drop_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            step_count  <= 16'd0;
            error_count <= 16'd0;
        end else begin
            step_count <= step_count + {15'd0, step_done};
            if (error_sum[16]) begin
                error_count <= 16'hffff;
            end else begin
                error_count <= error_sum[15:0];
            end
        end
    end

    // Return the snapshot acknowledge
    // The reset value 1 keeps the first snapshot after a core reset until
    // the APB side has shown its real acknowledge.
    wue_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snap_ack),
        .q     (ack_sync)
    );

    assign snap_turn = (snap_req == ack_sync);

    // Collect events between snapshots
    always @(posedge clk) begin
        if (!rst_n) begin
            step_event  <= 1'b0;
            error_event <= 1'b0;
        end else if (snap_turn) begin
            step_event  <= step_done;
            error_event <= (drop_q != 3'd0);
        end else begin
            step_event  <= step_event || step_done;
            error_event <= error_event || (drop_q != 3'd0);
        end
    end

    // Load the snapshot and toggle the request
    // The counts and flags are held through a core reset so that an APB
    // capture in flight never sees them change. Only the event bits clear,
    // to avoid reporting an event twice.
    always @(posedge clk) begin
        if (!rst_n) begin
            snap_req <= 1'b0;
        end else if (snap_turn) begin
            snap_req <= !snap_req;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            snap_data[1:0] <= 2'b00;
        end else if (snap_turn) begin
            snap_data[0] <= step_event;
            snap_data[1] <= error_event;
        end
    end

    always @(posedge clk) begin
        if (rst_n && snap_turn) begin
            snap_data[2]     <= halted;
            snap_data[3]     <= drained;
            snap_data[19:4]  <= step_count;
            snap_data[35:20] <= error_count;
        end
    end

endmodule
