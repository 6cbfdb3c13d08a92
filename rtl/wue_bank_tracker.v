// Bank issue and in-flight tracker

module wue_bank_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_valid,
    input  wire        head_marker,
    input  wire        head_parity,
    input  wire [8:0]  head_row,
    input  wire        next_marker,
    input  wire [8:0]  next_row,
    input  wire        send,
    output wire        issue,
    output reg  [21:2] update_stage,
    output wire        write_marker,
    output wire        moment_parity,
    output wire        step_parity,
    output wire        write_parity,
    output wire [8:0]  read_row,
    output wire [8:0]  write_row,
    output wire        drained
);

    reg          match;
    reg          room;
    reg  [5:0]   pending;
    wire [5:0]   pending_next;
    reg  [21:2]  marker_stage;
    reg  [8:0]   row_stage [2:21];
    reg  [21:2]  parity_stage;
    wire [21:2]  valid_stage;
    wire [20:2]  stage_hit;
    wire         head_hit;
    integer      stage;
    genvar       tracked;

    // Issue from registered state only
    assign issue = head_valid && !match && room;

    // Advance the stage flags
    always @(posedge clk) begin
        if (!rst_n) begin
            update_stage <= 20'd0;
            marker_stage <= 20'd0;
        end else begin
            update_stage <= {update_stage[20:2], issue && !head_marker};
            marker_stage <= {marker_stage[20:2], issue && head_marker};
        end
    end

    assign valid_stage = update_stage | marker_stage;

    // Carry row and parity beside each item
    always @(posedge clk) begin
        if (issue && !head_marker)
            row_stage[2] <= head_row;
        if (issue)
            parity_stage[2] <= head_parity;
        for (stage = 3; stage <= 21; stage = stage + 1) begin
            if (update_stage[stage - 1])
                row_stage[stage] <= row_stage[stage - 1];
            if (valid_stage[stage - 1])
                parity_stage[stage] <= parity_stage[stage - 1];
        end
    end

    // Compare the next head with every row in flight next cycle
    generate
        for (tracked = 2; tracked <= 20; tracked = tracked + 1) begin : g_compare
            assign stage_hit[tracked] = update_stage[tracked] && (row_stage[tracked] == next_row);
        end
    endgenerate

    assign head_hit = issue && !head_marker && (head_row == next_row);

    // Hold one slot in the output FIFO for every item in flight
    assign pending_next = pending + {5'd0, issue} - {5'd0, send};

    always @(posedge clk) begin
        if (!rst_n) begin
            match <= 1'b0;
            room <= 1'b1;
            pending <= 6'd0;
        end else begin
            match <= !next_marker && (head_hit || (stage_hit != 19'd0));
            room <= !pending_next[5];
            pending <= pending_next;
        end
    end

    assign moment_parity = parity_stage[3];
    assign step_parity = parity_stage[7];
    assign write_parity = parity_stage[21];
    assign write_marker = marker_stage[21];
    assign read_row = row_stage[2];
    assign write_row = row_stage[21];
    assign drained = (pending == 6'd0);

endmodule
