// Saturating bit count to four

module wue_ingress_count4 #(
    parameter WIDTH = 8
) (
    input  wire [WIDTH-1:0] bits,
    output wire [3:0]       at_least
);

    function integer leaf_count;
        input integer width;
        integer size;
        begin
            size = 1;
            while (size < width)
                size = size * 2;
            leaf_count = size;
        end
    endfunction

    localparam LEAVES = leaf_count(WIDTH);

    // Thermometer code per node: bit k is set when the count is at least k+1
    wire [8*LEAVES-1:4] node;

    genvar n;
    generate
        for (n = 0; n < LEAVES; n = n + 1) begin : g_leaf
            if (n < WIDTH) begin : g_bit
                assign node[4*(LEAVES+n) +: 4] = {3'b000, bits[n]};
            end else begin : g_pad
                assign node[4*(LEAVES+n) +: 4] = 4'b0000;
            end
        end

        for (n = LEAVES - 1; n >= 1; n = n - 1) begin : g_merge
            wire [3:0] left  = node[4*(2*n) +: 4];
            wire [3:0] right = node[4*(2*n+1) +: 4];
            assign node[4*n]   = left[0] | right[0];
            assign node[4*n+1] = left[1] | right[1] | (left[0] & right[0]);
            assign node[4*n+2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
            assign node[4*n+3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1])
                               | (left[0] & right[2]);
        end
    endgenerate

    assign at_least = node[7:4];

endmodule
