// ----------------------------------------------------------------------
// sram_1p256x64.sv  Single-port 256x64 RAM wrapper
// ----------------------------------------------------------------------

module sram_1p256x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  addr,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // The macro draws the same energy at every clock edge, accessed or
    // not, so its clock runs only in the cycles that access it. The gate
    // has no scan enable: the macro is in no scan chain, and in shift it
    // is clocked wherever the shifting flops drive its enable high
    logic macro_clock;

    clock_gate access_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (1'b0),
        .gated_clk (macro_clock)
    );

    fakeram_256x64 macro (
        .clk     (macro_clock),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
