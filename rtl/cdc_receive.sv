// ----------------------------------------------------------------------
// cdc_receive.sv  Four-phase handshake, receiving end
// ----------------------------------------------------------------------

module cdc_receive (
    input  logic clk,
    input  logic reset,

    input  logic request,
    output logic acknowledge,
    output logic capture
);

    logic request_sync;

    synchronizer #(
        .WIDTH (1)
    ) request_synchronizer (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    // Capture once per request
    assign capture = request_sync & ~acknowledge;

    // The acknowledge leaves reset high, so a request that was already up is
    // answered without a capture. Its data may be older than the reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b1;
        end else begin
            acknowledge <= request_sync;
        end
    end

endmodule
