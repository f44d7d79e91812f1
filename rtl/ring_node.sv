// ----------------------------------------------------------------------
// ring_node.sv  Register ring node with core crossings
// ----------------------------------------------------------------------

module ring_node #(
    parameter logic [31:0] ID_VALUE = 32'h5250_0001
) (
    // Ring domain
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [47:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [47:0]  ring_out_data,

    // Core domain
    input  logic         clk,
    input  logic         core_reset,

    output logic         cfg_valid,
    output logic         cfg_enable,
    output logic [5:0]   cfg_max_bursts,
    output logic         flush_pulse,
    output logic         clear_pulse,
    output logic [9:0]   clear_message,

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

    logic         ring_reset_n_sync;
    logic         ring_reset;

    logic         config_request;
    logic         config_acknowledge;
    logic [22:0]  config_data;
    logic         reset_notice;

    logic         status_request;
    logic         status_acknowledge;
    logic [209:0] status_data;

    // Ring reset
    synchronizer #(
        .WIDTH (1)
    ) ring_reset_synchronizer (
        .clk      (ring_clk),
        .async_in (ring_rst_n),
        .sync_out (ring_reset_n_sync)
    );

    assign ring_reset = ~ring_reset_n_sync;

    // Ring half
    ring_regs #(
        .ID_VALUE (ID_VALUE)
    ) ring_half (
        .clk                (ring_clk),
        .reset              (ring_reset),
        .in_valid           (ring_in_valid),
        .in_data            (ring_in_data),
        .out_valid          (ring_out_valid),
        .out_data           (ring_out_data),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_data        (config_data),
        .core_notice        (reset_notice),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data)
    );

    // Core half
    ring_core core_half (
        .clk                (clk),
        .reset              (core_reset),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_data        (config_data),
        .reset_notice       (reset_notice),
        .cfg_valid          (cfg_valid),
        .cfg_enable         (cfg_enable),
        .cfg_max_bursts     (cfg_max_bursts),
        .flush_pulse        (flush_pulse),
        .clear_pulse        (clear_pulse),
        .clear_message      (clear_message),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .stat_ready         (stat_ready),
        .stat_flushing      (stat_flushing),
        .stat_reserved      (stat_reserved),
        .cnt_packets        (cnt_packets),
        .cnt_duplicates     (cnt_duplicates),
        .cnt_misses         (cnt_misses),
        .cnt_completions    (cnt_completions),
        .err_malformed      (err_malformed),
        .err_length         (err_length),
        .err_fill           (err_fill),
        .err_write          (err_write)
    );

endmodule
