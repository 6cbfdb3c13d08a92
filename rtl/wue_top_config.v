// Parameter loader and row access

module wue_top_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ctrl_halt,
    input  wire         commit_req,
    input  wire [191:0] params,
    input  wire         row_req,
    input  wire         row_write,
    input  wire [10:0]  row_index,
    input  wire [63:0]  row_value,
    input  wire         core_ready,
    input  wire         halted,
    input  wire         drained,
    input  wire [3:0]   marker_retired,
    input  wire [3:0]   bank_rvalid,
    input  wire [255:0] bank_rdata,
    output wire         cfg_halt,
    output reg          commit_ack,
    output reg          row_ack,
    output reg          row_fault,
    output reg  [3:0]   cfg_valid,
    output reg  [1:0]   cfg_op,
    output reg  [8:0]   cfg_addr,
    output reg  [63:0]  cfg_data,
    output reg          cfg_set_loaded
);

    localparam IDLE      = 3'd0;
    localparam LOAD      = 3'd1;
    localparam COMMIT_OK = 3'd2;
    localparam ROW_OK    = 3'd3;
    localparam ROW_WAIT  = 3'd4;

    localparam OP_PARAM = 2'd0;
    localparam OP_WRITE = 2'd1;
    localparam OP_READ  = 2'd2;

    reg [2:0] state;
    reg [2:0] word;
    reg [1:0] hold_count;
    reg       set;
    reg [1:0] bank;
    reg       commit_armed;
    reg       row_armed;
    reg [1:0] outstanding [0:3];

    wire        commit_sync;
    wire        row_sync;
    wire        set_free;
    wire        commit_take;
    wire        row_take;
    wire        row_allowed;
    wire        load_next;
    wire        commit_loaded;
    wire [2:0]  word_next;
    reg  [31:0] param_word;
    reg         read_valid;
    reg  [63:0] read_data;

    integer index;

    // Synchronize halt and requests
    // The requests reset to 1, so a request line is taken only after a
    // real low sample following the core reset.
    wue_sync #(
        .RESET_VALUE (1'b0)
    ) u_halt_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ctrl_halt),
        .q     (cfg_halt)
    );

    wue_sync #(
        .RESET_VALUE (1'b1)
    ) u_commit_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_req),
        .q     (commit_sync)
    );

    wue_sync #(
        .RESET_VALUE (1'b1)
    ) u_row_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (row_req),
        .q     (row_sync)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_armed <= 1'b0;
            row_armed    <= 1'b0;
        end else begin
            commit_armed <= commit_armed || !commit_sync;
            row_armed    <= row_armed || !row_sync;
        end
    end

    // Decide which request to take
    // Commit n may load set n mod 2 only after every bank has retired the
    // marker of step n - 2, which is one outstanding step at most.
    // A commit also waits for row_ack to fall, because cfg_data holds the
    // row read result until the APB side has taken it.
    assign set_free    = !outstanding[0][1] && !outstanding[1][1] && !outstanding[2][1] && !outstanding[3][1];
    assign row_take    = (state == IDLE) && row_sync && row_armed && !row_ack;
    assign commit_take = (state == IDLE) && !row_take && !row_ack && commit_sync && commit_armed && !commit_ack && core_ready && set_free;
    assign row_allowed = cfg_halt && halted && drained;

    // Select the next parameter word
    assign load_next = (state == LOAD) && commit_sync && (word != 3'd5);
    assign word_next = commit_take ? 3'd0 : word + 3'd1;

    always @(*) begin
        case (word_next)
            3'd0:    param_word = params[31:0];
            3'd1:    param_word = params[63:32];
            3'd2:    param_word = params[95:64];
            3'd3:    param_word = params[127:96];
            3'd4:    param_word = params[159:128];
            default: param_word = params[191:160];
        endcase
    end

    // Pick the read data of the addressed bank
    always @(*) begin
        case (bank)
            2'd0:    read_data = bank_rdata[63:0];
            2'd1:    read_data = bank_rdata[127:64];
            2'd2:    read_data = bank_rdata[191:128];
            default: read_data = bank_rdata[255:192];
        endcase
    end

    always @(*) begin
        case (bank)
            2'd0:    read_valid = bank_rvalid[0];
            2'd1:    read_valid = bank_rvalid[1];
            2'd2:    read_valid = bank_rvalid[2];
            default: read_valid = bank_rvalid[3];
        endcase
    end

    // Sequence loads and row accesses
    // Captured words are used only if the request is still high three
    // cycles after the last capture. An APB reset clears the request and
    // the registers together, and this lets the cleared request arrive
    // before anything is committed.
    assign commit_loaded = (state == COMMIT_OK) && commit_sync && (hold_count == 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            word           <= 3'd0;
            hold_count     <= 2'd0;
            cfg_valid      <= 4'd0;
            cfg_set_loaded <= 1'b0;
            commit_ack     <= 1'b0;
            row_ack        <= 1'b0;
            row_fault      <= 1'b0;
        end else begin
            cfg_valid      <= 4'd0;
            cfg_set_loaded <= 1'b0;
            if (!commit_sync) begin
                commit_ack <= 1'b0;
            end
            if (!row_sync) begin
                row_ack <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (row_take && row_allowed) begin
                        state      <= ROW_OK;
                        hold_count <= 2'd2;
                    end else if (row_take) begin
                        row_ack   <= 1'b1;
                        row_fault <= 1'b1;
                    end else if (commit_take) begin
                        state     <= LOAD;
                        word      <= 3'd0;
                        cfg_valid <= 4'hf;
                    end
                end
                LOAD: begin
                    if (!commit_sync) begin
                        state <= IDLE;
                    end else if (word == 3'd5) begin
                        state      <= COMMIT_OK;
                        hold_count <= 2'd2;
                    end else begin
                        word      <= word_next;
                        cfg_valid <= 4'hf;
                    end
                end
                COMMIT_OK: begin
                    if (!commit_sync) begin
                        state <= IDLE;
                    end else if (hold_count == 2'd0) begin
                        state          <= IDLE;
                        cfg_set_loaded <= 1'b1;
                        commit_ack     <= 1'b1;
                    end else begin
                        hold_count <= hold_count - 2'd1;
                    end
                end
                ROW_OK: begin
                    if (!row_sync) begin
                        state <= IDLE;
                    end else if (hold_count == 2'd0) begin
                        cfg_valid[bank] <= 1'b1;
                        if (cfg_op == OP_WRITE) begin
                            state     <= IDLE;
                            row_ack   <= 1'b1;
                            row_fault <= 1'b0;
                        end else begin
                            state <= ROW_WAIT;
                        end
                    end else begin
                        hold_count <= hold_count - 2'd1;
                    end
                end
                ROW_WAIT: begin
                    if (read_valid) begin
                        state     <= IDLE;
                        row_ack   <= 1'b1;
                        row_fault <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Capture parameter words, row fields and read data
    always @(posedge clk) begin
        if (commit_take || load_next) begin
            cfg_op   <= OP_PARAM;
            cfg_addr <= {5'd0, set, word_next};
            cfg_data <= {32'd0, param_word};
        end else if (row_take && row_allowed) begin
            cfg_op   <= row_write ? OP_WRITE : OP_READ;
            cfg_addr <= row_index[10:2];
            cfg_data <= row_value;
            bank     <= row_index[1:0];
        end else if ((state == ROW_WAIT) && read_valid) begin
            cfg_data <= read_data;
        end
    end

    // Count loaded steps that each bank has not retired
    always @(posedge clk) begin
        if (!rst_n) begin
            set <= 1'b0;
            for (index = 0; index < 4; index = index + 1) begin
                outstanding[index] <= 2'd0;
            end
        end else begin
            if (commit_loaded) begin
                set <= !set;
            end
            for (index = 0; index < 4; index = index + 1) begin
                outstanding[index] <= outstanding[index] + {1'b0, commit_loaded} - {1'b0, marker_retired[index]};
            end
        end
    end

endmodule
