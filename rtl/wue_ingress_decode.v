// Gradient beat decode

module wue_ingress_decode (
    input  wire [127:0] data,
    output wire [3:0]   leader,
    output wire [43:0]  row,
    output wire [63:0]  gradient,
    output wire [7:0]   plan,
    output wire [63:0]  operands,
    output wire [2:0]   dropped
);

    wire [3:0] enable;
    wire [3:0] reserved;
    wire [3:0] accept;

    // Split pairs and flush subnormals
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pair
            wire [15:0] raw = data[32*p +: 16];
            assign enable[p]   = data[32*p+31];
            assign reserved[p] = |data[32*p+27 +: 4];
            assign accept[p]   = enable[p] & ~reserved[p];
            assign row[11*p +: 11] = data[32*p+16 +: 11];
            assign gradient[16*p +: 16] = (raw[14:7] == 8'd0) ? {raw[15], 15'd0} : raw;
        end
    endgenerate

    wire [3:0] drop = enable & reserved;
    assign dropped = {2'b00, drop[0]} + {2'b00, drop[1]} + {2'b00, drop[2]} + {2'b00, drop[3]};

    // Compare pairs on row
    wire same01 = accept[0] & accept[1] & (row[10:0] == row[21:11]);
    wire same02 = accept[0] & accept[2] & (row[10:0] == row[32:22]);
    wire same03 = accept[0] & accept[3] & (row[10:0] == row[43:33]);
    wire same12 = accept[1] & accept[2] & (row[21:11] == row[32:22]);
    wire same13 = accept[1] & accept[3] & (row[21:11] == row[43:33]);
    wire same23 = accept[2] & accept[3] & (row[32:22] == row[43:33]);

    // Find the first pair of every group
    assign leader[0] = accept[0];
    assign leader[1] = accept[1] & ~same01;
    assign leader[2] = accept[2] & ~same02 & ~same12;
    assign leader[3] = accept[3] & ~same03 & ~same13 & ~same23;

    // Count members per group
    wire [2:0] size0 = 3'd1 + {2'b00, same01} + {2'b00, same02} + {2'b00, same03};
    wire [1:0] size1 = 2'd1 + {1'b0, same12} + {1'b0, same13};
    wire       multi0 = leader[0] & (size0 != 3'd1);
    wire       multi1 = leader[1] & (size1 != 2'd1);
    wire       multi2 = leader[2] & same23;

    // Second and third members
    wire [1:0] second0 = same01 ? 2'd1 : (same02 ? 2'd2 : 2'd3);
    wire [1:0] third0  = (same01 & same02) ? 2'd2 : 2'd3;
    wire [1:0] second1 = same12 ? 2'd2 : 2'd3;

    // Plan the adder tree
    reg [1:0] x_a;
    reg [1:0] x_b;
    reg [1:0] y_a;
    reg [1:0] y_b;
    reg       y_zero;
    reg [7:0] source;

    localparam SOURCE_RAW = 2'd0;
    localparam SOURCE_X   = 2'd1;
    localparam SOURCE_Y   = 2'd2;
    localparam SOURCE_Z   = 2'd3;

    always @(*) begin
        x_a = 2'd0;
        x_b = second0;
        y_a = 2'd2;
        y_b = 2'd3;
        y_zero = 1'b0;
        source = {4{SOURCE_RAW}};
        if (multi0) begin
            if (size0 == 3'd4) begin
                x_b = 2'd1;
                source[1:0] = SOURCE_Z;
            end else if (size0 == 3'd3) begin
                y_a = third0;
                y_zero = 1'b1;
                source[1:0] = SOURCE_Z;
            end else begin
                source[1:0] = SOURCE_X;
                if (multi1) begin
                    y_a = 2'd1;
                    y_b = second1;
                    source[3:2] = SOURCE_Y;
                end else if (multi2) begin
                    source[5:4] = SOURCE_Y;
                end
            end
        end else if (multi1) begin
            x_a = 2'd1;
            x_b = second1;
            if (size1 == 2'd3) begin
                y_a = 2'd3;
                y_zero = 1'b1;
                source[3:2] = SOURCE_Z;
            end else begin
                source[3:2] = SOURCE_X;
                if (multi2) begin
                    source[5:4] = SOURCE_Y;
                end
            end
        end else if (multi2) begin
            x_a = 2'd2;
            x_b = 2'd3;
            source[5:4] = SOURCE_X;
        end
    end

    assign plan = source;

    // Select the operands of the pair adders here, so that they start from the buffer's registers.
    // A third member passes through the y adder as c + -0, which is exactly c, so that the
    // second level always adds x and y.
    wire [15:0] y_second = y_zero ? 16'h8000 : gradient[16*y_b +: 16];
    assign operands = {y_second, gradient[16*y_a +: 16], gradient[16*x_b +: 16], gradient[16*x_a +: 16]};

endmodule
