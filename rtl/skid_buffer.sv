// ----------------------------------------------------------------------
// skid_buffer.sv  Two-entry registered valid/ready buffer
// ----------------------------------------------------------------------

module skid_buffer #(
    parameter int WIDTH      = 8,
    parameter bit CLEAR_DATA = 1'b0
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             reset,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             in_fire;
    logic             out_open;

    assign in_fire  = in_valid & in_ready;
    assign out_open = ~out_valid | out_ready;

    // Occupancy
    always_ff @(posedge clk) begin
        if (reset) begin
            in_ready    <= 1'b0;
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (out_open) begin
                out_valid <= spare_valid | in_fire;
            end
            spare_valid <= ~out_open & (spare_valid | in_fire);
            in_ready    <= out_open | ~(spare_valid | in_fire);
        end
    end

    // Data, cleared by reset only where it drives a control output
    always_ff @(posedge clk) begin
        if (CLEAR_DATA & reset) begin
            out_data <= '0;
        end else if (out_open & spare_valid) begin
            out_data <= spare_data;
        end else if (out_open & in_fire) begin
            out_data <= in_data;
        end
    end

    // The spare is loaded only when the output stalls, so it is clocked
    // through a gate opened by that load, and by reset: a skid whose
    // output is always ready never loads its spare, and its gate would
    // otherwise never open in function, which leaves the spare untimed
    logic spare_clock;

    clock_gate spare_gate (
        .clk       (clk),
        .enable    (reset | (~out_open & in_fire)),
        .scan_en   (scan_en),
        .gated_clk (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
        if (CLEAR_DATA & reset) begin
            spare_data <= '0;
        end else begin
            spare_data <= in_data;
        end
    end

endmodule
