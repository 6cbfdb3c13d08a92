// Control outputs after reset, four-state

`timescale 1ns/1ps

module wue_top_x_tb;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    wire         grad_ready;
    wire         wout_valid;
    wire [191:0] wout_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire [4:0]   scan_out;
    integer      cycle;
    integer      errors;

    always #0.5555 clk = ~clk;
    always #5 pclk = ~pclk;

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
        .wout_ready  (1'b1),
        .wout_data   (wout_data),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (5'd0),
        .scan_out    (scan_out)
    );

    // Hold both resets for their minimum lengths
    initial begin
        errors = 0;
        repeat (48) @(posedge clk);
        rst_n = 1'b1;
    end

    initial begin
        repeat (4) @(posedge pclk);
        presetn = 1'b1;
    end

    // Check every control output once reset has acted
    initial begin
        repeat (200) @(negedge pclk);
        for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
            @(negedge clk);
            if ((^{grad_ready, wout_valid, apb_pready, apb_pslverr, irq}) === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL cycle %0d: grad_ready %b wout_valid %b apb_pready %b apb_pslverr %b irq %b",
                             cycle, grad_ready, wout_valid, apb_pready, apb_pslverr, irq);
            end
        end
        if (errors == 0)
            $display("PASS no control output unknown in 2000 cycles after reset");
        else
            $display("FAIL %0d cycles with an unknown control output", errors);
        $finish;
    end

endmodule
