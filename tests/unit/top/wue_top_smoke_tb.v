// Top-level smoke test with stand-in partitions

`timescale 1ps/1ps

module wue_top_smoke_tb;

    reg          clk;
    reg          pclk;
    reg          rst_n;
    reg          presetn;
    reg          wout_ready;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    wire         grad_ready;
    wire         wout_valid;
    wire [191:0] wout_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire [4:0]   scan_out;

    reg  [31:0]  read_data;
    reg          read_error;
    reg          random_ready;
    reg          last_valid;
    reg  [191:0] last_data;
    reg  [31:0]  expected [0:3];
    reg  [63:0]  last_row;
    integer      markers [0:3];
    integer      failures;
    integer      lane;
    integer      cycles;
    integer      seed;
    integer      written;

    wue_top dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .grad_valid  (1'b0),
        .grad_ready  (grad_ready),
        .grad_last   (1'b0),
        .grad_data   (128'd0),
        .wout_valid  (wout_valid),
        .wout_ready  (wout_ready),
        .wout_data   (wout_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (5'd0),
        .scan_out    (scan_out)
    );

    // Clocks
    initial begin
        clk = 1'b0;
        forever #556 clk = !clk;
    end

    initial begin
        pclk = 1'b0;
        #1300;
        forever #5000 pclk = !pclk;
    end

    // Bus and check helpers
    task fail;
        input [8*64-1:0] text;
        begin
            $display("FAIL %0s at %0t", text, $time);
            failures = failures + 1;
        end
    endtask

    task apb_access;
        input        write;
        input [11:0] address;
        input [31:0] value;
        begin
            @(posedge pclk);
            #100;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = write;
            apb_paddr   = address;
            apb_pwdata  = value;
            @(posedge pclk);
            #100;
            apb_penable = 1'b1;
            @(posedge pclk);
            while (!apb_pready) begin
                @(posedge pclk);
            end
            read_data  = apb_prdata;
            read_error = apb_pslverr;
            #100;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    task write_expect;
        input [11:0] address;
        input [31:0] value;
        input        error;
        begin
            apb_access(1'b1, address, value);
            if (read_error !== error) begin
                $display("  write 0x%03h = 0x%08h gave pslverr %b", address, value, read_error);
                fail("write response");
            end
        end
    endtask

    task read_expect;
        input [11:0] address;
        input [31:0] mask;
        input [31:0] value;
        begin
            apb_access(1'b0, address, 32'd0);
            if (read_error !== 1'b0 || (read_data & mask) !== value) begin
                $display("  read 0x%03h gave 0x%08h pslverr %b, expected 0x%08h", address, read_data, read_error, value);
                fail("read value");
            end
        end
    endtask

    task wait_status;
        input [31:0] mask;
        input [31:0] value;
        input integer limit;
        integer count;
        begin
            count = 0;
            apb_access(1'b0, 12'h008, 32'd0);
            while ((read_data & mask) !== value && count < limit) begin
                apb_access(1'b0, 12'h008, 32'd0);
                count = count + 1;
            end
            if ((read_data & mask) !== value) begin
                $display("  STATUS 0x%08h, expected 0x%08h under mask 0x%08h", read_data, value, mask);
                fail("status timeout");
            end
        end
    endtask

    task set_params;
        input [31:0] base;
        begin
            write_expect(12'h020, base + 32'd0, 1'b0);
            write_expect(12'h024, base + 32'd1, 1'b0);
            write_expect(12'h028, base + 32'd2, 1'b0);
            write_expect(12'h02c, base + 32'd3, 1'b0);
            write_expect(12'h030, base + 32'd4, 1'b0);
            write_expect(12'h034, base + 32'd5, 1'b0);
        end
    endtask

    task check_set;
        input        set;
        input [31:0] base;
        integer word;
        begin
            for (word = 0; word < 6; word = word + 1) begin
                if (dut.u_bank0.param[{set, 3'd0} + word] !== base + word ||
                    dut.u_bank1.param[{set, 3'd0} + word] !== base + word ||
                    dut.u_bank2.param[{set, 3'd0} + word] !== base + word ||
                    dut.u_bank3.param[{set, 3'd0} + word] !== base + word) begin
                    $display("  set %0d word %0d is 0x%08h", set, word, dut.u_bank0.param[{set, 3'd0} + word]);
                    fail("parameter set");
                end
            end
        end
    endtask

    task retire_marker;
        begin
            @(negedge clk);
            dut.u_bank0.marker = 1'b1;
            dut.u_bank1.marker = 1'b1;
            dut.u_bank2.marker = 1'b1;
            dut.u_bank3.marker = 1'b1;
            @(negedge clk);
            dut.u_bank0.marker = 1'b0;
            dut.u_bank1.marker = 1'b0;
            dut.u_bank2.marker = 1'b0;
            dut.u_bank3.marker = 1'b0;
        end
    endtask

    task core_reset;
        input integer length;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (length) @(posedge clk);
            #200;
            rst_n = 1'b1;
        end
    endtask

    // Watch the egress link
    always @(posedge clk) begin
        if (rst_n && last_valid && !wout_valid) begin
            fail("wout_valid fell while stalled");
        end
        if (rst_n && last_valid && wout_data !== last_data) begin
            fail("wout_data changed while stalled");
        end
        if (wout_valid && wout_ready) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (wout_data[48 * lane]) begin
                    if (wout_data[48 * lane + 42]) begin
                        markers[lane] = markers[lane] + 1;
                    end
                    if (wout_data[48 * lane + 10 +: 32] !== expected[lane]) begin
                        $display("  lane %0d item %0d, expected %0d", lane, wout_data[48 * lane + 10 +: 32], expected[lane]);
                        fail("egress order");
                    end
                    expected[lane] = expected[lane] + 1;
                end
            end
        end
        last_valid = wout_valid && !wout_ready;
        last_data  = wout_data;
        wout_ready <= random_ready ? ($random(seed) % 4 != 0) : 1'b1;
    end

    initial begin
        failures     = 0;
        seed         = 7;
        rst_n        = 1'b0;
        presetn      = 1'b0;
        wout_ready   = 1'b1;
        random_ready = 1'b0;
        last_valid   = 1'b0;
        apb_psel     = 1'b0;
        apb_penable  = 1'b0;
        apb_pwrite   = 1'b0;
        apb_paddr    = 12'd0;
        apb_pwdata   = 32'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            expected[lane] = 0;
            markers[lane]  = 0;
        end

        $display("reset both domains");
        repeat (60) @(posedge clk);
        if (apb_pready !== 1'b0 || wout_valid !== 1'b0) begin
            fail("port active in reset");
        end
        rst_n = 1'b1;
        #2000;
        presetn = 1'b1;
        wait_status(32'h10, 32'h10, 20);

        $display("registers and refusals");
        read_expect(12'h000, 32'hffffffff, 32'h57554501);
        write_expect(12'h000, 32'd1, 1'b1);
        write_expect(12'h018, 32'd1, 1'b1);
        write_expect(12'h022, 32'd1, 1'b1);
        write_expect(12'h008, 32'd1, 1'b1);
        write_expect(12'h004, 32'he, 1'b0);
        read_expect(12'h004, 32'hffffffff, 32'he);
        read_expect(12'h008, 32'hffffffff, 32'h12);

        $display("commit 0 and 1");
        set_params(32'h100);
        write_expect(12'h038, 32'd0, 1'b0);
        wait_status(32'h4, 32'h0, 20);
        check_set(1'b0, 32'h100);
        set_params(32'h200);
        write_expect(12'h038, 32'd0, 1'b0);
        wait_status(32'h4, 32'h0, 20);
        check_set(1'b1, 32'h200);
        if (dut.u_ingress.loaded !== 2) begin
            fail("cfg_set_loaded count");
        end

        $display("commit 2 waits for the markers of step 0");
        set_params(32'h300);
        write_expect(12'h038, 32'd0, 1'b0);
        repeat (20) @(posedge pclk);
        read_expect(12'h008, 32'h4, 32'h4);
        write_expect(12'h038, 32'd0, 1'b1);
        write_expect(12'h020, 32'd9, 1'b1);
        retire_marker;
        wait_status(32'h4, 32'h0, 20);
        check_set(1'b0, 32'h300);

        $display("row access refused while running");
        write_expect(12'h04c, 32'd1, 1'b1);
        read_expect(12'h008, 32'h20, 32'h20);

        $display("halt and row access");
        write_expect(12'h004, 32'hf, 1'b0);
        wait_status(32'h3, 32'h3, 30);
        write_expect(12'h040, 32'd5, 1'b0);
        write_expect(12'h044, 32'h3f800000, 1'b0);
        write_expect(12'h048, 32'h12345678, 1'b0);
        write_expect(12'h04c, 32'd3, 1'b1);
        write_expect(12'h04c, 32'd2, 1'b0);
        write_expect(12'h044, 32'd0, 1'b1);
        cycles = 0;
        apb_access(1'b0, 12'h008, 32'd0);
        while (read_data[3] && cycles < 20) begin
            apb_access(1'b0, 12'h008, 32'd0);
            cycles = cycles + 3;
        end
        $display("  row write busy for at most %0d pclk cycles", cycles + 3);
        if (cycles + 3 > 8 || read_data[5]) begin
            fail("row write");
        end
        if (dut.u_bank1.row[1] !== 64'h3f800000_12345678 || dut.u_bank1.row_writes !== 1) begin
            fail("row write data");
        end
        dut.u_bank2.row[7] = 64'hcafef00d_01020304;
        write_expect(12'h040, 32'd30, 1'b0);
        write_expect(12'h04c, 32'd1, 1'b0);
        wait_status(32'h8, 32'h0, 10);
        read_expect(12'h044, 32'hffffffff, 32'hcafef00d);
        read_expect(12'h048, 32'hffffffff, 32'h01020304);
        write_expect(12'h004, 32'he, 1'b0);

        $display("egress with backpressure and step done");
        random_ready = 1'b1;
        dut.u_bank0.send_marker = 1'b1;
        dut.u_bank1.send_marker = 1'b1;
        dut.u_bank2.send_marker = 1'b1;
        dut.u_bank3.send_marker = 1'b1;
        dut.u_bank0.send_count = 40;
        dut.u_bank1.send_count = 3;
        dut.u_bank2.send_count = 25;
        dut.u_bank3.send_count = 1;
        repeat (300) @(posedge clk);
        random_ready = 1'b0;
        if (expected[0] !== 40 || expected[1] !== 3 || expected[2] !== 25 || expected[3] !== 1) begin
            fail("egress item count");
        end
        if (markers[0] !== 1 || markers[1] !== 1 || markers[2] !== 1 || markers[3] !== 1) begin
            fail("egress markers");
        end
        repeat (30) @(posedge pclk);
        read_expect(12'h010, 32'hffffffff, 32'd1);
        read_expect(12'h00c, 32'h1, 32'h1);
        if (irq !== 1'b1) begin
            fail("irq for step done");
        end
        write_expect(12'h00c, 32'h1, 1'b0);
        repeat (2) @(posedge pclk);
        if (irq !== 1'b0) begin
            fail("irq after clear");
        end

        $display("full rate on every lane");
        dut.u_bank0.send_marker = 1'b0;
        dut.u_bank1.send_marker = 1'b0;
        dut.u_bank2.send_marker = 1'b0;
        dut.u_bank3.send_marker = 1'b0;
        dut.u_bank0.send_count = 200;
        dut.u_bank1.send_count = 200;
        dut.u_bank2.send_count = 200;
        dut.u_bank3.send_count = 200;
        cycles = 0;
        while (expected[3] < 201) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("  200 items per lane in %0d cycles", cycles);
        if (cycles > 210) begin
            fail("egress rate");
        end

        $display("pair errors");
        @(negedge clk);
        dut.u_ingress.drop = 3'd3;
        repeat (2) @(negedge clk);
        dut.u_ingress.drop = 3'd0;
        repeat (30) @(posedge pclk);
        read_expect(12'h014, 32'hffffffff, 32'd6);
        read_expect(12'h00c, 32'h2, 32'h2);

        $display("core reset alone while a commit waits");
        set_params(32'h400);
        write_expect(12'h038, 32'd0, 1'b0);
        repeat (10) @(posedge pclk);
        read_expect(12'h008, 32'h4, 32'h4);
        core_reset(48);
        wait_status(32'h1c, 32'h10, 20);
        read_expect(12'h00c, 32'h4, 32'h4);
        read_expect(12'h010, 32'hffffffff, 32'd0);
        if (dut.u_ingress.loaded !== 0) begin
            fail("stale commit after core reset");
        end
        write_expect(12'h038, 32'd0, 1'b0);
        wait_status(32'h4, 32'h0, 20);
        check_set(1'b0, 32'h400);
        if (dut.u_ingress.loaded !== 1) begin
            fail("commit after core reset");
        end

        $display("APB reset alone while a commit waits");
        write_expect(12'h038, 32'd0, 1'b0);
        wait_status(32'h4, 32'h0, 20);
        write_expect(12'h038, 32'd0, 1'b0);
        repeat (10) @(posedge pclk);
        read_expect(12'h008, 32'h4, 32'h4);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #200;
        presetn = 1'b1;
        apb_access(1'b0, 12'h000, 32'd0);
        if (read_data !== 32'h57554501 || read_error !== 1'b0) begin
            fail("first access after APB reset");
        end
        read_expect(12'h008, 32'h4, 32'h0);
        read_expect(12'h020, 32'hffffffff, 32'h0);
        retire_marker;
        repeat (20) @(posedge pclk);
        if (dut.u_ingress.loaded !== 2) begin
            fail("cancelled commit was loaded");
        end
        set_params(32'h500);
        write_expect(12'h038, 32'd0, 1'b0);
        wait_status(32'h4, 32'h0, 20);
        check_set(1'b0, 32'h500);

        $display("APB reset in every cycle before a waiting commit loads");
        written = 0;
        for (cycles = 0; cycles < 40; cycles = cycles + 1) begin
            core_reset(48);
            wait_status(32'h10, 32'h10, 20);
            set_params(32'h600);
            write_expect(12'h038, 32'd0, 1'b0);
            wait_status(32'h4, 32'h0, 20);
            write_expect(12'h038, 32'd0, 1'b0);
            wait_status(32'h4, 32'h0, 20);
            set_params(32'h700 + 32'h10 * cycles);
            write_expect(12'h038, 32'd0, 1'b0);
            @(negedge pclk);
            presetn = 1'b0;
            repeat (cycles) @(posedge clk);
            retire_marker;
            repeat (4) @(posedge pclk);
            #200;
            presetn = 1'b1;
            repeat (20) @(posedge pclk);
            if (dut.u_ingress.loaded == 3) begin
                written = written + 1;
                check_set(1'b0, 32'h700 + 32'h10 * cycles);
            end else if (dut.u_ingress.loaded != 2) begin
                fail("load count after APB reset");
            end
        end
        $display("  %0d of 40 waiting commits loaded", written);
        write_expect(12'h00c, 32'h7, 1'b0);

        $display("core reset in every cycle of a commit");
        for (cycles = 0; cycles < 24; cycles = cycles + 1) begin
            write_expect(12'h038, 32'd0, 1'b0);
            repeat (cycles) @(posedge clk);
            core_reset(48);
            wait_status(32'h14, 32'h10, 20);
            write_expect(12'h00c, 32'h7, 1'b0);
            write_expect(12'h038, 32'd0, 1'b0);
            wait_status(32'h4, 32'h0, 20);
            if (dut.u_ingress.loaded !== 1) begin
                $display("  reset after %0d cycles: %0d loads", cycles, dut.u_ingress.loaded);
                fail("commit count after core reset");
            end
        end

        $display("APB reset in every cycle of a row write");
        written = 0;
        for (cycles = 0; cycles < 24; cycles = cycles + 1) begin
            write_expect(12'h004, 32'h1, 1'b0);
            wait_status(32'h3, 32'h3, 30);
            last_row = dut.u_bank1.row[2];
            write_expect(12'h040, 32'd9, 1'b0);
            write_expect(12'h044, 32'h40000000 + cycles, 1'b0);
            write_expect(12'h048, 32'h00010000 + cycles, 1'b0);
            write_expect(12'h04c, 32'd2, 1'b0);
            repeat (cycles) @(posedge clk);
            presetn = 1'b0;
            repeat (4) @(posedge pclk);
            #200;
            presetn = 1'b1;
            repeat (20) @(posedge pclk);
            if (dut.u_bank1.row[2] !== last_row && dut.u_bank1.row[2] !== {32'h40000000 + cycles, 32'h00010000 + cycles}) begin
                $display("  reset after %0d cycles left row 0x%016h", cycles, dut.u_bank1.row[2]);
                fail("row write torn by APB reset");
            end
            read_expect(12'h008, 32'h8, 32'h0);
            if (dut.u_bank1.row[2] !== last_row) begin
                written = written + 1;
            end
        end
        $display("  %0d of 24 row writes completed", written);

        $display("core reset in every cycle of a row read");
        for (cycles = 0; cycles < 24; cycles = cycles + 1) begin
            write_expect(12'h004, 32'h1, 1'b0);
            wait_status(32'h3, 32'h3, 30);
            write_expect(12'h00c, 32'h7, 1'b0);
            write_expect(12'h040, 32'd9, 1'b0);
            write_expect(12'h04c, 32'd1, 1'b0);
            repeat (cycles) @(posedge clk);
            core_reset(48);
            wait_status(32'h18, 32'h10, 20);
            read_expect(12'h00c, 32'h4, 32'h4);
        end

        if (failures == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d checks", failures);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #120000000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
