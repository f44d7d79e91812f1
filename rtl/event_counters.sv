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

    logic packet_seen;
    logic duplicate_seen;
    logic miss_seen;
    logic completion_seen;
    logic malformed_seen;
    logic length_seen;
    logic fill_seen;
    logic write_seen;

    // Events registered ahead of the adders to keep their sources' paths short
    always_ff @(posedge clk) begin
        if (reset) begin
            packet_seen     <= 1'b0;
            duplicate_seen  <= 1'b0;
            miss_seen       <= 1'b0;
            completion_seen <= 1'b0;
            malformed_seen  <= 1'b0;
            length_seen     <= 1'b0;
            fill_seen       <= 1'b0;
            write_seen      <= 1'b0;
        end else begin
            packet_seen     <= packet;
            duplicate_seen  <= duplicate;
            miss_seen       <= miss;
            completion_seen <= completion;
            malformed_seen  <= malformed;
            length_seen     <= length_error;
            fill_seen       <= fill_error;
            write_seen      <= write_error;
        end
    end

    // Event counters wrap
    always_ff @(posedge clk) begin
        if (reset) begin
            packets     <= 32'd0;
            duplicates  <= 32'd0;
            misses      <= 32'd0;
            completions <= 32'd0;
        end else begin
            packets     <= packets     + 32'(packet_seen);
            duplicates  <= duplicates  + 32'(duplicate_seen);
            misses      <= misses      + 32'(miss_seen);
            completions <= completions + 32'(completion_seen);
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
            if (malformed_seen & (malformed_count != 16'hFFFF)) begin
                malformed_count <= malformed_count + 16'd1;
            end
            if (length_seen & (length_count != 16'hFFFF)) begin
                length_count <= length_count + 16'd1;
            end
            if (fill_seen & (fill_count != 16'hFFFF)) begin
                fill_count <= fill_count + 16'd1;
            end
            if (write_seen & (write_count != 16'hFFFF)) begin
                write_count <= write_count + 16'd1;
            end
        end
    end

endmodule
