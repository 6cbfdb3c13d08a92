// Clock gate cell model for simulation

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    // Pass the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            open = ENA || SE;
    end

    assign GCLK = CLK && open;

endmodule
