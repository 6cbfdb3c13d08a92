// Bank parameter sets

module wue_bank_params (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write,
    input  wire [3:0]  address,
    input  wire [31:0] data,
    input  wire        moment_load,
    input  wire        moment_parity,
    input  wire        step_load,
    input  wire        step_parity,
    output reg  [31:0] lr,
    output reg  [31:0] beta1,
    output reg  [31:0] beta2,
    output reg  [31:0] c1,
    output reg  [31:0] c2,
    output reg  [31:0] eps
);

    reg [31:0] lr_set    [0:1];
    reg [31:0] beta1_set [0:1];
    reg [31:0] beta2_set [0:1];
    reg [31:0] c1_set    [0:1];
    reg [31:0] c2_set    [0:1];
    reg [31:0] eps_set   [0:1];
    wire       set;

    assign set = address[3];

    // Write one word of one set
    always @(posedge clk) begin
        if (!rst_n) begin
            lr_set[0] <= 32'd0;
            lr_set[1] <= 32'd0;
            beta1_set[0] <= 32'd0;
            beta1_set[1] <= 32'd0;
            beta2_set[0] <= 32'd0;
            beta2_set[1] <= 32'd0;
            c1_set[0] <= 32'd0;
            c1_set[1] <= 32'd0;
            c2_set[0] <= 32'd0;
            c2_set[1] <= 32'd0;
            eps_set[0] <= 32'd0;
            eps_set[1] <= 32'd0;
        end else if (write) begin
            case (address[2:0])
                3'd0: lr_set[set] <= data;
                3'd1: beta1_set[set] <= data;
                3'd2: beta2_set[set] <= data;
                3'd3: c1_set[set] <= data;
                3'd4: c2_set[set] <= data;
                3'd5: eps_set[set] <= data;
                default: ;
            endcase
        end
    end

    // Select the moment words one stage ahead of their multipliers
    always @(posedge clk) begin
        if (moment_load) begin
            beta1 <= beta1_set[moment_parity];
            beta2 <= beta2_set[moment_parity];
            c1 <= c1_set[moment_parity];
            c2 <= c2_set[moment_parity];
        end
    end

    // Select the step words one stage ahead of their users
    always @(posedge clk) begin
        if (step_load) begin
            lr <= lr_set[step_parity];
            eps <= eps_set[step_parity];
        end
    end

endmodule
