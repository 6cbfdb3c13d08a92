// Update bank

module wue_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        disp_valid,
    input  wire [42:0] disp_data,
    output wire        disp_credit,
    output wire        out_valid,
    output wire [46:0] out_data,
    input  wire        out_credit,
    input  wire        cfg_valid,
    input  wire [1:0]  cfg_op,
    input  wire [8:0]  cfg_addr,
    input  wire [63:0] cfg_data,
    output reg         sts_ready,
    output reg         sts_idle,
    output reg         sts_marker,
    output reg         sts_rvalid,
    output wire [63:0] sts_rdata
);

    wire        gated_clk;
    wire        reset_n;
    wire        activity;
    reg         disp_valid_q;
    reg  [42:0] disp_data_q;
    reg         out_credit_q;
    reg         cfg_valid_q;
    reg  [1:0]  cfg_op_q;
    reg  [8:0]  cfg_addr_q;
    reg  [63:0] cfg_data_q;
    wire        param_write;
    wire        row_write;
    wire        row_read;
    reg         row_read_pending;
    wire        head_valid;
    wire        head_marker;
    wire        head_parity;
    wire [8:0]  head_row;
    wire [31:0] head_sum;
    wire        next_marker;
    wire [8:0]  next_row;
    wire        issue;
    wire [21:2] update_stage;
    wire        write_marker;
    wire        moment_parity;
    wire        step_parity;
    wire        write_parity;
    wire [8:0]  issue_row;
    wire [8:0]  write_row;
    wire        drained;
    wire        send;
    wire        credits_home;
    wire [31:0] lr;
    wire [31:0] beta1;
    wire [31:0] beta2;
    wire [31:0] c1;
    wire [31:0] c2;
    wire [31:0] eps;
    wire [8:0]  read_address;
    wire        read_any;
    reg  [1:0]  read_macro;
    wire [63:0] macro_data [0:3];
    reg  [63:0] read_row;
    wire [63:0] update_data;
    wire [8:0]  write_address;
    wire [63:0] write_data;
    wire        write_any;
    wire        clamp;
    wire        overflow;
    genvar      macro;

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Root clock gate and reset register
    assign activity = disp_valid || out_credit || cfg_valid || disp_valid_q || out_credit_q || cfg_valid_q
                      || head_valid || !drained || !credits_home;

    wue_bank_clocking u_clocking (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .activity  (activity),
        .reset_n   (reset_n),
        .gated_clk (gated_clk)
    );

    // Register the input ports
    always @(posedge gated_clk) begin
        if (!reset_n) begin
            disp_valid_q <= 1'b0;
            out_credit_q <= 1'b0;
            cfg_valid_q <= 1'b0;
        end else begin
            disp_valid_q <= disp_valid;
            out_credit_q <= out_credit;
            cfg_valid_q <= cfg_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (disp_valid)
            disp_data_q <= disp_data;
        if (cfg_valid) begin
            cfg_op_q <= cfg_op;
            cfg_addr_q <= cfg_addr;
            cfg_data_q <= cfg_data;
        end
    end

    // Decode the configuration access
    assign param_write = cfg_valid_q && (cfg_op_q == 2'd0);
    assign row_write = cfg_valid_q && (cfg_op_q == 2'd1);
    assign row_read = cfg_valid_q && (cfg_op_q == 2'd2);

    // Queue and issue
    wue_bank_queue u_queue (
        .clk         (gated_clk),
        .rst_n       (reset_n),
        .in_valid    (disp_valid_q),
        .in_data     (disp_data_q),
        .issue       (issue),
        .head_valid  (head_valid),
        .head_marker (head_marker),
        .head_parity (head_parity),
        .head_row    (head_row),
        .head_sum    (head_sum),
        .next_marker (next_marker),
        .next_row    (next_row),
        .credit      (disp_credit)
    );

    wue_bank_tracker u_tracker (
        .clk           (gated_clk),
        .rst_n         (reset_n),
        .head_valid    (head_valid),
        .head_marker   (head_marker),
        .head_parity   (head_parity),
        .head_row      (head_row),
        .next_marker   (next_marker),
        .next_row      (next_row),
        .send          (send),
        .issue         (issue),
        .update_stage  (update_stage),
        .write_marker  (write_marker),
        .moment_parity (moment_parity),
        .step_parity   (step_parity),
        .write_parity  (write_parity),
        .read_row      (issue_row),
        .write_row     (write_row),
        .drained       (drained)
    );

    // Parameter sets
    wue_bank_params u_params (
        .clk           (gated_clk),
        .rst_n         (reset_n),
        .write         (param_write),
        .address       (cfg_addr_q[3:0]),
        .data          (cfg_data_q[31:0]),
        .moment_load   (update_stage[3]),
        .moment_parity (moment_parity),
        .step_load     (update_stage[7]),
        .step_parity   (step_parity),
        .lr            (lr),
        .beta1         (beta1),
        .beta2         (beta2),
        .c1            (c1),
        .c2            (c2),
        .eps           (eps)
    );

    // Row memories, read by the issue stage or a row read
    assign read_address = row_read ? cfg_addr_q : issue_row;
    assign read_any = update_stage[2] || row_read;

    // Write by the last stage or a row write
    assign write_address = update_stage[21] ? write_row : cfg_addr_q;
    assign write_data = update_stage[21] ? update_data : cfg_data_q;
    assign write_any = update_stage[21] || row_write;

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
            wue_sram_1r1w u_sram (
                .clk          (gated_clk),
                .read_enable  (read_any && (read_address[8:7] == macro)),
                .read_addr    (read_address[6:0]),
                .read_data    (macro_data[macro]),
                .write_enable (write_any && (write_address[8:7] == macro)),
                .write_addr   (write_address[6:0]),
                .write_data   (write_data)
            );
        end
    endgenerate

    // Register the row read
    always @(posedge gated_clk) begin
        if (read_any)
            read_macro <= read_address[8:7];
        if (update_stage[3] || row_read_pending)
            read_row <= macro_data[read_macro];
    end

    assign sts_rdata = read_row;

    // Update datapath
    wue_bank_adam u_adam (
        .clk          (gated_clk),
        .rst_n        (reset_n),
        .issue_update (issue && !head_marker),
        .update_stage (update_stage[20:2]),
        .sum          (head_sum),
        .lr           (lr),
        .beta1        (beta1),
        .beta2        (beta2),
        .c1           (c1),
        .c2           (c2),
        .eps          (eps),
        .read_row     (read_row),
        .write_data   (update_data),
        .clamp        (clamp),
        .overflow     (overflow)
    );

    // Output FIFO and egress credits
    wue_bank_out_fifo u_out_fifo (
        .clk          (gated_clk),
        .rst_n        (reset_n),
        .write_update (update_stage[21]),
        .write_marker (write_marker),
        .row          (write_row),
        .weight       (update_data[63:32]),
        .parity       (write_parity),
        .clamp        (clamp),
        .overflow     (overflow),
        .credit       (out_credit_q),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .send         (send),
        .credits_home (credits_home)
    );

    // Status
    always @(posedge gated_clk) begin
        if (!reset_n) begin
            sts_ready <= 1'b0;
            sts_idle <= 1'b0;
            sts_marker <= 1'b0;
            sts_rvalid <= 1'b0;
            row_read_pending <= 1'b0;
        end else begin
            sts_ready <= 1'b1;
            sts_idle <= !disp_valid_q && !head_valid && drained && credits_home;
            sts_marker <= write_marker;
            sts_rvalid <= row_read_pending;
            row_read_pending <= row_read;
        end
    end

endmodule
