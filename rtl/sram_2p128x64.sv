// ----------------------------------------------------------------------
// sram_2p128x64.sv  Two-port 128x64 register file wrapper
// ----------------------------------------------------------------------

module sram_2p128x64 (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [6:0]  write_addr,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,

    input  logic        read_enable,
    input  logic [6:0]  read_addr,
    output logic [63:0] read_data
);

    // The macro draws the same energy at every edge of each clock pin,
    // accessed or not, so each pin is clocked only in the cycles that
    // write or read. The gates have no scan enable: the macro is in no
    // scan chain, and in shift it is clocked wherever the shifting flops
    // drive its enables high
    logic write_clock;
    logic read_clock;

    clock_gate write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (1'b0),
        .gated_clk (write_clock)
    );

    clock_gate read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .scan_en   (1'b0),
        .gated_clk (read_clock)
    );

    // A read of the row written on the same edge returns an undefined word
    fakeregfile_128x64 macro (
        .wclk      (write_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rclk      (read_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data)
    );

endmodule
