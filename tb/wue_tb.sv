// Parotia-WUE top-level testbench

`timescale 1ns / 1ps

module wue_tb;
    /* verilator tracing_off */

    localparam LINK_DEPTH = 16384;
    localparam APB_DEPTH = 8192;
    localparam LANE_DEPTH = 16384;
    localparam CONFIG_MAGIC = 32'h57554500;

    // The second of two updates of one row must leave at least this many cycles after the first.
    // An update issues in cycle 1 and is written at the edge that ends cycle 21, and the tracker
    // holds a repeated row until the cycle after that write, so the two writes are 21 cycles apart.
    localparam STALL_GAP = 21;

    // Full rate is four pairs per cycle, less 1% for the edges of the measured segment
    localparam FULL_RATE_MIN = 3960;

    // Link program operations
    localparam L_END = 0;
    localparam L_BEAT = 1;
    localparam L_SYNC = 2;
    localparam L_MARK = 3;
    localparam L_IDLE = 4;
    localparam L_LATENCY = 5;
    localparam L_GAP = 6;
    localparam L_READY = 7;
    localparam L_REPEAT = 8;

    // APB program operations
    localparam A_END = 0;
    localparam A_WRITE = 1;
    localparam A_READ = 2;
    localparam A_POLL = 3;
    localparam A_WAIT = 4;
    localparam A_SYNC = 5;
    localparam A_CORE_RESET = 6;
    localparam A_APB_RESET = 7;
    localparam A_WAIT_RESETS = 8;
    localparam A_CHECK_BEATS = 9;
    localparam A_POLL_IRQ = 10;
    localparam A_READY = 11;
    localparam A_WAIT_BEATS = 12;
    localparam A_IRQ_SEEN = 13;

    // Figure marks
    localparam M_BUSY_START = 1;
    localparam M_BUSY_END = 2;
    localparam M_HOT_START = 3;
    localparam M_HOT_END = 4;
    localparam M_RANDOM_START = 5;
    localparam M_RANDOM_END = 6;
    localparam M_IDLE_START = 7;
    localparam M_IDLE_END = 8;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    reg grad_valid = 1'b0;
    wire grad_ready;
    reg grad_last = 1'b0;
    reg [127:0] grad_data = 128'd0;
    wire wout_valid;
    reg wout_ready = 1'b0;
    wire [191:0] wout_data;

    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'd0;
    reg [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire irq;

    wire [4:0] scan_out;

    // Only the design is traced in an activity dump
    /* verilator tracing_on */
    wue_top dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .grad_valid  (grad_valid),
        .grad_ready  (grad_ready),
        .grad_last   (grad_last),
        .grad_data   (grad_data),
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
    /* verilator tracing_off */

    // Case files
    reg [31:0] config_words [0:15];
    reg [191:0] link_program [0:LINK_DEPTH-1];
    reg [127:0] apb_program [0:APB_DEPTH-1];
    reg [95:0] lane0_expected [0:LANE_DEPTH-1];
    reg [95:0] lane1_expected [0:LANE_DEPTH-1];
    reg [95:0] lane2_expected [0:LANE_DEPTH-1];
    reg [95:0] lane3_expected [0:LANE_DEPTH-1];

    string test_name;
    real period_ns;
    real clk_high_ns;
    integer errors = 0;
    integer cycle = 0;
    integer watchdog_cycles = 0;
    integer link_count = 0;
    integer apb_count = 0;
    integer lane_count [0:3];
    integer lane_index [0:3];
    integer lane_update_cycle [0:3];
    integer ready_low_percent = 0;
    integer valid_gap_percent = 0;

    // Shared progress
    integer link_sync = 0;
    integer apb_sync = 0;
    reg link_done = 1'b0;
    reg apb_done = 1'b0;
    reg checks_on = 1'b0;
    integer beats_accepted = 0;
    integer beats_base = 0;
    integer core_resets_started = 0;
    integer core_resets_done = 0;
    integer resets_running = 0;
    reg core_reset_window = 1'b1;
    reg apb_reset_window = 1'b1;
    reg irq_seen = 1'b0;

    // Throughput and latency figures
    reg counting = 1'b0;
    integer count_pairs = 0;
    integer count_first = -1;
    integer count_last = -1;
    real count_first_ns = 0.0;
    real count_last_ns = 0.0;
    reg latency_armed = 1'b0;
    integer latency_lane = 0;
    integer latency_start = 0;
    integer latency_value = -1;
    integer latency_samples = 0;

    // Activity dump files, empty when not asked for
    string vcd_idle = "";
    string vcd_busy = "";

    task automatic fail(input string message);
        errors = errors + 1;
        $display("BENCH FAIL %0t ns: %s", $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end
    endtask

    // Clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
        forever begin
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
            #(period_ns - clk_high_ns);
        end
    end

    initial begin
        #3.7;
        forever begin
            pclk = 1'b1;
            #5.0;
            pclk = 1'b0;
            #5.0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Load the run
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        for (int i = 0; i < 16; i++)
            config_words[i] = 32'd0;
        $readmemh({"tests/cases/", test_name, "/config.hex"}, config_words);
        if (config_words[0] !== CONFIG_MAGIC) begin
            $display("BENCH FAIL no case files for run %s", test_name);
            $finish;
        end
        link_count = config_words[1];
        apb_count = config_words[2];
        for (int k = 0; k < 4; k++) begin
            lane_count[k] = config_words[3 + k];
            lane_index[k] = 0;
            lane_update_cycle[k] = -1000;
        end
        ready_low_percent = config_words[7];
        valid_gap_percent = config_words[8];
        watchdog_cycles = config_words[9];
        $readmemh({"tests/cases/", test_name, "/link.hex"}, link_program, 0, link_count - 1);
        $readmemh({"tests/cases/", test_name, "/apb.hex"}, apb_program, 0, apb_count - 1);
        if (lane_count[0] > 0)
            $readmemh({"tests/cases/", test_name, "/lane0.hex"}, lane0_expected, 0, lane_count[0] - 1);
        if (lane_count[1] > 0)
            $readmemh({"tests/cases/", test_name, "/lane1.hex"}, lane1_expected, 0, lane_count[1] - 1);
        if (lane_count[2] > 0)
            $readmemh({"tests/cases/", test_name, "/lane2.hex"}, lane2_expected, 0, lane_count[2] - 1);
        if (lane_count[3] > 0)
            $readmemh({"tests/cases/", test_name, "/lane3.hex"}, lane3_expected, 0, lane_count[3] - 1);
        $display("run %s: %0d link entries, %0d APB entries, lanes %0d %0d %0d %0d",
                 test_name, link_count, apb_count,
                 lane_count[0], lane_count[1], lane_count[2], lane_count[3]);
    end

    // Watchdog
    always @(posedge clk) begin
        if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
            $display("BENCH FAIL watchdog at cycle %0d: link entry %0d done %0d, APB entry %0d done %0d, lanes %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                     cycle, link_pointer, link_done, apb_pointer, apb_done,
                     lane_index[0], lane_count[0], lane_index[1], lane_count[1],
                     lane_index[2], lane_count[2], lane_index[3], lane_count[3]);
            $finish;
        end
    end

    // Check the activity dump requests
    // The simulator keeps one dump open until the run ends, so a run dumps one segment and stops at its end.
    initial begin
        void'($value$plusargs("vcd_idle=%s", vcd_idle));
        void'($value$plusargs("vcd_busy=%s", vcd_busy));
        if (vcd_idle != "" && vcd_busy != "") begin
            $display("BENCH FAIL +vcd_idle and +vcd_busy need separate runs");
            $finish;
        end
`ifndef BENCH_TRACE
        if (vcd_idle != "" || vcd_busy != "") begin
            $display("BENCH FAIL activity dumps need a build with tracing (BENCH_TRACE=1)");
            $finish;
        end
`endif
    end

    task automatic start_dump(input string file, input string segment);
        if (file != "") begin
`ifdef BENCH_TRACE
            $dumpfile(file);
            $dumpvars(0, dut);
`endif
            $display("dumping the %s segment to %s from %0.3f ns", segment, file, $realtime);
        end
    endtask

    task automatic end_dump(input string file, input string segment);
        if (file != "") begin
`ifdef BENCH_TRACE
            $dumpflush;
`endif
            $display("dump of the %s segment ends at %0.3f ns, the run stops here", segment, $realtime);
            if (errors == 0)
                $display("BENCH DUMPED");
            else
                $display("BENCH FAIL %0d errors", errors);
            $finish;
        end
    endtask

    // Power-up reset, both domains at their minimum length
    initial begin
        resets_running = 2;
        fork
            begin
                repeat (48) @(posedge clk);
                #0.2;
                rst_n = 1'b1;
                repeat (8) @(posedge clk);
                core_reset_window = 1'b0;
            end
            begin
                repeat (4) @(posedge pclk);
                #0.3;
                presetn = 1'b1;
                repeat (3) @(posedge pclk);
                apb_reset_window = 1'b0;
            end
        join
        resets_running = 0;
        checks_on = 1'b1;
    end

    task automatic core_reset(input integer delay, input integer length);
        resets_running = resets_running + 1;
        repeat (delay) @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        core_resets_started = core_resets_started + 1;
        core_reset_window = 1'b1;
        repeat (length) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        core_resets_done = core_resets_done + 1;
        repeat (8) @(posedge clk);
        core_reset_window = 1'b0;
        resets_running = resets_running - 1;
    endtask

    task automatic apb_reset(input integer delay, input integer length);
        resets_running = resets_running + 1;
        repeat (delay) @(posedge clk);
        #0.3;
        presetn = 1'b0;
        apb_reset_window = 1'b1;
        repeat (length) @(posedge pclk);
        #0.3;
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        apb_reset_window = 1'b0;
        resets_running = resets_running - 1;
    endtask

    // Link driver
    integer link_pointer = 0;

    function automatic integer pair_count(input [127:0] data);
        pair_count = data[31] + data[63] + data[95] + data[127];
    endfunction

    task automatic mark(input integer id);
        case (id)
            M_BUSY_START, M_HOT_START, M_RANDOM_START: begin
                if (id == M_BUSY_START)
                    start_dump(vcd_busy, "sustained");
                counting = 1'b1;
                count_pairs = 0;
                count_first = -1;
                count_last = -1;
            end
            M_BUSY_END, M_HOT_END, M_RANDOM_END: begin
                counting = 1'b0;
                if (count_first < 0) begin
                    fail("throughput segment accepted no beat");
                end else begin
                    integer rate;
                    rate = (count_pairs * 1000) / (count_last - count_first + 1);
                    $display("segment: %0d pairs in %0d cycles", count_pairs, count_last - count_first + 1);
                    if (id == M_BUSY_END) begin
                        if (rate < FULL_RATE_MIN)
                            fail($sformatf("sustained segment took %0d pairs per 1000 cycles, expected at least %0d",
                                           rate, FULL_RATE_MIN));
                        $display("FIGURE pairs_per_kcycle %0d", rate);
                        $display("FIGURE busy_start_ns %0.3f", count_first_ns);
                        $display("FIGURE busy_end_ns %0.3f", count_last_ns);
                    end else if (id == M_HOT_END) begin
                        $display("FIGURE hot_pairs_per_kcycle %0d", rate);
                    end else begin
                        $display("FIGURE random_pairs_per_kcycle %0d", rate);
                    end
                end
                if (id == M_BUSY_END)
                    end_dump(vcd_busy, "sustained");
            end
            M_IDLE_START: begin
                $display("FIGURE idle_start_ns %0.3f", $realtime);
                start_dump(vcd_idle, "idle");
            end
            M_IDLE_END: begin
                $display("FIGURE idle_end_ns %0.3f", $realtime);
                end_dump(vcd_idle, "idle");
            end
            default: fail($sformatf("unknown mark %0d", id));
        endcase
    endtask

    // Inputs change just after a rising edge and outputs are sampled at the falling edge before it, so neither side races the clock
    task automatic offer_beat(input [191:0] entry, input integer sync_resets);
        reg accepted;
        reg dropped;
        grad_valid = 1'b1;
        grad_last = entry[128];
        grad_data = entry[127:0];
        accepted = 1'b0;
        dropped = 1'b0;
        while (!accepted && !dropped) begin
            @(negedge clk);
            if (grad_ready === 1'b1 && rst_n) begin
                accepted = 1'b1;
                beats_accepted = beats_accepted + 1;
                if (counting) begin
                    if (count_first < 0) begin
                        count_first = cycle;
                        count_first_ns = $realtime;
                    end
                    count_last = cycle;
                    count_last_ns = $realtime;
                    count_pairs = count_pairs + pair_count(entry[127:0]);
                end
                if (entry[191:184] == L_LATENCY) begin
                    latency_armed = 1'b1;
                    latency_lane = entry[161:160];
                    latency_start = cycle;
                end
            end else if (entry[130] && core_resets_started != sync_resets) begin
                dropped = 1'b1;
            end
            @(posedge clk);
            #0.05;
        end
        grad_valid = 1'b0;
    endtask

    initial begin
        reg [191:0] entry;
        integer sync_resets;
        integer gap_percent;
        integer idle_cycles;
        integer repeats;
        wait (checks_on);
        @(posedge clk);
        #0.05;
        gap_percent = valid_gap_percent;
        sync_resets = core_resets_started;
        repeats = 1;
        while (link_pointer < link_count) begin
            entry = link_program[link_pointer];
            case (entry[191:184])
                L_END: link_pointer = link_count;
                L_BEAT, L_LATENCY: begin
                    repeat (repeats) begin
                        idle_cycles = entry[183:160];
                        if (gap_percent > 0) begin
                            while ($urandom_range(99) < gap_percent)
                                idle_cycles = idle_cycles + 1;
                        end
                        repeat (idle_cycles) begin
                            @(posedge clk);
                            #0.05;
                        end
                        if (!(entry[130] && core_resets_started != sync_resets))
                            offer_beat(entry, sync_resets);
                    end
                    repeats = 1;
                end
                L_SYNC: begin
                    link_sync = entry[183:160];
                    wait (apb_sync >= link_sync);
                    sync_resets = core_resets_started;
                    @(posedge clk);
                    #0.05;
                end
                L_MARK: mark(entry[183:160]);
                L_IDLE: begin
                    repeat (entry[183:160]) @(posedge clk);
                    #0.05;
                end
                L_GAP: gap_percent = entry[183:160];
                L_READY: ready_low_percent = entry[183:160];
                L_REPEAT: repeats = entry[183:160];
                default: fail($sformatf("bad link entry %0d", link_pointer));
            endcase
            link_pointer = link_pointer + 1;
        end
        link_done = 1'b1;
    end

    // APB driver
    integer apb_pointer = 0;
    reg [31:0] apb_rdata;
    reg apb_error;
    reg apb_aborted;

    task automatic apb_access(input reg write, input [11:0] address, input [31:0] data);
        reg finished;
        if (!presetn) begin
            wait (presetn);
            #0.05;
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #0.1;
        apb_penable = 1'b1;
        apb_aborted = 1'b0;
        finished = 1'b0;
        while (!finished) begin
            @(negedge pclk);
            if (!presetn) begin
                apb_aborted = 1'b1;
                finished = 1'b1;
            end else if (apb_pready === 1'b1) begin
                apb_rdata = apb_prdata;
                apb_error = apb_pslverr;
                finished = 1'b1;
            end
            @(posedge pclk);
            #0.1;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    initial begin
        reg [127:0] entry;
        reg [7:0] op;
        reg [7:0] flags;
        reg [11:0] address;
        reg [31:0] mask;
        reg [31:0] data;
        reg [31:0] argument;
        integer tries;
        wait (checks_on);
        @(posedge pclk);
        #0.1;
        while (apb_pointer < apb_count) begin
            entry = apb_program[apb_pointer];
            op = entry[127:120];
            flags = entry[119:112];
            address = entry[107:96];
            mask = entry[95:64];
            data = entry[63:32];
            argument = entry[31:0];
            case (op)
                A_END: apb_pointer = apb_count;
                A_WRITE: begin
                    apb_access(1'b1, address, data);
                    if (!apb_aborted && !flags[1] && apb_error !== flags[0])
                        fail($sformatf("APB entry %0d: write 0x%03h pslverr %b, expected %b",
                                       apb_pointer, address, apb_error, flags[0]));
                end
                A_READ: begin
                    apb_access(1'b0, address, 32'd0);
                    if (!apb_aborted && (apb_error !== flags[0] || (apb_rdata & mask) !== (data & mask)))
                        fail($sformatf("APB entry %0d: read 0x%03h gave 0x%08h pslverr %b, expected 0x%08h mask 0x%08h pslverr %b",
                                       apb_pointer, address, apb_rdata, apb_error, data, mask, flags[0]));
                end
                A_POLL: begin
                    tries = 0;
                    apb_access(1'b0, address, 32'd0);
                    while (apb_aborted || apb_error || (apb_rdata & mask) !== (data & mask)) begin
                        tries = tries + 1;
                        if (tries > argument) begin
                            fail($sformatf("APB entry %0d: poll of 0x%03h gave 0x%08h, waited for 0x%08h mask 0x%08h",
                                           apb_pointer, address, apb_rdata, data, mask));
                            break;
                        end
                        apb_access(1'b0, address, 32'd0);
                    end
                end
                A_WAIT: begin
                    repeat (argument) @(posedge pclk);
                    #0.1;
                end
                A_SYNC: begin
                    apb_sync = argument;
                    wait (link_sync >= apb_sync);
                    beats_base = beats_accepted;
                    $display("sync point %0d at %0.1f ns", apb_sync, $realtime);
                    @(posedge pclk);
                    #0.1;
                end
                A_CORE_RESET: begin
                    fork
                        core_reset(argument[31:16], argument[15:0]);
                    join_none
                    #1;
                end
                A_APB_RESET: begin
                    fork
                        apb_reset(argument[31:16], argument[15:0]);
                    join_none
                    #1;
                end
                A_WAIT_RESETS: begin
                    wait (resets_running == 0);
                    @(posedge pclk);
                    #0.1;
                end
                A_CHECK_BEATS: begin
                    if (beats_accepted - beats_base != data)
                        fail($sformatf("APB entry %0d: %0d beats accepted since the last sync, expected %0d",
                                       apb_pointer, beats_accepted - beats_base, data));
                end
                A_POLL_IRQ: begin
                    tries = 0;
                    while (irq !== data[0] && tries < argument) begin
                        @(posedge pclk);
                        #0.1;
                        tries = tries + 1;
                    end
                    if (irq !== data[0])
                        fail($sformatf("APB entry %0d: irq %b, expected %b", apb_pointer, irq, data[0]));
                end
                A_READY: ready_low_percent = data;
                A_IRQ_SEEN: begin
                    if (argument != 0 && irq_seen !== data[0]) begin
                        if (irq_seen)
                            fail($sformatf("APB entry %0d: irq was high since the last check", apb_pointer));
                        else
                            fail($sformatf("APB entry %0d: irq stayed low since the last check", apb_pointer));
                    end
                    irq_seen = 1'b0;
                end
                A_WAIT_BEATS: begin
                    tries = 0;
                    while (beats_accepted - beats_base < data && tries < argument) begin
                        @(posedge clk);
                        #0.05;
                        tries = tries + 1;
                    end
                    if (beats_accepted - beats_base < data)
                        fail($sformatf("APB entry %0d: %0d beats accepted since the last sync, waited for %0d",
                                       apb_pointer, beats_accepted - beats_base, data));
                end
                default: fail($sformatf("bad APB entry %0d", apb_pointer));
            endcase
            apb_pointer = apb_pointer + 1;
        end
        apb_done = 1'b1;
    end

    // Egress backpressure
    always @(posedge clk) begin
        #0.05;
        if (ready_low_percent == 0)
            wout_ready = 1'b1;
        else
            wout_ready = ($urandom_range(99) >= ready_low_percent);
    end

    // Lane checkers
    // Expected records hold a compare mask in bits 95:49, a stall flag in bit 48 and the lane in bits 47:0
    function automatic [95:0] expected_item(input integer lane, input integer index);
        case (lane)
            0: expected_item = lane0_expected[index];
            1: expected_item = lane1_expected[index];
            2: expected_item = lane2_expected[index];
            default: expected_item = lane3_expected[index];
        endcase
    endfunction

    function automatic string decode_item(input [47:0] item);
        if (item[42])
            decode_item = $sformatf("marker parity %0d count %0d", item[43], item[41:10]);
        else
            decode_item = $sformatf("row %0d w1 0x%08h parity %0d clamp %0d nan %0d inf %0d ovf %0d",
                                    item[9:1], item[41:10], item[43], item[44], item[45], item[46], item[47]);
    endfunction

    always @(negedge clk) begin
        reg [47:0] got;
        reg [95:0] want;
        for (int k = 0; k < 4; k++) begin
            want = (lane_index[k] < lane_count[k]) ? expected_item(k, lane_index[k]) : 96'd0;
            while (lane_index[k] < lane_count[k] && !want[0] && core_resets_done >= want[47:1]) begin
                lane_index[k] = lane_index[k] + 1;
                want = (lane_index[k] < lane_count[k]) ? expected_item(k, lane_index[k]) : 96'd0;
            end
        end
        if (checks_on && rst_n && wout_valid === 1'b1 && wout_ready) begin
            for (int k = 0; k < 4; k++) begin
                got = wout_data[48 * k +: 48];
                if (!got[0] && got !== 48'd0)
                    fail($sformatf("lane %0d: no item but bits 0x%012h", k, got));
                if (got[0]) begin
                    want = (lane_index[k] < lane_count[k]) ? expected_item(k, lane_index[k]) : 96'd0;
                    if (lane_index[k] >= lane_count[k]) begin
                        fail($sformatf("lane %0d: extra item %0d: %s", k, lane_index[k], decode_item(got)));
                    end else if (!want[0]) begin
                        // Skip items until the next core reset ends
                    end else begin
                        if ((got[47:1] & want[95:49]) !== (want[47:1] & want[95:49]))
                            fail($sformatf("lane %0d item %0d: got %s, expected %s",
                                           k, lane_index[k], decode_item(got), decode_item(want[47:0])));
                        if (want[48] && cycle - lane_update_cycle[k] < STALL_GAP)
                            fail($sformatf("lane %0d item %0d: left %0d cycles after the previous update, expected a stall of at least %0d",
                                           k, lane_index[k], cycle - lane_update_cycle[k], STALL_GAP));
                        lane_index[k] = lane_index[k] + 1;
                    end
                    if (!got[42])
                        lane_update_cycle[k] = cycle;
                    if (latency_armed && latency_lane == k && !got[42]) begin
                        latency_armed = 1'b0;
                        if (latency_value < 0)
                            latency_value = cycle - latency_start;
                        else if (latency_value != cycle - latency_start)
                            fail($sformatf("isolated latency %0d cycles, earlier %0d",
                                           cycle - latency_start, latency_value));
                        latency_samples = latency_samples + 1;
                    end
                end
            end
        end
    end

    // Reset and handshake assertions
    reg [191:0] held_data;
    reg held = 1'b0;
    integer core_low_cycles = 0;
    integer apb_low_cycles = 0;

    always @(negedge clk) begin
        core_low_cycles <= rst_n ? 0 : core_low_cycles + 1;
        if (checks_on && !rst_n && core_low_cycles >= 12) begin
            if (grad_ready !== 1'b0)
                fail("grad_ready high during core reset");
            if (wout_valid !== 1'b0)
                fail("wout_valid high during core reset");
        end
        if (checks_on && held && !core_reset_window) begin
            if (wout_valid !== 1'b1 || wout_data !== held_data)
                fail("wout_valid or wout_data changed while wout_ready was low");
        end
        held <= checks_on && !core_reset_window && wout_valid && !wout_ready;
        held_data <= wout_data;
    end

    always @(negedge pclk) begin
        if (checks_on && presetn && irq === 1'b1)
            irq_seen = 1'b1;
        apb_low_cycles <= presetn ? 0 : apb_low_cycles + 1;
        if (checks_on && !presetn && apb_low_cycles >= 3 && apb_pready !== 1'b0)
            fail("apb_pready high during APB reset");
    end

    // Finish
    initial begin
        wait (checks_on);
        wait (link_done && apb_done);
        for (int k = 0; k < 4; k++) begin
            while (lane_index[k] < lane_count[k])
                @(posedge clk);
        end
        repeat (200) @(posedge clk);
        if (latency_samples > 0)
            $display("FIGURE isolated_latency_cycles %0d", latency_value);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
