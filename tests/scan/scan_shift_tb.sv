// ----------------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_table::*;

  localparam real PERIOD_NS = 10.0;

  // Bits compared on every chain once it is full
  localparam int WINDOW = 256;
  localparam int SHIFTS = LONGEST_CHAIN + WINDOW;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic         ing_tready;
  logic         hw_awvalid;
  logic [47:0]  hw_awaddr;
  logic [7:0]   hw_awlen;
  logic [2:0]   hw_awsize;
  logic [1:0]   hw_awburst;
  logic         hw_wvalid;
  logic [511:0] hw_wdata;
  logic [63:0]  hw_wstrb;
  logic         hw_wlast;
  logic         hw_bready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         miss_req_valid;
  logic [15:0]  miss_req_handle;
  logic [2:0]   miss_req_page;
  logic [3:0]   miss_req_tag;
  logic         miss_rsp_ready;
  logic [575:0] pt_out;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  // Both clocks shift at the same 10 ns period and phase
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  rxpe dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .ing_tvalid      (1'b0),
    .ing_tready      (ing_tready),
    .ing_tdata       ('0),
    .ing_tkeep       ('0),
    .ing_tlast       (1'b0),
    .ing_tuser       ('0),
    .hw_awvalid      (hw_awvalid),
    .hw_awready      (1'b0),
    .hw_awaddr       (hw_awaddr),
    .hw_awlen        (hw_awlen),
    .hw_awsize       (hw_awsize),
    .hw_awburst      (hw_awburst),
    .hw_wvalid       (hw_wvalid),
    .hw_wready       (1'b0),
    .hw_wdata        (hw_wdata),
    .hw_wstrb        (hw_wstrb),
    .hw_wlast        (hw_wlast),
    .hw_bvalid       (1'b0),
    .hw_bready       (hw_bready),
    .hw_bresp        ('0),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (1'b0),
    .cpl_data        (cpl_data),
    .miss_req_valid  (miss_req_valid),
    .miss_req_ready  (1'b0),
    .miss_req_handle (miss_req_handle),
    .miss_req_page   (miss_req_page),
    .miss_req_tag    (miss_req_tag),
    .miss_rsp_valid  (1'b0),
    .miss_rsp_ready  (miss_rsp_ready),
    .miss_rsp_tag    ('0),
    .miss_rsp_page   ('0),
    .miss_rsp_error  (1'b0),
    .pt_in           ('0),
    .pt_out          (pt_out),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------

  // One xorshift stream a chain, so a chain that picks up another's bits
  // fails as well as one that is cut or has the wrong length
  int unsigned seed;
  logic [31:0] state [CHAINS];
  bit          history [CHAINS][SHIFTS + 1];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // --------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------

  int compared [CHAINS];
  int wrong [CHAINS];
  int failed_chains;

  initial begin
    seed = $urandom;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = xorshift((32'h9e37_79b9 * (chain + 1) ^ seed) | 32'h1);

    // Bit number k is on scan_in before rising edge k; after edge k the
    // last flop of a chain of length L holds bit k - L + 1
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      if (shift > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        if (shift >= length) begin
          automatic logic expected = history[chain][shift - length + 1] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] == 1)
              $display("chain %0d returned %b after %0d shifts, expected %b (length %0d)",
                       chain, scan_out[chain], shift, expected, length);
          end
        end
        if (shift < SHIFTS) begin
          state[chain] = xorshift(state[chain]);
          history[chain][shift + 1] = state[chain][0];
          scan_in[chain] = state[chain][0];
        end
      end
    end

    $display("chain  flops  inverts  compared  wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %8d  %5d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < WINDOW)
        failed_chains++;
    end

    if (failed_chains != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed on %0d chains", failed_chains);
    end else begin
      $display("SCAN PASS %0d chains, %0d shifts at %.0f ns", CHAINS, SHIFTS, PERIOD_NS);
    end
    $finish;
  end

endmodule
