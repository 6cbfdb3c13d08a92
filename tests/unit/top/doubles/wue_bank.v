// Bank test double for the top unit test
module wue_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        disp_valid,
    input  wire [42:0] disp_data,
    output wire        disp_credit,
    output reg         out_valid,
    output reg  [46:0] out_data,
    input  wire        out_credit,
    input  wire        cfg_valid,
    input  wire [1:0]  cfg_op,
    input  wire [8:0]  cfg_addr,
    input  wire [63:0] cfg_data,
    output reg         sts_ready,
    output wire        sts_idle,
    output reg         sts_marker,
    output reg         sts_rvalid,
    output reg  [63:0] sts_rdata
);
    reg [31:0] param [0:15];
    reg [63:0] row [0:511];
    reg [3:0]  credits;
    reg        cfg_valid_q;
    reg [1:0]  cfg_op_q;
    reg [8:0]  cfg_addr_q;
    reg [63:0] cfg_data_q;
    reg [2:0]  read_delay;
    reg [8:0]  read_addr;
    integer    send_count;
    reg        send_marker;
    reg [31:0] item_number;
    reg        marker;
    integer    param_writes;
    integer    row_writes;
    assign scan_out = scan_in ^ {test_mode, scan_en, disp_valid, disp_data[0]};
    assign disp_credit = 1'b0;
    assign sts_idle = (credits == 4'd8);
    always @(posedge clk) begin
        cfg_valid_q <= cfg_valid && rst_n;
        cfg_op_q <= cfg_op;
        cfg_addr_q <= cfg_addr;
        cfg_data_q <= cfg_data;
        if (!rst_n) begin
            sts_ready <= 1'b0;
            credits <= 4'd8;
            out_valid <= 1'b0;
            sts_marker <= 1'b0;
            sts_rvalid <= 1'b0;
            read_delay <= 3'd0;
        end else begin
            sts_ready <= 1'b1;
            sts_marker <= marker;
            out_valid <= (send_count > 0) && (credits != 4'd0);
            if ((send_count > 0) && (credits != 4'd0)) begin
                send_count <= send_count - 1;
                item_number <= item_number + 32'd1;
                if (send_count == 1 && send_marker)
                    out_data <= {5'd0, 1'b1, item_number, 9'd0};
                else
                    out_data <= {5'd0, 1'b0, item_number, item_number[8:0]};
            end
            credits <= credits - {3'd0, (send_count > 0) && (credits != 4'd0)} + {3'd0, out_credit};
            sts_rvalid <= (read_delay == 3'd1);
            if (read_delay != 3'd0) read_delay <= read_delay - 3'd1;
            sts_rdata <= row[read_addr];
            if (cfg_valid_q && cfg_op_q == 2'd0) begin
                param[cfg_addr_q[3:0]] <= cfg_data_q[31:0];
                param_writes <= param_writes + 1;
            end
            if (cfg_valid_q && cfg_op_q == 2'd1) begin
                row[cfg_addr_q] <= cfg_data_q;
                row_writes <= row_writes + 1;
            end
            if (cfg_valid_q && cfg_op_q == 2'd2) begin
                read_addr <= cfg_addr_q;
                read_delay <= 3'd3;
            end
        end
    end
    initial begin
        send_count = 0;
        send_marker = 1'b0;
        item_number = 32'd0;
        marker = 1'b0;
        param_writes = 0;
        row_writes = 0;
    end
endmodule
