// Bank output FIFO

module wue_bank_out_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write_update,
    input  wire        write_marker,
    input  wire [8:0]  row,
    input  wire [31:0] weight,
    input  wire        parity,
    input  wire        clamp,
    input  wire        overflow,
    input  wire        credit,
    output reg         out_valid,
    output reg  [46:0] out_data,
    output wire        send,
    output wire        credits_home
);

    reg  [44:0] entry [0:31];
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [5:0]  count;
    reg  [31:0] applied;
    reg  [3:0]  credits;
    wire        write;
    wire [44:0] item;
    wire [44:0] head;
    wire        head_marker;
    wire        head_nan;
    wire        head_inf;

    assign write = write_update || write_marker;

    // Count the updates applied since the last marker
    always @(posedge clk) begin
        if (!rst_n)
            applied <= 32'd0;
        else if (write_marker)
            applied <= 32'd0;
        else if (write_update)
            applied <= applied + 32'd1;
    end

    // Pack an update or a marker
    assign item = write_marker ? {2'b00, parity, 1'b1, applied, 9'd0} : {overflow, clamp, parity, 1'b0, weight, row};

    always @(posedge clk) begin
        if (write)
            entry[write_pointer] <= item;
    end

    // Send while the egress holds a credit
    assign send = (count != 6'd0) && (credits != 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 6'd0;
            credits <= 4'd8;
            out_valid <= 1'b0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 5'd1;
            if (send)
                read_pointer <= read_pointer + 5'd1;
            count <= count + {5'd0, write} - {5'd0, send};
            credits <= credits + {3'd0, credit} - {3'd0, send};
            out_valid <= send;
        end
    end

    assign credits_home = (credits == 4'd8);

    // Derive the weight flags on the way out
    assign head = entry[read_pointer];
    assign head_marker = head[41];
    assign head_nan = !head_marker && (head[39:32] == 8'hFF) && (head[31:9] != 23'd0);
    assign head_inf = !head_marker && (head[39:32] == 8'hFF) && (head[31:9] == 23'd0);

    always @(posedge clk) begin
        if (send)
            out_data <= {head[44], head_inf, head_nan, head[43:0]};
    end

endmodule
