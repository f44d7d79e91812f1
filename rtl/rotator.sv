// ----------------------------------------------------------------------
// rotator.sv  Two-stage byte rotator for write data
// ----------------------------------------------------------------------

module rotator (
    input  logic         clk,
    input  logic         reset,
    input  logic         enable,

    input  logic [511:0] in_data,
    input  logic [63:0]  in_strb,
    input  logic [5:0]   in_shift,
    input  logic [15:0]  in_side,

    output logic [511:0] out_data,
    output logic [63:0]  out_strb,
    output logic [15:0]  out_side
);

    // Rotate left, byte b moves to byte b + bytes
    function automatic logic [511:0] rotate_data(input logic [511:0] value, input int bytes);
        return (value << (8 * bytes)) | (value >> (512 - 8 * bytes));
    endfunction

    function automatic logic [63:0] rotate_strb(input logic [63:0] value, input int bytes);
        return (value << bytes) | (value >> (64 - bytes));
    endfunction

    logic [511:0] data_32;
    logic [511:0] data_16;
    logic [511:0] data_8;
    logic [63:0]  strb_32;
    logic [63:0]  strb_16;
    logic [63:0]  strb_8;

    logic [511:0] middle_data;
    logic [63:0]  middle_strb;
    logic [2:0]   middle_shift;
    logic [15:0]  middle_side;

    logic [511:0] data_4;
    logic [511:0] data_2;
    logic [511:0] data_1;
    logic [63:0]  strb_4;
    logic [63:0]  strb_2;
    logic [63:0]  strb_1;

    // Stage one, 32, 16 and 8 bytes
    assign data_32 = in_shift[5] ? rotate_data(in_data, 32) : in_data;
    assign data_16 = in_shift[4] ? rotate_data(data_32, 16) : data_32;
    assign data_8  = in_shift[3] ? rotate_data(data_16, 8)  : data_16;
    assign strb_32 = in_shift[5] ? rotate_strb(in_strb, 32) : in_strb;
    assign strb_16 = in_shift[4] ? rotate_strb(strb_32, 16) : strb_32;
    assign strb_8  = in_shift[3] ? rotate_strb(strb_16, 8)  : strb_16;

    always_ff @(posedge clk) begin
        if (enable) begin
            middle_data  <= data_8;
            middle_strb  <= strb_8;
            middle_shift <= in_shift[2:0];
        end
    end

    // Stage two, 4, 2 and 1 bytes
    assign data_4 = middle_shift[2] ? rotate_data(middle_data, 4) : middle_data;
    assign data_2 = middle_shift[1] ? rotate_data(data_4, 2)      : data_4;
    assign data_1 = middle_shift[0] ? rotate_data(data_2, 1)      : data_2;
    assign strb_4 = middle_shift[2] ? rotate_strb(middle_strb, 4) : middle_strb;
    assign strb_2 = middle_shift[1] ? rotate_strb(strb_4, 2)      : strb_4;
    assign strb_1 = middle_shift[0] ? rotate_strb(strb_2, 1)      : strb_2;

    always_ff @(posedge clk) begin
        if (enable) begin
            out_data <= data_1;
            out_strb <= strb_1;
        end
    end

    // Side band
    always_ff @(posedge clk) begin
        if (reset) begin
            middle_side <= '0;
            out_side    <= '0;
        end else if (enable) begin
            middle_side <= in_side;
            out_side    <= middle_side;
        end
    end

endmodule
