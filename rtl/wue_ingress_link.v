// Gradient link input and beat buffer

module wue_ingress_link (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         rst_n,
    input  wire         grad_valid,
    output wire         grad_ready,
    input  wire         grad_last,
    input  wire [127:0] grad_data,
    input  wire         cfg_set_loaded,
    input  wire         cfg_halt,
    input  wire         head_take,
    output wire         head_valid,
    output wire         head_first,
    output wire         head_last,
    output wire [3:0]   head_leader,
    output wire [43:0]  head_row,
    output wire [43:0]  next_row,
    output wire [63:0]  head_gradient,
    output wire [7:0]   head_plan,
    output wire [63:0]  head_operands,
    output reg          halted,
    output reg  [2:0]   dropped,
    output wire         busy
);

    localparam BEAT_BITS = 2 + 4 + 44 + 64 + 8 + 64;
    localparam ROW_LOW   = 64 + 8 + 64;

    reg        ready;
    reg        set_loaded;
    reg        halt;
    reg        in_step;
    reg [1:0]  sets;

    // Port register
    reg         input_valid;
    reg         input_first;
    reg         input_last;
    reg [127:0] input_data;

    // Beat buffer, entry 0 is the head
    reg [2:0]           buffer_valid;
    reg [BEAT_BITS-1:0] buffer_beat [0:2];

    wire accept = grad_valid & ready;
    wire first  = accept & ~in_step;

    // Capture control pins
    // The port registers and the step state run on the free-running clock, so
    // the root gate wakes from registers and not from the pins.
    always @(posedge free_clk) begin
        if (!rst_n) begin
            set_loaded <= 1'b0;
            halt <= 1'b0;
        end else begin
            set_loaded <= cfg_set_loaded;
            halt <= cfg_halt;
        end
    end

    // Track steps and parameter sets at the link
    wire       in_step_next = accept ? ~grad_last : in_step;
    wire [1:0] sets_next    = sets + {1'b0, set_loaded} - {1'b0, first};
    wire       halted_next  = halt & ~in_step_next;

    // Count beats held, without the one that may leave now
    wire [2:0] held = {2'b00, input_valid} + {2'b00, buffer_valid[0]} + {2'b00, buffer_valid[1]}
                    + {2'b00, buffer_valid[2]};
    wire       room = ({1'b0, held} + {3'b000, accept}) < 4'd4;

    always @(posedge free_clk) begin
        if (!rst_n) begin
            in_step <= 1'b0;
            sets <= 2'd0;
            halted <= 1'b0;
            ready <= 1'b0;
        end else begin
            in_step <= in_step_next;
            sets <= sets_next;
            halted <= halted_next;
            ready <= room & ~halted_next & (in_step_next | (sets_next != 2'd0));
        end
    end

    assign grad_ready = ready;

    // Register the beat
    // A held beat keeps the gate open, so the buffer is clocked whenever push is set.
    wire push = input_valid & ~buffer_valid[2];

    always @(posedge free_clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept | (input_valid & ~push);
        end
    end

    always @(posedge free_clk) begin
        if (accept) begin
            input_first <= first;
            input_last <= grad_last;
            input_data <= grad_data;
        end
    end

    // Decode on the way into the buffer
    wire [3:0]  decoded_leader;
    wire [43:0] decoded_row;
    wire [63:0] decoded_gradient;
    wire [7:0]  decoded_plan;
    wire [63:0] decoded_operands;
    wire [2:0]  decoded_dropped;

    wue_ingress_decode u_decode (
        .data     (input_data),
        .leader   (decoded_leader),
        .row      (decoded_row),
        .gradient (decoded_gradient),
        .plan     (decoded_plan),
        .operands (decoded_operands),
        .dropped  (decoded_dropped)
    );

    wire [BEAT_BITS-1:0] decoded = {input_first, input_last, decoded_leader, decoded_row,
                                    decoded_gradient, decoded_plan, decoded_operands};

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped <= 3'd0;
        end else begin
            dropped <= push ? decoded_dropped : 3'd0;
        end
    end

    // Shift the buffer on a take and fill the first free entry
    wire [2:0] kept      = head_take ? {1'b0, buffer_valid[2:1]} : buffer_valid;
    wire [2:0] fill      = {kept[1] & ~kept[2], kept[0] & ~kept[1], ~kept[0]} & {3{push}};
    wire [1:0] shift_in  = buffer_valid[2:1] & {2{head_take}};

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= 3'b000;
        end else begin
            buffer_valid <= kept | fill;
        end
    end

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            always @(posedge clk) begin
                if (fill[e]) begin
                    buffer_beat[e] <= decoded;
                end else if (shift_in[e]) begin
                    buffer_beat[e] <= buffer_beat[e+1];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (fill[2]) begin
            buffer_beat[2] <= decoded;
        end
    end

    // Give the tag loop the head's rows of the next cycle
    wire [43:0] second_row = buffer_beat[1][ROW_LOW +: 44];
    assign next_row = fill[0] ? decoded_row : shift_in[0] ? second_row : head_row;

    assign head_valid = buffer_valid[0];
    assign {head_first, head_last, head_leader, head_row, head_gradient, head_plan, head_operands} = buffer_beat[0];

    assign busy = input_valid | buffer_valid[0];

endmodule
