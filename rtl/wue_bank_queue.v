// Bank input queue

module wue_bank_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [42:0] in_data,
    input  wire        issue,
    output reg         head_valid,
    output wire        head_marker,
    output wire        head_parity,
    output wire [8:0]  head_row,
    output wire [31:0] head_sum,
    output wire        next_marker,
    output wire [8:0]  next_row,
    output reg         credit
);

    reg  [42:0] entry [0:7];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  count;
    wire [3:0]  count_next;
    wire [42:0] head;
    wire [2:0]  follower_pointer;
    wire        follower_marker;
    wire [8:0]  follower_row;
    wire        keep_head;
    wire        take_follower;

    // Store arrivals
    always @(posedge clk) begin
        if (in_valid)
            entry[write_pointer] <= in_data;
    end

    // Track occupancy
    assign count_next = count + {3'd0, in_valid} - {3'd0, issue};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            head_valid <= 1'b0;
            credit <= 1'b0;
        end else begin
            if (in_valid)
                write_pointer <= write_pointer + 3'd1;
            if (issue)
                read_pointer <= read_pointer + 3'd1;
            count <= count_next;
            head_valid <= (count_next != 4'd0);
            credit <= issue;
        end
    end

    assign head = entry[read_pointer];
    assign head_marker = head[42];
    assign head_parity = head[41];
    assign head_row = head[40:32];
    assign head_sum = head[31:0];

    // Pick the entry that heads the queue in the next cycle
    assign follower_pointer = read_pointer + 3'd1;
    assign follower_marker = entry[follower_pointer][42];
    assign follower_row = entry[follower_pointer][40:32];
    assign keep_head = !issue && head_valid;
    assign take_follower = issue && (count > 4'd1);
    assign next_marker = keep_head ? head[42] : (take_follower ? follower_marker : in_data[42]);
    assign next_row = keep_head ? head[40:32] : (take_follower ? follower_row : in_data[40:32]);

endmodule
