// Request side of a four-phase handshake

module wue_top_handshake (
    input  wire clk,
    input  wire rst_n,
    input  wire start,
    input  wire cancel,
    input  wire ack,
    output reg  req,
    output reg  busy,
    output wire done
);

    wire ack_sync;

    // Synchronize the acknowledge
    // The reset value 1 holds back a new request until the core side is
    // seen to have dropped an acknowledge from before the reset.
    wue_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    assign done = req && ack_sync && !cancel;

    // Raise the request once the previous acknowledge has fallen
    always @(posedge clk) begin
        if (!rst_n) begin
            req  <= 1'b0;
            busy <= 1'b0;
        end else if (cancel) begin
            req  <= 1'b0;
            busy <= 1'b0;
        end else begin
            if (req) begin
                req <= !ack_sync;
            end else begin
                req <= (start || busy) && !ack_sync;
            end
            if (start) begin
                busy <= 1'b1;
            end else if (done) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
