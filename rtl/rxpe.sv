// ----------------------------------------------------------------------
// rxpe.sv  Receive placement engine, top level
// ----------------------------------------------------------------------

module rxpe #(
    parameter int MISS_DEPTH = 8
) (
    // Core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // Ingress AXI4-Stream
    input  logic         ing_tvalid,
    output logic         ing_tready,
    input  logic [511:0] ing_tdata,
    input  logic [63:0]  ing_tkeep,
    input  logic         ing_tlast,
    input  logic [159:0] ing_tuser,

    // Host write AXI4
    output logic         hw_awvalid,
    input  logic         hw_awready,
    output logic [47:0]  hw_awaddr,
    output logic [7:0]   hw_awlen,
    output logic [2:0]   hw_awsize,
    output logic [1:0]   hw_awburst,
    output logic         hw_wvalid,
    input  logic         hw_wready,
    output logic [511:0] hw_wdata,
    output logic [63:0]  hw_wstrb,
    output logic         hw_wlast,
    input  logic         hw_bvalid,
    output logic         hw_bready,
    input  logic [1:0]   hw_bresp,

    // Completions
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [127:0] cpl_data,

    // Miss port
    output logic         miss_req_valid,
    input  logic         miss_req_ready,
    output logic [15:0]  miss_req_handle,
    output logic [2:0]   miss_req_page,
    output logic [3:0]   miss_req_tag,
    input  logic         miss_rsp_valid,
    output logic         miss_rsp_ready,
    input  logic [3:0]   miss_rsp_tag,
    input  logic [26:0]  miss_rsp_page,

    // Pass-through bus
    input  logic [575:0] pt_in,
    output logic [575:0] pt_out,

    // Register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [47:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [47:0]  ring_out_data,

    // Scan
    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

endmodule
