// APB register file

module wue_top_apb (
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output reg  [31:0]  apb_prdata,
    output reg          apb_pready,
    output reg          apb_pslverr,
    output reg          irq,
    input  wire         core_ready,
    input  wire         snap_req,
    input  wire [35:0]  snap_data,
    output reg          snap_ack,
    input  wire         commit_ack,
    input  wire         row_ack,
    input  wire         row_fault,
    input  wire [63:0]  row_data,
    output wire         ctrl_halt,
    output wire         commit_req,
    output wire [191:0] params,
    output wire         row_req,
    output reg          row_write,
    output reg  [10:0]  row_index,
    output wire [63:0]  row_value
);

    localparam ID_VALUE = 32'h57554501;

    reg [3:0]  ctrl;
    reg [2:0]  irq_status;
    reg [31:0] lr;
    reg [31:0] beta1;
    reg [31:0] beta2;
    reg [31:0] c1;
    reg [31:0] c2;
    reg [31:0] eps;
    reg [31:0] row_weight;
    reg [31:0] row_moments;
    reg        row_error;
    reg        snap_halted;
    reg        snap_drained;
    reg [15:0] step_count;
    reg [15:0] error_count;
    reg        core_ready_q;
    reg [31:0] read_value;
    reg        refused;

    wire        core_ready_sync;
    wire        snap_sync;
    wire        snap_capture;
    wire        core_reset_event;
    wire        commit_busy;
    wire        commit_done;
    wire        row_busy;
    wire        row_done;
    wire        halted;
    wire        drained;
    wire        answer;
    wire        write;
    wire        word_aligned;
    wire [4:0]  word;
    wire        is_id;
    wire        is_ctrl;
    wire        is_status;
    wire        is_irq;
    wire        is_step;
    wire        is_error;
    wire        is_param;
    wire        is_commit;
    wire        is_row_index;
    wire        is_row_weight;
    wire        is_row_moments;
    wire        is_row_cmd;
    wire        row_command;
    wire        commit_start;
    wire        row_start;
    wire        row_refused;
    wire [2:0]  irq_set;
    wire [2:0]  irq_clear;

    // Synchronize core status
    wue_sync #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    wue_sync #(
        .RESET_VALUE (1'b0)
    ) u_snap_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (snap_req),
        .q     (snap_sync)
    );

    // Capture the snapshot on each request toggle
    assign snap_capture = (snap_sync != snap_ack);

    always @(posedge pclk) begin
        if (!rst_n) begin
            snap_ack <= 1'b0;
        end else if (snap_capture) begin
            snap_ack <= snap_sync;
        end
    end

    // Clear the captured values while the core is in reset, because the
    // core side holds its snapshot through the reset and a capture then
    // returns the counts and flags from before it.
    always @(posedge pclk) begin
        if (!rst_n || !core_ready_sync) begin
            snap_halted  <= 1'b0;
            snap_drained <= 1'b0;
            step_count   <= 16'd0;
            error_count  <= 16'd0;
        end else if (snap_capture) begin
            snap_halted  <= snap_data[2];
            snap_drained <= snap_data[3];
            step_count   <= snap_data[19:4];
            error_count  <= snap_data[35:20];
        end
    end

    // Detect a core reset
    always @(posedge pclk) begin
        if (!rst_n) begin
            core_ready_q <= 1'b0;
        end else begin
            core_ready_q <= core_ready_sync;
        end
    end

    assign core_reset_event = core_ready_q && !core_ready_sync;

    // Hide the snapshot flags in the cycle in which the core reset is seen,
    // because their clear above takes effect a cycle later.
    assign halted  = snap_halted && core_ready_sync;
    assign drained = snap_drained && core_ready_sync;

    // Decode the address
    assign word_aligned   = (apb_paddr[11:7] == 5'd0) && (apb_paddr[1:0] == 2'd0);
    assign word           = apb_paddr[6:2];
    assign is_id          = word_aligned && (word == 5'd0);
    assign is_ctrl        = word_aligned && (word == 5'd1);
    assign is_status      = word_aligned && (word == 5'd2);
    assign is_irq         = word_aligned && (word == 5'd3);
    assign is_step        = word_aligned && (word == 5'd4);
    assign is_error       = word_aligned && (word == 5'd5);
    assign is_param       = word_aligned && (word >= 5'd8) && (word <= 5'd13);
    assign is_commit      = word_aligned && (word == 5'd14);
    assign is_row_index   = word_aligned && (word == 5'd16);
    assign is_row_weight  = word_aligned && (word == 5'd17);
    assign is_row_moments = word_aligned && (word == 5'd18);
    assign is_row_cmd     = word_aligned && (word == 5'd19);
    assign row_command    = (apb_pwdata == 32'd1) || (apb_pwdata == 32'd2);

    // Select read data
    always @(*) begin
        case (word)
            5'd0:  read_value = ID_VALUE;
            5'd1:  read_value = {28'd0, ctrl};
            5'd2:  read_value = {26'd0, row_error, core_ready_sync, row_busy, commit_busy, drained, halted};
            5'd3:  read_value = {29'd0, irq_status};
            5'd4:  read_value = {16'd0, step_count};
            5'd5:  read_value = {16'd0, error_count};
            5'd8:  read_value = lr;
            5'd9:  read_value = beta1;
            5'd10: read_value = beta2;
            5'd11: read_value = c1;
            5'd12: read_value = c2;
            5'd13: read_value = eps;
            5'd16: read_value = {21'd0, row_index};
            5'd17: read_value = row_weight;
            5'd18: read_value = row_moments;
            default: read_value = 32'd0;
        endcase
    end

    // Decide whether the access is refused
    always @(*) begin
        refused = 1'b0;
        if (!(is_id || is_ctrl || is_status || is_irq || is_step || is_error || is_param || is_commit || is_row_index || is_row_weight || is_row_moments || is_row_cmd)) begin
            refused = 1'b1;
        end else if (apb_pwrite) begin
            if (is_id || is_status || is_step || is_error) begin
                refused = 1'b1;
            end
            if (is_param && commit_busy) begin
                refused = 1'b1;
            end
            if (is_commit && (commit_busy || !core_ready_sync)) begin
                refused = 1'b1;
            end
            if ((is_row_index || is_row_weight || is_row_moments) && row_busy) begin
                refused = 1'b1;
            end
            if (is_row_cmd && !(halted && drained && !row_busy && row_command)) begin
                refused = 1'b1;
            end
        end
    end

    // Answer in the access phase
    // The answer is prepared in every cycle until the access completes, so
    // an access held through a reset gets an answer from the reset state.
    assign answer = apb_psel && !(apb_penable && apb_pready);

    always @(posedge pclk) begin
        if (answer) begin
            apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        end
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= 1'b1;
            if (answer) begin
                apb_pslverr <= refused;
            end
        end
    end

    assign write        = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;
    assign commit_start = write && is_commit;
    assign row_start    = write && is_row_cmd;
    assign row_refused  = apb_psel && apb_penable && apb_pready && apb_pwrite && apb_pslverr && is_row_cmd;

    // Run the commit and row handshakes
    wue_top_handshake u_commit (
        .clk    (pclk),
        .rst_n  (rst_n),
        .start  (commit_start),
        .cancel (!core_ready_sync),
        .ack    (commit_ack),
        .req    (commit_req),
        .busy   (commit_busy),
        .done   (commit_done)
    );

    wue_top_handshake u_row (
        .clk    (pclk),
        .rst_n  (rst_n),
        .start  (row_start),
        .cancel (!core_ready_sync),
        .ack    (row_ack),
        .req    (row_req),
        .busy   (row_busy),
        .done   (row_done)
    );

    // Write control and parameter registers
    always @(posedge pclk) begin
        if (!rst_n) begin
            ctrl  <= 4'd0;
            lr    <= 32'd0;
            beta1 <= 32'd0;
            beta2 <= 32'd0;
            c1    <= 32'd0;
            c2    <= 32'd0;
            eps   <= 32'd0;
        end else if (write) begin
            if (is_ctrl) begin
                ctrl <= apb_pwdata[3:0];
            end
            if (is_param && (word == 5'd8)) begin
                lr <= apb_pwdata;
            end
            if (is_param && (word == 5'd9)) begin
                beta1 <= apb_pwdata;
            end
            if (is_param && (word == 5'd10)) begin
                beta2 <= apb_pwdata;
            end
            if (is_param && (word == 5'd11)) begin
                c1 <= apb_pwdata;
            end
            if (is_param && (word == 5'd12)) begin
                c2 <= apb_pwdata;
            end
            if (is_param && (word == 5'd13)) begin
                eps <= apb_pwdata;
            end
        end
    end

    // Write row registers and take read results
    always @(posedge pclk) begin
        if (!rst_n) begin
            row_index   <= 11'd0;
            row_weight  <= 32'd0;
            row_moments <= 32'd0;
            row_write   <= 1'b0;
            row_error   <= 1'b0;
        end else begin
            if (write && is_row_index) begin
                row_index <= apb_pwdata[10:0];
            end
            if (write && is_row_weight) begin
                row_weight <= apb_pwdata;
            end else if (row_done && !row_write && !row_fault) begin
                row_weight <= row_data[63:32];
            end
            if (write && is_row_moments) begin
                row_moments <= apb_pwdata;
            end else if (row_done && !row_write && !row_fault) begin
                row_moments <= row_data[31:0];
            end
            if (row_start) begin
                row_write <= (apb_pwdata == 32'd2);
                row_error <= 1'b0;
            end else if (row_refused || (row_done && row_fault)) begin
                row_error <= 1'b1;
            end
        end
    end

    // Set and clear interrupt status
    // A bit set again in the cycle of its clearing write stays set.
    assign irq_set   = {core_reset_event, snap_capture && snap_data[1], snap_capture && snap_data[0]};
    assign irq_clear = (write && is_irq) ? apb_pwdata[2:0] : 3'd0;

    always @(posedge pclk) begin
        if (!rst_n) begin
            irq_status <= 3'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq        <= (irq_status[0] && ctrl[1]) || (irq_status[1] && ctrl[2]) || (irq_status[2] && ctrl[3]);
        end
    end

    assign ctrl_halt = ctrl[0];
    assign params    = {eps, c2, c1, beta2, beta1, lr};
    assign row_value = {row_weight, row_moments};

endmodule
