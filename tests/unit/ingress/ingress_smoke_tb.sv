// Ingress smoke test

`timescale 1ns/1ps

module ingress_smoke_tb #(
    parameter WINDOW_ENTRIES = 16
);

    reg clk = 1'b0;
    always #0.5555 clk = ~clk;

    reg          rst_n = 1'b0;
    reg          grad_valid = 1'b0;
    reg          grad_last = 1'b0;
    reg  [127:0] grad_data = 128'd0;
    reg  [3:0]   disp_credit = 4'd0;
    reg          cfg_set_loaded = 1'b0;
    reg          cfg_halt = 1'b0;
    wire         grad_ready;
    wire [3:0]   disp_valid;
    wire [171:0] disp_data;
    wire         sts_ready;
    wire         sts_idle;
    wire         sts_halted;
    wire [2:0]   sts_drop;
    wire [3:0]   scan_out;

    wue_ingress #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out),
        .grad_valid     (grad_valid),
        .grad_ready     (grad_ready),
        .grad_last      (grad_last),
        .grad_data      (grad_data),
        .disp_valid     (disp_valid),
        .disp_data      (disp_data),
        .disp_credit    (disp_credit),
        .cfg_set_loaded (cfg_set_loaded),
        .cfg_halt       (cfg_halt),
        .sts_ready      (sts_ready),
        .sts_idle       (sts_idle),
        .sts_halted     (sts_halted),
        .sts_drop       (sts_drop)
    );

    reg [143:0] stim [0:4095];
    reg [44:0]  expect0 [0:8191];
    reg [44:0]  expect1 [0:8191];
    reg [44:0]  expect2 [0:8191];
    reg [44:0]  expect3 [0:8191];
    reg [31:0]  config_word [0:7];
    string      case_dir;

    integer cycle = 0;
    integer beat = 0;
    integer gap = 0;
    integer stalls = 0;
    integer started = 0;
    integer errors = 0;
    integer received [0:3];
    integer markers [0:3];
    integer loaded = 0;
    integer dropped = 0;
    integer step_open = 0;
    integer halt_age = 0;
    integer idle_cycles = 0;
    integer credit_due [0:3][0:255];
    integer due_head [0:3];
    integer due_tail [0:3];
    integer b;
    reg     offered_ready = 1'b0;
    reg     stimulus_done = 1'b0;

    function [44:0] expected(input integer bank, input integer index);
        case (bank)
            0: expected = expect0[index];
            1: expected = expect1[index];
            2: expected = expect2[index];
            default: expected = expect3[index];
        endcase
    endfunction

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("BENCH FAIL no +case");
            $finish;
        end
        $readmemh({case_dir, "/stim.hex"}, stim);
        $readmemh({case_dir, "/expect0.hex"}, expect0);
        $readmemh({case_dir, "/expect1.hex"}, expect1);
        $readmemh({case_dir, "/expect2.hex"}, expect2);
        $readmemh({case_dir, "/expect3.hex"}, expect3);
        $readmemh({case_dir, "/config.hex"}, config_word);
        for (b = 0; b < 4; b = b + 1) begin
            received[b] = 0;
            markers[b] = 0;
            due_head[b] = 0;
            due_tail[b] = 0;
        end
        $display("running %s", case_dir);
    end

    function integer markers_done();
        integer k;
        begin
            markers_done = markers[0];
            for (k = 1; k < 4; k = k + 1)
                if (markers[k] < markers_done) markers_done = markers[k];
        end
    endfunction

    function integer all_received();
        integer k;
        begin
            all_received = 1;
            for (k = 0; k < 4; k = k + 1)
                if (expected(k, received[k]) >> 44 == 0) all_received = 0;
        end
    endfunction

    // Drive and sample between rising edges
    always @(negedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 12) rst_n <= 1'b1;

        // Finish the beat offered in the last cycle
        if (grad_valid && offered_ready) begin
            if (cfg_halt && halt_age > 2 && step_open == 0) begin
                $display("BENCH FAIL beat %0d accepted while halted", beat);
                errors = errors + 1;
            end
            step_open = grad_last ? 0 : 1;
            beat = beat + 1;
            started = 1;
            gap = stim[beat][143:136];
        end else if (grad_valid && started != 0 && beat < config_word[3]) begin
            stalls = stalls + 1;
        end

        // Offer the next beat after its gap
        if (stim[beat][135]) begin
            grad_valid <= 1'b0;
            stimulus_done <= 1'b1;
        end else if (gap > 0) begin
            gap = gap - 1;
            grad_valid <= 1'b0;
        end else begin
            grad_valid <= 1'b1;
            grad_last <= stim[beat][128];
            grad_data <= stim[beat][127:0];
        end
        offered_ready <= grad_ready;

        // Load parameter sets two steps ahead of the markers
        cfg_set_loaded <= sts_ready && !cfg_set_loaded && loaded < markers_done() + config_word[7];
        if (cfg_set_loaded) loaded = loaded + 1;

        // Halt window
        cfg_halt <= config_word[5] != 0 && cycle >= config_word[4] && cycle < config_word[4] + config_word[5];
        halt_age = cfg_halt ? halt_age + 1 : 0;
        if (sts_halted && grad_ready) begin
            $display("BENCH FAIL ready while halted");
            errors = errors + 1;
        end

        dropped = dropped + sts_drop;

        // Check dispatch items and return credits
        for (b = 0; b < 4; b = b + 1) begin
            disp_credit[b] <= 1'b0;
            if (disp_valid[b]) begin
                if (disp_data[43*b +: 43] !== expected(b, received[b])[42:0]) begin
                    $display("BENCH FAIL bank %0d item %0d: got %011x expected %011x", b, received[b],
                             disp_data[43*b +: 43], expected(b, received[b])[42:0]);
                    errors = errors + 1;
                end
                if (disp_data[43*b+42]) markers[b] = markers[b] + 1;
                received[b] = received[b] + 1;
                credit_due[b][due_tail[b] % 256] = cycle + config_word[0];
                due_tail[b] = due_tail[b] + 1;
            end
            if (due_head[b] != due_tail[b] && credit_due[b][due_head[b] % 256] <= cycle
                && !(cycle >= config_word[1] && cycle < config_word[1] + config_word[2])) begin
                disp_credit[b] <= 1'b1;
                due_head[b] = due_head[b] + 1;
            end
        end

        if (errors > 5) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end

        // Finish once everything has drained
        idle_cycles = (stimulus_done && all_received() != 0 && sts_idle) ? idle_cycles + 1 : 0;
        if (idle_cycles == 20) begin
            for (b = 0; b < 4; b = b + 1)
                $display("bank %0d: %0d items, %0d markers", b, received[b], markers[b]);
            $display("beats %0d, stalls %0d, dropped %0d, cycles %0d", beat, stalls, dropped, cycle);
            if (dropped != config_word[6]) begin
                $display("BENCH FAIL dropped %0d expected %0d", dropped, config_word[6]);
                errors = errors + 1;
            end
            if (config_word[3] != 0 && stalls != 0) begin
                $display("BENCH FAIL %0d stalls at full rate", stalls);
                errors = errors + 1;
            end
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL");
            $finish;
        end
        if (cycle > 200000) begin
            $display("BENCH FAIL watchdog, beat %0d received %0d %0d %0d %0d", beat, received[0], received[1],
                     received[2], received[3]);
            $finish;
        end
    end

endmodule
