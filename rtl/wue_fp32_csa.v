// Carry-save adder row

module wue_fp32_csa #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] x,
    input  wire [WIDTH-1:0] y,
    input  wire [WIDTH-1:0] z,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

    assign sum = x ^ y ^ z;
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
