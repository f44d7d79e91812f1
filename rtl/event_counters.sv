// ----------------------------------------------------------------------
// event_counters.sv  Packet and error counters for the ring
// ----------------------------------------------------------------------

module event_counters (
    input  logic        clk,
    input  logic        reset,

    input  logic        packet,
    input  logic        duplicate,
    input  logic        miss,
    input  logic        completion,
    input  logic        malformed,
    input  logic        length_error,
    input  logic        fill_error,
    input  logic        write_error,

    output logic [31:0] packets,
    output logic [31:0] duplicates,
    output logic [31:0] misses,
    output logic [31:0] completions,
    output logic [15:0] malformed_count,
    output logic [15:0] length_count,
    output logic [15:0] fill_count,
    output logic [15:0] write_count
);

    // Event counters wrap
    always_ff @(posedge clk) begin
        if (reset) begin
            packets     <= 32'd0;
            duplicates  <= 32'd0;
            misses      <= 32'd0;
            completions <= 32'd0;
        end else begin
            packets     <= packets     + 32'(packet);
            duplicates  <= duplicates  + 32'(duplicate);
            misses      <= misses      + 32'(miss);
            completions <= completions + 32'(completion);
        end
    end

    // Error counters stop at 0xFFFF
    always_ff @(posedge clk) begin
        if (reset) begin
            malformed_count <= 16'd0;
            length_count    <= 16'd0;
            fill_count      <= 16'd0;
            write_count     <= 16'd0;
        end else begin
            if (malformed & (malformed_count != 16'hFFFF)) begin
                malformed_count <= malformed_count + 16'd1;
            end
            if (length_error & (length_count != 16'hFFFF)) begin
                length_count <= length_count + 16'd1;
            end
            if (fill_error & (fill_count != 16'hFFFF)) begin
                fill_count <= fill_count + 16'd1;
            end
            if (write_error & (write_count != 16'hFFFF)) begin
                write_count <= write_count + 16'd1;
            end
        end
    end

endmodule
