// Kogge-Stone adder

module wue_fp32_prefix_add #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] x,
    input  wire [WIDTH-1:0] y,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire             carry_out
);

    // Six levels cover widths up to 64
    wire [WIDTH-1:0] generate_level [0:6];
    wire [WIDTH-1:0] propagate_level [0:6];
    wire [WIDTH-1:0] half_sum = x ^ y;

    assign generate_level[0] = x & y;
    assign propagate_level[0] = half_sum;

    // Combine spans of doubling length
    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < 6; level = level + 1) begin : span
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : position
                if (bit_index >= (1 << level)) begin : merge
                    assign generate_level[level+1][bit_index] = generate_level[level][bit_index] | (propagate_level[level][bit_index] & generate_level[level][bit_index-(1<<level)]);
                    assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index] & propagate_level[level][bit_index-(1<<level)];
                end else begin : pass
                    assign generate_level[level+1][bit_index] = generate_level[level][bit_index];
                    assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
                end
            end
        end
    endgenerate

    // Apply the carry input after the prefix tree so that it can arrive late
    wire [WIDTH:0] carry = {generate_level[6] | (propagate_level[6] & {WIDTH{carry_in}}), carry_in};

    assign sum = half_sum ^ carry[WIDTH-1:0];
    assign carry_out = carry[WIDTH];

endmodule
