// ----------------------------------------------------------------------
// pt_pipe.sv  Pass-through bus, two register stages
// ----------------------------------------------------------------------

module pt_pipe (
    input  logic         clk,
    input  logic [575:0] pt_in,
    output logic [575:0] pt_out
);

    logic [575:0] stage_one;

    always_ff @(posedge clk) begin
        stage_one <= pt_in;
        pt_out    <= stage_one;
    end

endmodule
