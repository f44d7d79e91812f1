// ----------------------------------------------------------------------
// cdc_send.sv  Four-phase handshake, sending end
// ----------------------------------------------------------------------

module cdc_send #(
    parameter int GUARD_CYCLES = 0
) (
    input  logic clk,
    input  logic reset,

    output logic load,
    output logic request,
    input  logic acknowledge
);

    logic acknowledge_sync;
    logic guard_done;

    synchronizer #(
        .WIDTH (1)
    ) acknowledge_synchronizer (
        .clk      (clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // Hold off the first load for GUARD_CYCLES after reset. A reset can drop
    // the request before the far end has seen it, and data loaded then could
    // be captured against the stale synchronized request.
    if (GUARD_CYCLES > 0) begin : guard
        logic [$clog2(GUARD_CYCLES+1)-1:0] count;

        always_ff @(posedge clk) begin
            if (reset) begin
                count <= '0;
            end else if (~guard_done) begin
                count <= count + 1'b1;
            end
        end

        assign guard_done = (count == GUARD_CYCLES[$clog2(GUARD_CYCLES+1)-1:0]);
    end else begin : no_guard
        assign guard_done = 1'b1;
    end

    // Load when both ends are idle
    assign load = ~request & ~acknowledge_sync & guard_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else if (load) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

endmodule
