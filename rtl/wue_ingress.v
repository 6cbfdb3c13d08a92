// Ingress partition

module wue_ingress #(
    parameter WINDOW_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    // The scan ports are connected by the flow when it stitches the chains
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   scan_out,
    input  wire         grad_valid,
    output wire         grad_ready,
    input  wire         grad_last,
    input  wire [127:0] grad_data,
    output wire [3:0]   disp_valid,
    output wire [171:0] disp_data,
    input  wire [3:0]   disp_credit,
    input  wire         cfg_set_loaded,
    input  wire         cfg_halt,
    output reg          sts_ready,
    output reg          sts_idle,
    output wire         sts_halted,
    output wire [2:0]   sts_drop
);

    assign scan_out = 4'b0000;

    // Reset register and gate enable on the free-running clock
    reg       reset_n;
    reg [2:0] wake;
    reg [3:0] linger;
    reg [3:0] credit_seen;
    wire      busy;

    // Wake the gate from port registers only
    // The gate is clocked ahead of the registers by its tree, so a pin that
    // reached its enable in the cycle of arrival missed setup by 224 ps. The
    // link's port register and step state run on the free-running clock.
    wire activity = ~reset_n | (wake != 3'd0) | (|credit_seen) | busy;

    always @(posedge clk) begin
        reset_n <= rst_n;
        if (!reset_n) begin
            credit_seen <= 4'd0;
        end else begin
            credit_seen <= disp_credit;
        end
        if (!reset_n) begin
            wake <= 3'd4;
        end else if (wake != 3'd0) begin
            wake <= wake - 3'd1;
        end
        if (activity) begin
            linger <= 4'd8;
        end else if (linger != 4'd0) begin
            linger <= linger - 4'd1;
        end
    end

    wire gated_clk;

    wue_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (activity | (linger != 4'd0)),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // Link and beat buffer
    wire        take;
    wire        head_valid;
    wire        head_first;
    wire        head_last;
    wire [3:0]  head_leader;
    wire [43:0] head_row;
    wire [43:0] next_row;
    wire [63:0] head_gradient;
    wire [7:0]  head_plan;
    wire [63:0] head_operands;
    wire        link_busy;

    wue_ingress_link u_link (
        .clk            (gated_clk),
        .free_clk       (clk),
        .rst_n          (reset_n),
        .grad_valid     (grad_valid),
        .grad_ready     (grad_ready),
        .grad_last      (grad_last),
        .grad_data      (grad_data),
        .cfg_set_loaded (cfg_set_loaded),
        .cfg_halt       (cfg_halt),
        .head_take      (take),
        .head_valid     (head_valid),
        .head_first     (head_first),
        .head_last      (head_last),
        .head_leader    (head_leader),
        .head_row       (head_row),
        .next_row       (next_row),
        .head_gradient  (head_gradient),
        .head_plan      (head_plan),
        .head_operands  (head_operands),
        .halted         (sts_halted),
        .dropped        (sts_drop),
        .busy           (link_busy)
    );

    // Window tags
    wire        room_ok;
    wire [3:0]  group_valid;
    wire [3:0]  group_hit;
    wire [23:0] group_slot;
    wire [3:0]  group_odd;
    wire [3:0]  group_forward;
    wire [7:0]  group_forward_lane;
    wire [3:0]  group_zero;
    wire [3:0]  leave_valid;
    wire [23:0] leave_slot;
    wire [43:0] leave_row;
    wire [3:0]  leave_parity;
    wire [3:0]  leave_victim;
    wire        marker_valid;
    wire        marker_parity;
    wire [11:0] bank_items;
    wire        window_busy;

    wue_ingress_window_tag #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_tag (
        .clk                (gated_clk),
        .rst_n              (reset_n),
        .beat_valid         (head_valid),
        .beat_first         (head_first),
        .beat_last          (head_last),
        .beat_leader        (head_leader),
        .beat_row           (head_row),
        .next_row           (next_row),
        .room_ok            (room_ok),
        .take               (take),
        .group_valid        (group_valid),
        .group_hit          (group_hit),
        .group_slot         (group_slot),
        .group_odd          (group_odd),
        .group_forward      (group_forward),
        .group_forward_lane (group_forward_lane),
        .group_zero         (group_zero),
        .leave_valid        (leave_valid),
        .leave_slot         (leave_slot),
        .leave_row          (leave_row),
        .leave_parity       (leave_parity),
        .leave_victim       (leave_victim),
        .marker_valid       (marker_valid),
        .marker_parity      (marker_parity),
        .bank_items         (bank_items),
        .busy               (window_busy)
    );

    // Window sums
    wire [43:0]  item_row;
    wire [3:0]   item_parity;
    wire [127:0] item_sum;
    wire         item_marker;
    wire         item_marker_parity;
    wire [3:0]   early_valid;
    wire [3:0]   early_victim;
    wire [7:0]   early_bank;
    wire         early_marker;

    wue_ingress_window_data #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_data (
        .clk                (gated_clk),
        .rst_n              (reset_n),
        .beat_valid         (head_valid),
        .take               (take),
        .beat_gradient      (head_gradient),
        .beat_plan          (head_plan),
        .beat_operands      (head_operands),
        .group_valid        (group_valid),
        .group_hit          (group_hit),
        .group_slot         (group_slot),
        .group_odd          (group_odd),
        .group_forward      (group_forward),
        .group_forward_lane (group_forward_lane),
        .group_zero         (group_zero),
        .leave_valid        (leave_valid),
        .leave_slot         (leave_slot),
        .leave_row          (leave_row),
        .leave_parity       (leave_parity),
        .leave_victim       (leave_victim),
        .marker_valid       (marker_valid),
        .marker_parity      (marker_parity),
        .item_row           (item_row),
        .item_parity        (item_parity),
        .item_sum           (item_sum),
        .item_marker        (item_marker),
        .item_marker_parity (item_marker_parity),
        .early_valid        (early_valid),
        .early_victim       (early_victim),
        .early_bank         (early_bank),
        .early_marker       (early_marker)
    );

    // Dispatch channels
    wire [3:0] channel_room;
    wire [3:0] channel_busy;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_channel
            wue_ingress_channel #(
                .BANK (b)
            ) u_channel (
                .clk                (gated_clk),
                .rst_n              (reset_n),
                .item_row           (item_row),
                .item_parity        (item_parity),
                .item_sum           (item_sum),
                .item_marker        (item_marker),
                .item_marker_parity (item_marker_parity),
                .early_valid        (early_valid),
                .early_victim       (early_victim),
                .early_bank         (early_bank),
                .early_marker       (early_marker),
                .reserve            (bank_items[3*b +: 3]),
                .credit             (credit_seen[b]),
                .disp_valid         (disp_valid[b]),
                .disp_data          (disp_data[43*b +: 43]),
                .room_ok            (channel_room[b]),
                .busy               (channel_busy[b])
            );
        end
    endgenerate

    assign room_ok = &channel_room;
    assign busy    = link_busy | window_busy | (|channel_busy);

    // Status
    always @(posedge gated_clk) begin
        if (!reset_n) begin
            sts_ready <= 1'b0;
            sts_idle <= 1'b0;
        end else begin
            sts_ready <= 1'b1;
            sts_idle <= ~busy;
        end
    end

endmodule
