// FP32 unit testbench

module tb_fp32;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [31:0] a = 32'd0;
    reg  [31:0] b = 32'd0;
    wire [31:0] sum;
    wire [31:0] product;

    wue_fp32_add u_add (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .a        (a),
        .b        (b),
        .sum      (sum)
    );

    wue_fp32_mul u_mul (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .a        (a),
        .b        (b),
        .product  (product)
    );

    always #5 clk = ~clk;

    string      path;
    string      unit;
    integer     handle;
    integer     fields;
    integer     line;
    integer     passed;
    integer     failed;
    reg  [3:0]  valid_field;
    reg  [31:0] a_field;
    reg  [31:0] b_field;
    reg  [3:0]  check_field;
    reg  [31:0] expected_field;
    reg         check_pipe [0:1];
    reg  [31:0] expected_pipe [0:1];
    reg  [31:0] a_pipe [0:1];
    reg  [31:0] b_pipe [0:1];
    reg  [31:0] observed;

    // Compare the result of the vector two cycles back
    task automatic compare;
        observed = (unit == "mul") ? product : sum;
        if (check_pipe[1]) begin
            if (observed === expected_pipe[1]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10) begin
                    $display("%s: MISMATCH line %0d a=%08h b=%08h expected=%08h got=%08h",
                             unit, line - 2, a_pipe[1], b_pipe[1], expected_pipe[1], observed);
                end
            end
        end
    endtask

    task automatic advance(input reg check, input reg [31:0] expected, input reg [31:0] left, input reg [31:0] right);
        check_pipe[1] = check_pipe[0];
        expected_pipe[1] = expected_pipe[0];
        a_pipe[1] = a_pipe[0];
        b_pipe[1] = b_pipe[0];
        check_pipe[0] = check;
        expected_pipe[0] = expected;
        a_pipe[0] = left;
        b_pipe[0] = right;
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= given");
        end
        if (!$value$plusargs("unit=%s", unit) || (unit != "add" && unit != "mul")) begin
            $fatal(1, "+unit= must be add or mul");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        passed = 0;
        failed = 0;
        line = 0;
        check_pipe[0] = 1'b0;
        check_pipe[1] = 1'b0;

        // Hold reset for a few cycles
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Stream vectors back to back
        forever begin
            fields = $fscanf(handle, "%h %h %h %h %h\n", valid_field, a_field, b_field, check_field, expected_field);
            if (fields != 5) begin
                break;
            end
            @(negedge clk);
            compare();
            in_valid = valid_field[0];
            a = a_field;
            b = b_field;
            advance(check_field[0], expected_field, a_field, b_field);
            line = line + 1;
            if (line % 50000 == 0) begin
                $display("%s: %0d lines, %0d failed", unit, line, failed);
            end
        end

        // Drain the pipeline
        repeat (2) begin
            @(negedge clk);
            compare();
            in_valid = 1'b0;
            a = 32'hDEADBEEF;
            b = 32'hDEADBEEF;
            advance(1'b0, 32'd0, 32'd0, 32'd0);
            line = line + 1;
        end

        $fclose(handle);
        $display("%s: %0d passed, %0d failed", unit, passed, failed);
        $finish;
    end

endmodule
