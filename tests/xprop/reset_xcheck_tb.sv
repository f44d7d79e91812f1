// ----------------------------------------------------------------------
// reset_xcheck_tb.sv  Control outputs known after reset, from X
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_NS = 0.909;
  localparam real RING_NS = 5.0;

  // Both resets are held low together for RESET_CYCLES of the slower
  // clock; each domain must have acted on its reset RESET_EFFECT cycles
  // of its own clock after the input fell
  localparam int RESET_CYCLES = 8;
  localparam int RESET_EFFECT = 3;

  localparam int READY_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 3000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [511:0] ing_tdata = '0;
  logic         ing_tlast = 1'b0;
  logic [159:0] ing_tuser = '0;
  logic         hw_awvalid;
  logic [47:0]  hw_awaddr;
  logic [7:0]   hw_awlen;
  logic [2:0]   hw_awsize;
  logic [1:0]   hw_awburst;
  logic         hw_wvalid;
  logic [511:0] hw_wdata;
  logic [63:0]  hw_wstrb;
  logic         hw_wlast;
  logic         hw_bvalid = 1'b0;
  logic         hw_bready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         miss_req_valid;
  logic [15:0]  miss_req_handle;
  logic [2:0]   miss_req_page;
  logic [3:0]   miss_req_tag;
  logic         miss_rsp_valid = 1'b0;
  logic         miss_rsp_ready;
  logic [3:0]   miss_rsp_tag = '0;
  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [16:0]  scan_out;

  always #(CLK_NS / 2) clk = ~clk;

  // The ring clock is asynchronous to the core clock
  initial begin
    #1.3;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  rxpe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ing_tvalid      (ing_tvalid),
    .ing_tready      (ing_tready),
    .ing_tdata       (ing_tdata),
    .ing_tkeep       ({64{1'b1}}),
    .ing_tlast       (ing_tlast),
    .ing_tuser       (ing_tuser),
    .hw_awvalid      (hw_awvalid),
    .hw_awready      (1'b1),
    .hw_awaddr       (hw_awaddr),
    .hw_awlen        (hw_awlen),
    .hw_awsize       (hw_awsize),
    .hw_awburst      (hw_awburst),
    .hw_wvalid       (hw_wvalid),
    .hw_wready       (1'b1),
    .hw_wdata        (hw_wdata),
    .hw_wstrb        (hw_wstrb),
    .hw_wlast        (hw_wlast),
    .hw_bvalid       (hw_bvalid),
    .hw_bready       (hw_bready),
    .hw_bresp        (2'b00),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (1'b1),
    .cpl_data        (cpl_data),
    .miss_req_valid  (miss_req_valid),
    .miss_req_ready  (1'b1),
    .miss_req_handle (miss_req_handle),
    .miss_req_page   (miss_req_page),
    .miss_req_tag    (miss_req_tag),
    .miss_rsp_valid  (miss_rsp_valid),
    .miss_rsp_ready  (miss_rsp_ready),
    .miss_rsp_tag    (miss_rsp_tag),
    .miss_rsp_page   (27'h0123),
    .miss_rsp_error  (1'b0),
    .pt_in           (pt_in),
    .pt_out          (pt_out),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (17'h0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------

  int core_cycle;
  int ring_cycle;
  string unknown_clock [string];
  int unknown_first [string];
  int unknown_last [string];
  int unknown_count [string];

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic sample(string name, logic value, int cycle, string clock);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        $display("%s is %b at %s cycle %0d", name, value, clock, cycle);
        unknown_clock[name] = clock;
        unknown_first[name] = cycle;
        unknown_count[name] = 0;
      end
      unknown_last[name] = cycle;
      unknown_count[name]++;
    end
  endtask

  // Outputs are registered, so the middle of a cycle sees settled values
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle >= RESET_EFFECT) begin
      sample("ing_tready", ing_tready, core_cycle, "clk");
      sample("hw_awvalid", hw_awvalid, core_cycle, "clk");
      sample("hw_wvalid", hw_wvalid, core_cycle, "clk");
      sample("hw_wlast", hw_wlast, core_cycle, "clk");
      sample("hw_bready", hw_bready, core_cycle, "clk");
      sample("cpl_valid", cpl_valid, core_cycle, "clk");
      sample("miss_req_valid", miss_req_valid, core_cycle, "clk");
      sample("miss_rsp_ready", miss_rsp_ready, core_cycle, "clk");
    end
  end

  // scan_out is left out: with scan_en low it shows the last flop of each
  // chain, which is often a data register without reset.
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle >= RESET_EFFECT)
      sample("ring_out_valid", ring_out_valid, ring_cycle, "ring_clk");
  end

  // --------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------

  typedef struct {
    int message;
    int request;
    int offset;
    int length;
    int handle;
    int packet_length;
  } packet_t;

  function automatic logic [159:0] header(packet_t packet);
    logic [159:0] value = '0;
    value[9:0] = packet.message;
    value[41:10] = packet.request;
    value[65:42] = packet.offset;
    value[89:66] = packet.length;
    value[105:90] = packet.handle;
    value[118:106] = packet.packet_length;
    return value;
  endfunction

  // A miss with a second packet waiting on it, a duplicate, a message of
  // one packet on the same key, and a malformed header; then a hit
  packet_t first_group [5] = '{
    '{5, 100, 0, 200, 7, 128},
    '{5, 101, 128, 200, 7, 72},
    '{9, 100, 0, 64, 7, 64},
    '{12, 102, 0, 64, 7, 64},
    '{13, 104, 0, 64, 7, 0}
  };
  packet_t hit = '{20, 103, 512, 64, 7, 64};
  localparam int COMPLETIONS = 3;

  packet_t queue [$];
  int beat;
  int beats;

  // Handshakes are judged at the falling edge from what was driven and
  // seen over the rising edge before it
  logic ready_seen;
  logic aw_seen;
  logic w_seen;
  logic wlast_seen;
  logic cpl_seen;
  logic request_seen;
  logic [3:0] tag_seen;
  logic bready_seen;
  logic response_ready_seen;

  int addresses;
  int last_beats;
  int responses;
  int completions;
  int requests;
  int tags [$];
  int answer_wait;

  function automatic int beats_of(packet_t packet);
    return packet.packet_length == 0 ? 1 : (packet.packet_length + 63) / 64;
  endfunction

  always @(negedge clk) begin
    // Ingress
    if (ing_tvalid && ready_seen === 1'b1) begin
      beat++;
      if (beat == beats) begin
        void'(queue.pop_front());
        beat = 0;
      end
    end
    if (queue.size() != 0) begin
      beats = beats_of(queue[0]);
      ing_tvalid = 1'b1;
      ing_tuser = header(queue[0]);
      ing_tdata = {16{32'(queue[0].request * 256 + beat)}};
      ing_tlast = (beat == beats - 1);
    end else begin
      ing_tvalid = 1'b0;
      ing_tlast = 1'b0;
    end

    // Host write and its responses
    addresses += (aw_seen === 1'b1);
    last_beats += (w_seen === 1'b1 && wlast_seen === 1'b1);
    if (hw_bvalid && bready_seen === 1'b1) begin
      responses++;
      hw_bvalid = 1'b0;
    end
    if (!hw_bvalid && responses < addresses && responses < last_beats)
      hw_bvalid = 1'b1;

    // Completions
    completions += (cpl_seen === 1'b1);

    // Miss port, answered a few cycles after each request
    if (request_seen === 1'b1) begin
      requests++;
      tags.push_back(tag_seen);
    end
    if (miss_rsp_valid && response_ready_seen === 1'b1) begin
      miss_rsp_valid = 1'b0;
      answer_wait = 6;
    end
    if (answer_wait > 0)
      answer_wait--;
    if (!miss_rsp_valid && answer_wait == 0 && tags.size() != 0) begin
      miss_rsp_valid = 1'b1;
      miss_rsp_tag = tags.pop_front();
    end

    pt_in = {18{32'(core_cycle)}};

    ready_seen = ing_tready;
    aw_seen = hw_awvalid;
    w_seen = hw_wvalid;
    wlast_seen = hw_wlast;
    cpl_seen = cpl_valid;
    request_seen = miss_req_valid;
    tag_seen = miss_req_tag;
    bready_seen = hw_bready;
    response_ready_seen = miss_rsp_ready;
  end

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  task automatic ring_read(logic [7:0] address);
    @(negedge ring_clk);
    ring_in_data = {1'b0, 1'b0, 6'd0, address, 32'h0};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    answer_wait = 6;

    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Init sweep and the configuration from the ring
    for (int cycle = 0; cycle < READY_TIMEOUT && ing_tready !== 1'b1; cycle++)
      @(negedge clk);
    if (ing_tready !== 1'b1)
      $display("note: ing_tready is %b %0d cycles after reset, no traffic sent", ing_tready, READY_TIMEOUT);
    else
      $display("ing_tready rose at clk cycle %0d", core_cycle);

    if (ing_tready === 1'b1) begin
      ring_read(8'h03);
      foreach (first_group[index])
        queue.push_back(first_group[index]);
      for (int cycle = 0; cycle < DRAIN_TIMEOUT && completions < COMPLETIONS - 1; cycle++)
        @(negedge clk);
      queue.push_back(hit);
      for (int cycle = 0; cycle < DRAIN_TIMEOUT && completions < COMPLETIONS; cycle++)
        @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("traffic: %0d requests, %0d bursts, %0d write responses, %0d of %0d completions",
             requests, addresses, responses, completions, COMPLETIONS);
    if (completions != COMPLETIONS)
      $display("note: the traffic did not complete, so later states went unchecked");

    if (unknown_count.size() != 0) begin
      $display("output          clock     first   last  unknown");
      foreach (unknown_count[name])
        $display("%s %s %6d %6d %8d", padded(name, 15), padded(unknown_clock[name], 8),
                 unknown_first[name], unknown_last[name], unknown_count[name]);
      $display("XCHECK FAIL %0d outputs unknown after reset", unknown_count.size());
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS %0d clk and %0d ring_clk cycles", core_cycle, ring_cycle);
    end
    $finish;
  end

endmodule
