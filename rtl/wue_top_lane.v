// Egress lane buffer

module wue_top_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [46:0] in_data,
    input  wire        pop,
    output wire        head_valid,
    output wire [46:0] head_data,
    output reg         credit
);

    reg [46:0] entry [0:7];
    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;
    reg [3:0]  count;
    reg        not_empty;

    wire push;
    wire take;

    // Eight entries match the bank's eight credits, so a push never
    // meets a full buffer.
    assign push = in_valid;
    assign take = pop && not_empty;

    // Store incoming items
    always @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= in_data;
        end
    end

    // Track pointers and fill level
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            count     <= 4'd0;
            not_empty <= 1'b0;
            credit    <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (take) begin
                read_ptr <= read_ptr + 3'd1;
            end
            if (push && !take) begin
                count     <= count + 4'd1;
                not_empty <= 1'b1;
            end else if (take && !push) begin
                count     <= count - 4'd1;
                not_empty <= (count != 4'd1);
            end
            credit <= take;
        end
    end

    assign head_valid = not_empty;
    assign head_data  = entry[read_ptr];

endmodule
