// Bank smoke test

`timescale 1ns / 1ps

module wue_bank_unit_tb;

    localparam integer MAX_ITEMS = 256;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         disp_valid = 1'b0;
    reg  [42:0] disp_data = 43'd0;
    wire        disp_credit;
    wire        out_valid;
    wire [46:0] out_data;
    reg         out_credit = 1'b0;
    reg         cfg_valid = 1'b0;
    reg  [1:0]  cfg_op = 2'd0;
    reg  [8:0]  cfg_addr = 9'd0;
    reg  [63:0] cfg_data = 64'd0;
    wire        sts_ready;
    wire        sts_idle;
    wire        sts_marker;
    wire        sts_rvalid;
    wire [63:0] sts_rdata;
    wire [3:0]  scan_out;

    wue_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (4'd0),
        .scan_out    (scan_out),
        .disp_valid  (disp_valid),
        .disp_data   (disp_data),
        .disp_credit (disp_credit),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_credit  (out_credit),
        .cfg_valid   (cfg_valid),
        .cfg_op      (cfg_op),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .sts_ready   (sts_ready),
        .sts_idle    (sts_idle),
        .sts_marker  (sts_marker),
        .sts_rvalid  (sts_rvalid),
        .sts_rdata   (sts_rdata)
    );

    always #0.5555 clk = !clk;

    // Observe the state write ports
    wire [3:0]  write_enable = {dut.g_macro[3].u_sram.write_enable, dut.g_macro[2].u_sram.write_enable,
                                dut.g_macro[1].u_sram.write_enable, dut.g_macro[0].u_sram.write_enable};
    wire [3:0]  read_enable = {dut.g_macro[3].u_sram.read_enable, dut.g_macro[2].u_sram.read_enable,
                               dut.g_macro[1].u_sram.read_enable, dut.g_macro[0].u_sram.read_enable};
    wire [6:0]  write_addr [0:3];
    wire [6:0]  read_addr [0:3];
    assign write_addr[0] = dut.g_macro[0].u_sram.write_addr;
    assign write_addr[1] = dut.g_macro[1].u_sram.write_addr;
    assign write_addr[2] = dut.g_macro[2].u_sram.write_addr;
    assign write_addr[3] = dut.g_macro[3].u_sram.write_addr;
    assign read_addr[0] = dut.g_macro[0].u_sram.read_addr;
    assign read_addr[1] = dut.g_macro[1].u_sram.read_addr;
    assign read_addr[2] = dut.g_macro[2].u_sram.read_addr;
    assign read_addr[3] = dut.g_macro[3].u_sram.read_addr;

    reg  [31:0] params [0:11];
    reg  [72:0] rows [0:MAX_ITEMS-1];
    reg  [44:0] items [0:MAX_ITEMS-1];
    reg  [46:0] lanes [0:MAX_ITEMS-1];
    reg  [72:0] final_rows [0:MAX_ITEMS-1];
    reg  [31:0] counts [0:2];
    integer     capture_edge [0:MAX_ITEMS-1];
    integer     last_write [0:511];
    integer     cycle = 0;
    integer     errors = 0;
    integer     sent = 0;
    integer     credits = 8;
    reg         credit_in = 1'b0;
    reg         sending = 1'b0;
    integer     next_write = 0;
    integer     received = 0;
    integer     markers = 0;
    integer     owed = 0;
    reg  [2:0]  owed_delay = 3'd0;
    integer     hold_until = 0;
    integer     gated_edges = 0;
    integer     room_stalls = 0;
    reg  [1024*8-1:0] vectors;
    integer     index;
    integer     read_start;

    // Count edges and watch for a hang
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 20000) begin
            $display("BENCH FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    always @(posedge dut.gated_clk) gated_edges <= gated_edges + 1;

    // Count cycles in which a head waits for output FIFO room
    always @(posedge clk) begin
        if (dut.u_queue.head_valid && !dut.u_tracker.room)
            room_stalls <= room_stalls + 1;
    end

    // Send items while the bank holds credits
    always @(posedge clk) begin : ingress
        reg send;
        credit_in <= disp_credit;
        send = sending && (sent < counts[1]) && (credits > 0);
        disp_valid <= send;
        if (send) begin
            disp_data <= items[sent][42:0];
            capture_edge[sent] <= cycle + 1;
            sent <= sent + 1;
        end
        credits <= credits - (send ? 1 : 0) + (credit_in ? 1 : 0);
    end

    // Match every state write with its update
    always @(posedge clk) begin : writes
        integer macro;
        integer row;
        integer latency;
        for (macro = 0; macro < 4; macro = macro + 1) begin
            if (sending && write_enable[macro]) begin
                while (items[next_write][42])
                    next_write = next_write + 1;
                row = macro * 128 + write_addr[macro];
                latency = cycle - capture_edge[next_write];
                if (row != items[next_write][40:32]) begin
                    $display("ERROR item %0d written to row %0d, expected %0d", next_write, row, items[next_write][40:32]);
                    errors = errors + 1;
                end
                if (latency < 22 || (items[next_write][44:43] == 2'd1 && latency != 22)) begin
                    $display("ERROR item %0d latency %0d", next_write, latency);
                    errors = errors + 1;
                end
                if (items[next_write][44:43] == 2'd1 && next_write > 0 && items[next_write - 1][44:43] == 2'd1
                    && capture_edge[next_write] != capture_edge[next_write - 1] + 1) begin
                    $display("ERROR item %0d not captured in the cycle after item %0d", next_write, next_write - 1);
                    errors = errors + 1;
                end
                if (items[next_write][44:43] == 2'd2 && cycle - last_write[row] != 21) begin
                    $display("ERROR repeated row %0d written %0d cycles after its previous write", row, cycle - last_write[row]);
                    errors = errors + 1;
                end
                if (items[next_write][44:43] == 2'd2)
                    $display("repeated row %0d: latency %0d, %0d cycles after the previous write", row, latency, cycle - last_write[row]);
                last_write[row] = cycle;
                next_write = next_write + 1;
            end
            if (write_enable[macro] && read_enable[macro]
                && write_addr[macro] == read_addr[macro]) begin
                $display("ERROR row read and written in one cycle");
                errors = errors + 1;
            end
        end
    end

    // Check the egress items and return their credits
    always @(posedge clk) begin : egress
        if (out_valid) begin
            if (out_data !== lanes[received]) begin
                $display("ERROR item %0d out %012h expected %012h", received, out_data, lanes[received]);
                errors = errors + 1;
            end
            received <= received + 1;
            if (received == 45) begin
                hold_until <= cycle + 60;
                $display("holding egress credits for 60 cycles at cycle %0d", cycle);
            end
        end
        if (sts_marker)
            markers <= markers + 1;
        owed_delay <= {owed_delay[1:0], out_valid};
        if (owed_delay[2] || (owed > 0 && cycle >= hold_until)) begin
            out_credit <= (owed > 0 || owed_delay[2]) && cycle >= hold_until;
        end else begin
            out_credit <= 1'b0;
        end
        owed <= owed + (owed_delay[2] ? 1 : 0) - ((owed > 0 || owed_delay[2]) && cycle >= hold_until ? 1 : 0);
    end

    // Time each row read from its request at the port
    always @(posedge clk) begin : row_reads
        if (cfg_valid && cfg_op == 2'd2)
            read_start <= cycle;
        if (sts_rvalid && cycle - read_start != 3) begin
            $display("ERROR row read returned %0d cycles after the request", cycle - read_start);
            errors = errors + 1;
        end
    end

    task automatic configure(input [1:0] op, input [8:0] address, input [63:0] data);
        @(posedge clk);
        cfg_valid <= 1'b1;
        cfg_op <= op;
        cfg_addr <= address;
        cfg_data <= data;
        @(posedge clk);
        cfg_valid <= 1'b0;
    endtask

    task automatic read_row(input [8:0] address, output [63:0] data);
        @(posedge clk);
        cfg_valid <= 1'b1;
        cfg_op <= 2'd2;
        cfg_addr <= address;
        @(posedge clk);
        cfg_valid <= 1'b0;
        while (!sts_rvalid)
            @(posedge clk);
        data = sts_rdata;
    endtask

    initial begin : main
        reg [63:0] data;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/bank/unit";
        $readmemh({vectors, "/params.hex"}, params);
        $readmemh({vectors, "/rows.hex"}, rows);
        $readmemh({vectors, "/items.hex"}, items);
        $readmemh({vectors, "/lanes.hex"}, lanes);
        $readmemh({vectors, "/final.hex"}, final_rows);
        $readmemh({vectors, "/counts.hex"}, counts);
        $display("loaded %0d rows, %0d items", counts[0], counts[1]);
        for (index = 0; index < 512; index = index + 1)
            last_write[index] = 0;

        // Reset
        repeat (10) @(posedge clk);
        if (sts_ready !== 1'b0) begin
            $display("ERROR sts_ready is not low in reset");
            errors = errors + 1;
        end
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        if (sts_ready !== 1'b1) begin
            $display("ERROR sts_ready is not high after reset");
            errors = errors + 1;
        end
        $display("reset done at cycle %0d", cycle);

        // Load parameters and rows
        for (index = 0; index < 12; index = index + 1)
            configure(2'd0, {5'd0, index[3:0] >= 4'd6, index[3:0] >= 4'd6 ? index[2:0] - 3'd6 : index[2:0]}, {32'd0, params[index]});
        for (index = 0; index < counts[0]; index = index + 1)
            configure(2'd1, rows[index][72:64], rows[index][63:0]);
        $display("loaded parameters and %0d rows", counts[0]);

        // Let the clock gate close, then wake the bank with traffic
        repeat (20) @(posedge clk);
        gated_edges = 0;
        repeat (20) @(posedge clk);
        if (gated_edges != 0) begin
            $display("ERROR gated clock ran %0d edges while idle", gated_edges);
            errors = errors + 1;
        end
        sending <= 1'b1;
        while (received < counts[2])
            @(posedge clk);
        $display("received %0d items at cycle %0d, %0d cycles waited for output room", received, cycle, room_stalls);
        if (room_stalls == 0) begin
            $display("ERROR held egress credits never filled the output FIFO");
            errors = errors + 1;
        end
        while (!sts_idle)
            @(posedge clk);
        sending <= 1'b0;
        if (markers != 2) begin
            $display("ERROR %0d marker pulses, expected 2", markers);
            errors = errors + 1;
        end

        // Read every row back
        for (index = 0; index < counts[0]; index = index + 1) begin
            read_row(final_rows[index][72:64], data);
            if (data !== final_rows[index][63:0]) begin
                $display("ERROR row %0d read %016h expected %016h", final_rows[index][72:64], data, final_rows[index][63:0]);
                errors = errors + 1;
            end
        end
        $display("read back %0d rows", counts[0]);

        // Idle clock
        repeat (12) @(posedge clk);
        gated_edges = 0;
        repeat (20) @(posedge clk);
        if (gated_edges != 0) begin
            $display("ERROR gated clock ran %0d edges after the bank went idle", gated_edges);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

endmodule
