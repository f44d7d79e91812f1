// ----------------------------------------------------------------------
// fakeregfile_128x64.sv  Simulation model of the 128x64 register file
// ----------------------------------------------------------------------

// Pins as in the macro's LEF. Writes take the bits whose mask bit is 1.
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] mem [0:127];

    always_ff @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // Read of the row being written: the macro gives no defined word, so
    // the model returns the inverted old word to make any use visible.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= ~mem[raddr_in];
            else
                rdata_out <= mem[raddr_in];
        end
    end

endmodule
