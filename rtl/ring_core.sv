// ----------------------------------------------------------------------
// ring_core.sv  Ring node configuration and status, core clock domain
// ----------------------------------------------------------------------

module ring_core (
    input  logic         clk,
    input  logic         reset,

    // Configuration from the ring
    input  logic         config_request,
    output logic         config_acknowledge,
    input  logic [22:0]  config_data,
    output logic         reset_notice,

    output logic         cfg_valid,
    output logic         cfg_enable,
    output logic [5:0]   cfg_max_bursts,
    output logic         flush_pulse,
    output logic         clear_pulse,
    output logic [9:0]   clear_message,

    // Status to the ring
    output logic         status_request,
    input  logic         status_acknowledge,
    output logic [209:0] status_data,

    input  logic         stat_ready,
    input  logic         stat_flushing,
    input  logic [15:0]  stat_reserved,
    input  logic [31:0]  cnt_packets,
    input  logic [31:0]  cnt_duplicates,
    input  logic [31:0]  cnt_misses,
    input  logic [31:0]  cnt_completions,
    input  logic [15:0]  err_malformed,
    input  logic [15:0]  err_length,
    input  logic [15:0]  err_fill,
    input  logic [15:0]  err_write
);

    // 24 cycles (21.8 ns) outlast three ring cycles, the longest time that
    // the ring end can still see a status request dropped by a core reset.
    // The configuration needs no such guard because a ring reset lasts at
    // least one ring cycle, longer than the synchronizer delay here.
    localparam int STATUS_GUARD_CYCLES = 24;

    logic       config_capture;
    logic       config_current;
    logic [3:0] flush_arrived;
    logic [4:0] flush_count;
    logic       status_load;

    // Configuration crossing
    cdc_receive config_receive (
        .clk         (clk),
        .reset       (reset),
        .request     (config_request),
        .acknowledge (config_acknowledge),
        .capture     (config_capture)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_valid      <= 1'b0;
            cfg_enable     <= 1'b0;
            cfg_max_bursts <= 6'd32;
        end else if (config_capture) begin
            cfg_valid      <= 1'b1;
            cfg_enable     <= config_data[0];
            cfg_max_bursts <= config_data[6:1];
        end
    end

    // Reset notice to the ring end. Until the ring end answers it, FLUSH
    // and CLEAR writes that it held through the reset are not carried out.
    assign config_current = ~reset_notice | config_data[22];

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_notice <= 1'b1;
        end else if (config_capture & config_data[22]) begin
            reset_notice <= 1'b0;
        end
    end

    // Flush requests
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_arrived <= 4'd0;
        end else if (config_capture & config_current) begin
            flush_arrived <= config_data[10:7];
        end else begin
            flush_arrived <= 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_count <= 5'd0;
            flush_pulse <= 1'b0;
        end else begin
            flush_count <= flush_count - 5'(flush_count != 5'd0) + 5'(flush_arrived);
            flush_pulse <= (flush_count != 5'd0);
        end
    end

    // Clear request, one pulse for each transfer that carries one
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_pulse   <= 1'b0;
            clear_message <= 10'd0;
        end else begin
            clear_pulse <= config_capture & config_current & config_data[11];
            if (config_capture) begin
                clear_message <= config_data[21:12];
            end
        end
    end

    // Status crossing, refreshed continuously
    cdc_send #(
        .GUARD_CYCLES (STATUS_GUARD_CYCLES)
    ) status_send (
        .clk         (clk),
        .reset       (reset),
        .load        (status_load),
        .request     (status_request),
        .acknowledge (status_acknowledge)
    );

    // Held while the request is up, so it has no reset
    always_ff @(posedge clk) begin
        if (status_load) begin
            status_data <= {stat_reserved,
                            err_write,
                            err_fill,
                            err_length,
                            err_malformed,
                            cnt_completions,
                            cnt_misses,
                            cnt_duplicates,
                            cnt_packets,
                            stat_flushing,
                            stat_ready};
        end
    end

endmodule
