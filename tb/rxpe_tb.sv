// ----------------------------------------------------------------------
// rxpe_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------

module rxpe_tb;

  // ====================================================================
  // Sizes and record codes
  // ====================================================================

  localparam int HOLDING      = 8;
  localparam int RECORDS      = 8192;
  localparam int INIT_CYCLES  = 250;
  localparam int MAX_LATENCY  = 10;
  localparam int SETTLE_LIMIT = 6000;
  localparam int WAIT_LIMIT   = 8000;
  localparam longint HELD_AT  = 64'h7FFF_FFFF_FFFF;

  localparam logic [7:0] OP_HEAD   = 8'h01;
  localparam logic [7:0] OP_MODE   = 8'h02;
  localparam logic [7:0] OP_PAGE   = 8'h03;
  localparam logic [7:0] OP_PKT    = 8'h10;
  localparam logic [7:0] OP_CPL    = 8'h11;
  localparam logic [7:0] OP_ALT    = 8'h12;
  localparam logic [7:0] OP_OLD    = 8'h13;
  localparam logic [7:0] OP_SYNC   = 8'h20;
  localparam logic [7:0] OP_RING   = 8'h30;
  localparam logic [7:0] OP_RRESET = 8'h31;
  localparam logic [7:0] OP_CRESET = 8'h32;
  localparam logic [7:0] OP_CWAIT  = 8'h33;
  localparam logic [7:0] OP_FLUSH  = 8'h34;
  localparam logic [7:0] OP_RWAIT  = 8'h35;
  localparam logic [7:0] OP_FWAIT  = 8'h36;
  localparam logic [7:0] OP_CLEAR  = 8'h37;
  localparam logic [7:0] OP_FSTAT  = 8'h38;
  localparam logic [7:0] OP_MHOLD  = 8'h40;
  localparam logic [7:0] OP_MREL   = 8'h41;
  localparam logic [7:0] OP_MWAIT  = 8'h42;
  localparam logic [7:0] OP_MFILL  = 8'h43;
  localparam logic [7:0] OP_BLOCK  = 8'h50;
  localparam logic [7:0] OP_IWAIT  = 8'h51;
  localparam logic [7:0] OP_RATE   = 8'h52;
  localparam logic [7:0] OP_IDLE   = 8'h53;
  localparam logic [7:0] OP_OMARK  = 8'h54;
  localparam logic [7:0] OP_OCHECK = 8'h55;
  localparam logic [7:0] OP_WROTE  = 8'h56;
  localparam logic [7:0] OP_QUEUED = 8'h57;
  localparam logic [7:0] OP_STREAM = 8'h60;
  localparam logic [7:0] OP_BULK   = 8'h61;
  localparam logic [7:0] OP_END    = 8'h7F;

  localparam logic [31:0] MAGIC      = 32'h5258_5045;
  localparam logic [31:0] CTRL_RESET = 32'h0000_2001;
  localparam logic [7:0]  REG_CTRL   = 8'h01;
  localparam logic [7:0]  REG_FLUSH  = 8'h02;
  localparam logic [7:0]  REG_STATUS = 8'h03;
  localparam logic [7:0]  REG_CLEAR  = 8'h0A;

  localparam int FATE_DROPPED = 0;
  localparam int FATE_PLACED  = 1;
  localparam int FATE_MAYBE   = 2;

  localparam int FRAME_NONE = 0;
  localparam int FRAME_PASS = 1;
  localparam int FRAME_LOST = 2;
  localparam int FRAME_EXEC = 3;

  // ====================================================================
  // Ports
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic         ing_tvalid;
  logic         ing_tready;
  logic [511:0] ing_tdata;
  logic [63:0]  ing_tkeep;
  logic         ing_tlast;
  logic [159:0] ing_tuser;
  logic         hw_awvalid;
  logic         hw_awready;
  logic [47:0]  hw_awaddr;
  logic [7:0]   hw_awlen;
  logic [2:0]   hw_awsize;
  logic [1:0]   hw_awburst;
  logic         hw_wvalid;
  logic         hw_wready;
  logic [511:0] hw_wdata;
  logic [63:0]  hw_wstrb;
  logic         hw_wlast;
  logic         hw_bvalid;
  logic         hw_bready;
  logic [1:0]   hw_bresp;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic         miss_req_valid;
  logic         miss_req_ready;
  logic [15:0]  miss_req_handle;
  logic [2:0]   miss_req_page;
  logic [3:0]   miss_req_tag;
  logic         miss_rsp_valid;
  logic         miss_rsp_ready;
  logic [3:0]   miss_rsp_tag;
  logic [26:0]  miss_rsp_page;
  logic         miss_rsp_error;
  logic [575:0] pt_in;
  logic [575:0] pt_out;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  rxpe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ing_tvalid      (ing_tvalid),
    .ing_tready      (ing_tready),
    .ing_tdata       (ing_tdata),
    .ing_tkeep       (ing_tkeep),
    .ing_tlast       (ing_tlast),
    .ing_tuser       (ing_tuser),
    .hw_awvalid      (hw_awvalid),
    .hw_awready      (hw_awready),
    .hw_awaddr       (hw_awaddr),
    .hw_awlen        (hw_awlen),
    .hw_awsize       (hw_awsize),
    .hw_awburst      (hw_awburst),
    .hw_wvalid       (hw_wvalid),
    .hw_wready       (hw_wready),
    .hw_wdata        (hw_wdata),
    .hw_wstrb        (hw_wstrb),
    .hw_wlast        (hw_wlast),
    .hw_bvalid       (hw_bvalid),
    .hw_bready       (hw_bready),
    .hw_bresp        (hw_bresp),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .miss_req_valid  (miss_req_valid),
    .miss_req_ready  (miss_req_ready),
    .miss_req_handle (miss_req_handle),
    .miss_req_page   (miss_req_page),
    .miss_req_tag    (miss_req_tag),
    .miss_rsp_valid  (miss_rsp_valid),
    .miss_rsp_ready  (miss_rsp_ready),
    .miss_rsp_tag    (miss_rsp_tag),
    .miss_rsp_page   (miss_rsp_page),
    .miss_rsp_error  (miss_rsp_error),
    .pt_in           (pt_in),
    .pt_out          (pt_out),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Run control and reporting
  // ====================================================================

  string  test_name;
  string  case_path;
  int     seed;
  int     max_errors;
  bit     verbose;
  int     errors;
  string  first_error;
  real    period_ns;
  longint cyc;
  longint rcyc;
  longint cycle_limit;
  longint progress;

  task automatic fail(string why);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, why);
    if (errors == 1)
      first_error = why;
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
      $finish;
    end
  endtask

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Own generators rather than $urandom, so a run repeats on any simulator
  logic [31:0] rng_core;
  logic [31:0] rng_ingress;
  logic [31:0] rng_pass;
  logic [31:0] rng_ring;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned roll_core();
    rng_core = xorshift(rng_core);
    return rng_core;
  endfunction

  function automatic bit chance(int percent);
    return (roll_core() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low)
      return low;
    return low + int'(roll_core() % (high - low + 1));
  endfunction

  function automatic int unsigned roll_ingress();
    rng_ingress = xorshift(rng_ingress);
    return rng_ingress;
  endfunction

  function automatic int unsigned roll_ring();
    rng_ring = xorshift(rng_ring);
    return rng_ring;
  endfunction

  // ====================================================================
  // Payload pattern
  // ====================================================================

  function automatic logic [31:0] mix32(logic [31:0] value);
    value ^= value >> 16;
    value = value * 32'h7FEB352D;
    value ^= value >> 15;
    value = value * 32'h846CA68B;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [31:0] payload_word(logic [31:0] seed_value, int index);
    logic [31:0] step;
    step = index;
    return mix32(seed_value + step * 32'h9E3779B9);
  endfunction

  function automatic logic [511:0] payload_beat(logic [31:0] seed_value, int beat);
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = payload_word(seed_value, 16 * beat + word);
    return value;
  endfunction

  // ====================================================================
  // Script
  // ====================================================================

  logic [319:0] script [RECORDS];
  int           script_count;

  // ====================================================================
  // Packets
  // ====================================================================

  typedef struct {
    logic [159:0] tuser;
    int           beats;
    logic [31:0]  seed;
    int           gap;
    int           fate;
    logic [26:0]  phys;
    logic [26:0]  phys_old;
    logic [26:0]  phys_written;
    bit           has_old;
    int           flush_number;
    int           group;
    int           cpl;
    logic [31:0]  checksum;
    bit           has_checksum;
    int           length;
    logic [23:0]  offset;
    logic [47:0]  awaddr;
    logic [47:0]  awaddr_old;
    int           awlen;
    int           received;
    int           epoch;
    longint       first_handshake;
    int           busy;
    bit           started;
    bit           burst_seen;
    bit           responded;
  } packet_t;

  packet_t packets[$];

  function automatic bit well_formed(logic [159:0] tuser);
    int length;
    int start;
    length = int'(tuser[118:106]);
    start = int'(tuser[53:42]);
    return length >= 1 && length <= 4096 && tuser[89:66] != 0 && start + length <= 4096;
  endfunction

  // ====================================================================
  // Host memory and expected image
  // ====================================================================

  logic [511:0] mem_data [longint];
  logic [63:0]  mem_done [longint];
  logic [63:0]  exp_mask [longint];
  logic [63:0]  opt_mask [longint];

  // ====================================================================
  // Partner settings
  // ====================================================================

  int aw_percent;
  int w_percent;
  int cpl_percent;
  int mreq_percent;
  int b_delay_min;
  int b_delay_max;
  int miss_delay_min;
  int miss_delay_max;
  int bubble_percent;
  int stall_period;
  int stall_length;
  int bresp_every;
  int ring_percent;

  // ====================================================================
  // Next values, applied on the falling edge
  // ====================================================================

  // Inputs change half a cycle away from the rising edge, clear of the
  // gated clocks inside the block.

  logic         rst_next;
  logic         tvalid_next;
  logic [511:0] tdata_next;
  logic [63:0]  tkeep_next;
  logic         tlast_next;
  logic [159:0] tuser_next;
  logic         awready_next;
  logic         wready_next;
  logic         bvalid_next;
  logic [1:0]   bresp_next;
  logic         cpl_ready_next;
  logic         mreq_ready_next;
  logic         mrsp_valid_next;
  logic [3:0]   mrsp_tag_next;
  logic [26:0]  mrsp_page_next;
  logic         mrsp_error_next;
  logic [575:0] pt_next;
  logic         ring_rst_next;
  logic         ring_valid_next;
  logic [47:0]  ring_data_next;

  always @(negedge clk) begin
    rst_n = rst_next;
    ing_tvalid = tvalid_next;
    ing_tdata = tdata_next;
    ing_tkeep = tkeep_next;
    ing_tlast = tlast_next;
    ing_tuser = tuser_next;
    hw_awready = awready_next;
    hw_wready = wready_next;
    hw_bvalid = bvalid_next;
    hw_bresp = bresp_next;
    cpl_ready = cpl_ready_next;
    miss_req_ready = mreq_ready_next;
    miss_rsp_valid = mrsp_valid_next;
    miss_rsp_tag = mrsp_tag_next;
    miss_rsp_page = mrsp_page_next;
    miss_rsp_error = mrsp_error_next;
    pt_in = pt_next;
  end

  always @(negedge ring_clk) begin
    ring_rst_n = ring_rst_next;
    ring_in_valid = ring_valid_next;
    ring_in_data = ring_data_next;
  end

  // ====================================================================
  // Core reset state
  // ====================================================================

  // Sample indices: fall is the first clk edge that sees rst_n low, rise
  // the first that sees it high again (-1 while low).
  longint core_fall;
  longint core_rise;
  logic   rst_seen;
  int     reset_delay;
  int     reset_length;
  bit     reset_armed;
  int     reset_anchor;
  int     reset_lead;
  longint reset_anchor_from;
  int     initial_core_release;
  int     epoch;

  function automatic bit core_live(longint sample);
    return !(sample >= core_fall && (core_rise < 0 || sample <= core_rise + 3));
  endfunction

  function automatic bit core_in_reset(longint sample);
    return sample >= core_fall + 3 && (core_rise < 0 || sample <= core_rise + 2);
  endfunction

  // ====================================================================
  // Ingress driver state
  // ====================================================================

  int     ingress_queue[$];
  int     ingress_current;
  int     ingress_beat;
  int     ingress_gap;
  longint ingress_handshakes;
  int     last_pushed;
  bit     maybe_window;
  int     maybe_epoch;
  int     definite_pushed;
  int     definite_responded;

  // ====================================================================
  // Host write slave state
  // ====================================================================

  typedef struct {
    logic [47:0] addr;
    int          len;
    longint      present;
    longint      blocked;
    int          busy;
  } aw_entry_t;

  typedef struct {
    longint ready_at;
    int     packet;
  } b_entry_t;

  aw_entry_t    aw_queue[$];
  logic [511:0] w_data_queue[$];
  logic [63:0]  w_strb_queue[$];
  bit           w_last_queue[$];
  b_entry_t     b_queue[$];
  int           awaiting_burst[$];
  int           outstanding;
  int           outstanding_peak;
  int           bursts_responded;
  int           responses_total;
  int           write_errors;
  longint       blocked_last;
  bit           aw_congested;
  longint       aw_present;
  longint       aw_blocked;
  int           aw_busy;
  bit           aw_presenting;
  longint       b_last_ready;
  int           group_last[int];

  // MAX_BURSTS in force at the core, with a window around each change
  int  max_new;
  int  max_old;
  int  min_old;
  real max_until;

  function automatic int decode_max(logic [31:0] ctrl);
    int value;
    value = int'(ctrl[13:8]);
    return (value == 0 || value > 32) ? 32 : value;
  endfunction

  function automatic int allowed_bursts();
    if ($realtime < max_until)
      return (max_old > max_new) ? max_old : max_new;
    return max_new;
  endfunction

  // Within the window the core may still hold the smaller value, so
  // addresses count as waiting from the smaller one
  function automatic int least_bursts();
    if ($realtime < max_until)
      return (min_old < max_new) ? min_old : max_new;
    return max_new;
  endfunction

  task automatic change_bursts(int value);
    max_old = allowed_bursts();
    min_old = least_bursts();
    max_new = value;
    max_until = $realtime + 90.0;
  endtask

  // ====================================================================
  // Completion sink state
  // ====================================================================

  typedef struct {
    logic [127:0] data;
    int           index;
    bit           ordered;
    bit           optional;
    int           bursts;
    int           alt_first;
    int           alt_count;
    int           epoch;
    int           position;
    bit           matched;
  } cpl_entry_t;

  cpl_entry_t  cpls[$];
  logic [31:0] alt_ids[$];
  int          cpl_members[int];
  int          cpl_members_done[int];
  int          epoch_completions;
  bit          cpl_presenting;
  logic [127:0] cpl_held;
  int          cpl_scan;

  // ====================================================================
  // Miss responder state
  // ====================================================================

  typedef struct {
    logic [3:0]  tag;
    logic [18:0] key;
    logic [26:0] phys;
    longint      respond_at;
    bit          marked;
    bit          bogus;
    bit          error;
  } miss_entry_t;

  logic [26:0] page_table [logic [26:0]];
  bit          page_error [logic [26:0]];
  int          page_count [logic [18:0]];
  int          page_uses  [logic [18:0]];
  miss_entry_t miss_list[$];
  miss_entry_t miss_active;
  bit          miss_presenting;
  bit          miss_hold;
  int          bogus_count;
  logic [3:0]  bogus_tag;
  int          echo_count;
  bit          echo_due;
  logic [3:0]  echo_tag;
  int          miss_requests;
  int          flush_requests;
  int          flush_unsent;
  int          flushes_done;
  longint      flush_cycle;
  longint      flush_seen;
  int          flush_reach;
  int          flush_early;
  bit          flushing_done;
  bit          racing_busy;
  logic [31:0] racing_data;
  int          racing_lead;

  // ====================================================================
  // Pass-through history
  // ====================================================================

  logic [575:0] pt_seen_1;
  logic [575:0] pt_seen_2;

  // ====================================================================
  // Measurements
  // ====================================================================

  int latency_peak;
  int latency_samples;

  // ====================================================================
  // Ring state
  // ====================================================================

  longint ring_fall;
  longint ring_rise;
  logic   ring_rst_seen;
  int     ring_reset_delay;
  int     ring_reset_length;
  bit     ring_reset_armed;
  bit     ring_reset_busy;
  int     initial_ring_release;
  logic [31:0] ring_ctrl;

  bit          ring_request;
  bit          ring_request_sent;
  bit          ring_request_done;
  logic [47:0] ring_request_frame;
  logic [31:0] ring_request_expect;
  logic [31:0] ring_request_mask;
  bit          ring_request_add;
  logic [31:0] ring_read_value;
  bit          ring_post;
  logic [47:0] ring_post_frame;
  logic [31:0] ring_post_expect;
  logic [31:0] ring_post_mask;

  int          frame_class;
  logic [47:0] frame_data;
  logic [31:0] frame_expect;
  logic [31:0] frame_mask;
  bit          frame_add;
  bit          frame_request;
  int          prev_class;
  logic [47:0] prev_data;
  logic [31:0] prev_expect;
  logic [31:0] prev_mask;
  bit          prev_add;
  bit          prev_request;

  // ====================================================================
  // Initial values
  // ====================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 400000;

    errors = 0;
    first_error = "";
    cyc = 0;
    rcyc = 0;
    progress = 0;
    rng_core = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_ingress = 32'h0BAD_F00D ^ (seed * 32'h85EB_CA6B);
    rng_pass = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
    rng_ring = 32'h2545_F491 ^ (seed * 32'h27D4_EB2F);
    if (rng_core == 0) rng_core = 1;
    if (rng_ingress == 0) rng_ingress = 1;
    if (rng_pass == 0) rng_pass = 1;
    if (rng_ring == 0) rng_ring = 1;

    aw_percent = 100;
    w_percent = 100;
    cpl_percent = 100;
    mreq_percent = 100;
    b_delay_min = 0;
    b_delay_max = 0;
    miss_delay_min = 4;
    miss_delay_max = 4;
    bubble_percent = 0;
    stall_period = 0;
    stall_length = 0;
    bresp_every = 0;
    ring_percent = 30;

    rst_next = 0;
    tvalid_next = 0;
    tdata_next = '0;
    tkeep_next = '0;
    tlast_next = 0;
    tuser_next = '0;
    awready_next = 0;
    wready_next = 0;
    bvalid_next = 0;
    bresp_next = 0;
    cpl_ready_next = 0;
    mreq_ready_next = 0;
    mrsp_valid_next = 0;
    mrsp_tag_next = 0;
    mrsp_page_next = 0;
    mrsp_error_next = 0;
    pt_next = '0;
    ring_rst_next = 0;
    ring_valid_next = 0;
    ring_data_next = '0;

    rst_n = 0;
    ing_tvalid = 0;
    ing_tdata = '0;
    ing_tkeep = '0;
    ing_tlast = 0;
    ing_tuser = '0;
    hw_awready = 0;
    hw_wready = 0;
    hw_bvalid = 0;
    hw_bresp = 0;
    cpl_ready = 0;
    miss_req_ready = 0;
    miss_rsp_valid = 0;
    miss_rsp_tag = 0;
    miss_rsp_page = 0;
    miss_rsp_error = 0;
    pt_in = '0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;

    core_fall = 1;
    core_rise = -1;
    rst_seen = 0;
    reset_delay = 0;
    reset_length = 0;
    reset_armed = 0;
    reset_anchor = -1;
    reset_lead = 0;
    reset_anchor_from = 0;
    epoch = 0;

    // Both resets stay low together for three ring cycles at power-on
    initial_core_release = 12 + (seed % 7) * 9;
    if (initial_core_release < int'(15.0 / period_ns) + 2)
      initial_core_release = int'(15.0 / period_ns) + 2;

    ingress_current = -1;
    ingress_beat = 0;
    ingress_gap = 0;
    ingress_handshakes = 0;
    last_pushed = -1;
    maybe_window = 0;
    maybe_epoch = 0;
    definite_pushed = 0;
    definite_responded = 0;

    outstanding = 0;
    outstanding_peak = 0;
    bursts_responded = 0;
    responses_total = 0;
    write_errors = 0;
    blocked_last = 0;
    aw_congested = 0;
    aw_present = 0;
    aw_blocked = 0;
    aw_busy = 0;
    aw_presenting = 0;
    b_last_ready = 0;
    max_new = 32;
    max_old = 32;
    min_old = 32;
    max_until = 0.0;

    epoch_completions = 0;
    cpl_presenting = 0;
    cpl_held = '0;
    cpl_scan = 0;

    miss_presenting = 0;
    miss_hold = 0;
    bogus_count = 0;
    bogus_tag = 0;
    echo_count = 0;
    echo_due = 0;
    echo_tag = 0;
    miss_requests = 0;
    flush_requests = 0;
    flush_unsent = 0;
    flushes_done = 0;
    flush_cycle = 0;
    flush_seen = 0;
    flushing_done = 0;
    racing_busy = 0;
    racing_data = '0;
    racing_lead = 0;
    // FLUSH reaches the core within 12 ring cycles, and the frame is seen
    // one ring cycle after it executed
    flush_reach = int'(60.0 / period_ns) + 2;
    flush_early = MAX_LATENCY + int'(5.0 / period_ns) + 2;
    miss_active = '{tag: 0, key: 0, phys: 0, respond_at: 0, marked: 0, bogus: 0, error: 0};

    pt_seen_1 = '0;
    pt_seen_2 = '0;
    latency_peak = 0;
    latency_samples = 0;

    ring_fall = 1;
    ring_rise = -1;
    ring_rst_seen = 0;
    ring_reset_delay = 0;
    ring_reset_length = 0;
    ring_reset_armed = 0;
    ring_reset_busy = 0;
    initial_ring_release = 3 + (seed / 7) % 3;
    ring_ctrl = CTRL_RESET;
    ring_request = 0;
    ring_request_sent = 0;
    ring_request_done = 0;
    ring_request_frame = '0;
    ring_request_expect = '0;
    ring_request_mask = '0;
    ring_request_add = 0;
    ring_read_value = '0;
    ring_post = 0;
    ring_post_frame = '0;
    ring_post_expect = '0;
    ring_post_mask = '0;
    frame_class = FRAME_NONE;
    frame_data = '0;
    frame_expect = '0;
    frame_mask = '0;
    frame_add = 0;
    frame_request = 0;
    prev_class = FRAME_NONE;
    prev_data = '0;
    prev_expect = '0;
    prev_mask = '0;
    prev_add = 0;
    prev_request = 0;
  end

  // ====================================================================
  // Clocks
  // ====================================================================

  // Half periods in whole picoseconds so both edges land on the grid
  initial begin
    int  period_ps;
    real high;
    real low;
    clk = 0;
    #0.001;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #1.371;
    forever begin
      #2.5 ring_clk = 1;
      #2.5 ring_clk = 0;
    end
  end

  // ====================================================================
  // Packet bookkeeping
  // ====================================================================

  task automatic register_bytes(int index, logic [26:0] phys, bit optional);
    longint base;
    longint address;
    longint line;
    int     lane;
    int     k;
    packet_t p;
    p = packets[index];
    base = longint'({phys, 21'b0}) | longint'(p.offset[20:0]);
    k = 0;
    while (k < p.received) begin
      address = base + k;
      line = address >>> 6;
      lane = int'(address & 63);
      if (!exp_mask.exists(line)) begin
        exp_mask[line] = '0;
        opt_mask[line] = '0;
        mem_done[line] = '0;
        mem_data[line] = '0;
      end
      if (exp_mask[line][lane])
        fail($sformatf("case file places host byte %h twice", address));
      exp_mask[line][lane] = 1'b1;
      if (p.fate == FATE_MAYBE || optional)
        opt_mask[line][lane] = 1'b1;
      k++;
    end
  endtask

  task automatic mark_optional(int index);
    longint base;
    longint line;
    base = longint'({packets[index].phys, 21'b0}) | longint'(packets[index].offset[20:0]);
    for (int k = 0; k < packets[index].received; k++) begin
      line = (base + k) >>> 6;
      opt_mask[line][int'((base + k) & 63)] = 1'b1;
    end
  endtask

  task automatic push_packet(packet_t p);
    int index;
    p.length = int'(p.tuser[118:106]);
    p.offset = p.tuser[65:42];
    p.awaddr = {p.phys, p.offset[20:6], 6'b0};
    p.awlen = (int'(p.offset[5:0]) + p.length + 63) / 64 - 1;
    p.received = (p.length < 64 * p.beats) ? p.length : 64 * p.beats;
    p.awaddr_old = '0;
    p.phys_old = '0;
    p.phys_written = p.phys;
    p.has_old = 0;
    p.flush_number = 0;
    p.epoch = epoch;
    p.first_handshake = -1;
    p.started = 0;
    p.burst_seen = 0;
    p.responded = 0;
    packets.push_back(p);
    index = packets.size() - 1;
    if (p.fate != FATE_DROPPED)
      register_bytes(index, p.phys, 0);
    if (p.fate == FATE_PLACED)
      definite_pushed++;
    if (!(maybe_window && epoch != maybe_epoch))
      ingress_queue.push_back(index);
    last_pushed = index;
  endtask

  // ====================================================================
  // Burst checks
  // ====================================================================

  function automatic logic [63:0] expected_strobes(int index, int beat);
    logic [63:0] strobes;
    int          k;
    strobes = '0;
    for (int lane = 0; lane < 64; lane++) begin
      k = 64 * beat + lane - int'(packets[index].offset[5:0]);
      strobes[lane] = (k >= 0 && k < packets[index].length && k < packets[index].received);
    end
    return strobes;
  endfunction

  task automatic check_burst(aw_entry_t aw);
    int          candidates[$];
    int          index;
    int          k;
    int          latency;
    int          shift;
    longint      line;
    logic [63:0] strobes;
    logic [511:0] data;
    logic [511:0] expect_data;
    logic [31:0] word;
    logic [31:0] words[17];
    int          first_word;
    bit          old_page;

    foreach (awaiting_burst[n]) begin
      index = awaiting_burst[n];
      if ((packets[index].awaddr == aw.addr || (packets[index].has_old && packets[index].awaddr_old == aw.addr)) &&
          packets[index].awlen == aw.len)
        candidates.push_back(n);
    end
    if (candidates.size() == 0) begin
      foreach (awaiting_burst[n]) begin
        index = awaiting_burst[n];
        if (packets[index].awaddr[20:0] == aw.addr[20:0] && packets[index].awlen == aw.len) begin
          fail($sformatf("packet %0d (reqid %h) written to page %h, expected page %h%s (4.4)", index,
                         packets[index].tuser[41:10], aw.addr[47:21], packets[index].phys,
                         packets[index].has_old ? $sformatf(" or %h", packets[index].phys_old) : ""));
          return;
        end
      end
      fail($sformatf("burst at %h with awlen %0d matches no placed packet (4.5)", aw.addr, aw.len));
      return;
    end
    index = awaiting_burst[candidates[0]];
    if (candidates.size() > 1)
      foreach (candidates[n])
        if (expected_strobes(awaiting_burst[candidates[n]], 0) == w_strb_queue[0]) begin
          index = awaiting_burst[candidates[n]];
          candidates[0] = candidates[n];
        end
    awaiting_burst.delete(candidates[0]);
    packets[index].burst_seen = 1;

    // Flush window
    if (packets[index].has_old) begin
      old_page = packets[index].awaddr_old == aw.addr;
      packets[index].phys_written = old_page ? packets[index].phys_old : packets[index].phys;
      if (verbose)
        $display("%0d: packet %0d placed with the %s page, admitted %0d cycles from FLUSH", cyc, index,
                 old_page ? "old" : "new", flushes_done < packets[index].flush_number ? -1 :
                 packets[index].first_handshake - flush_cycle);
      if (old_page && flushes_done >= packets[index].flush_number &&
          packets[index].first_handshake > flush_cycle + flush_reach)
        fail($sformatf("packet %0d (reqid %h) admitted %0d cycles after FLUSH executed was placed with the old page (4.4)",
                       index, packets[index].tuser[41:10], packets[index].first_handshake - flush_cycle));
      if (!old_page && (flushes_done < packets[index].flush_number ||
                        packets[index].first_handshake < flush_cycle - flush_early))
        fail($sformatf("packet %0d (reqid %h) decided before FLUSH executed was placed with a new page (4.4)",
                       index, packets[index].tuser[41:10]));
      if (old_page && flushing_done && flushes_done == packets[index].flush_number)
        fail($sformatf("packet %0d (reqid %h) written with the old page after STATUS.FLUSHING read 0 (4.4)",
                       index, packets[index].tuser[41:10]));
    end

    // Order of decisions
    if (packets[index].group != 0) begin
      if (group_last.exists(packets[index].group) && group_last[packets[index].group] > index)
        fail($sformatf("burst of packet %0d (reqid %h) came after packet %0d of its order group (4.4, 4.5)",
                       index, packets[index].tuser[41:10], group_last[packets[index].group]));
      group_last[packets[index].group] = index;
    end

    // Hit latency
    if (packets[index].group == 1 && packets[index].first_handshake >= 0 &&
        aw.blocked < packets[index].first_handshake - 2) begin
      latency = int'(aw.present - 1 - packets[index].first_handshake);
      latency_samples++;
      if (latency > latency_peak)
        latency_peak = latency;
      if (latency > MAX_LATENCY)
        fail($sformatf("hit packet %0d (reqid %h): hw_awvalid rose %0d cycles after its first beat, limit %0d, with hw_awready high and %0d bursts outstanding at its first beat, %0d at its address, CTRL.MAX_BURSTS %0d (4.5, 4.6)",
                       index, packets[index].tuser[41:10], latency, MAX_LATENCY, packets[index].busy, aw.busy,
                       allowed_bursts()));
    end

    // Beats
    shift = int'(packets[index].offset[5:0]);
    for (int beat = 0; beat <= aw.len; beat++) begin
      strobes = expected_strobes(index, beat);
      if (w_strb_queue[beat] !== strobes)
        fail($sformatf("packet %0d (reqid %h) beat %0d: wstrb %h, expected %h (4.5)",
                       index, packets[index].tuser[41:10], beat, w_strb_queue[beat], strobes));
      data = w_data_queue[beat];
      expect_data = '0;
      k = 64 * beat - shift;
      first_word = (k < 0) ? 0 : k >> 2;
      for (int n = 0; n < 17; n++)
        words[n] = payload_word(packets[index].seed, first_word + n);
      for (int lane = 0; lane < 64; lane++)
        if (k + lane >= 0) begin
          word = words[((k + lane) >> 2) - first_word];
          expect_data[8*lane +: 8] = word[8*((k + lane) & 3) +: 8];
        end
      for (int lane = 0; lane < 64; lane++)
        if (w_strb_queue[beat][lane] && data[8*lane +: 8] !== expect_data[8*lane +: 8]) begin
          fail($sformatf("packet %0d (reqid %h) beat %0d byte %0d: wdata %h, expected %h (4.5)",
                         index, packets[index].tuser[41:10], beat, lane, data[8*lane +: 8],
                         expect_data[8*lane +: 8]));
          break;
        end

      // Host image
      line = longint'(aw.addr >> 6) + beat;
      if (!exp_mask.exists(line)) begin
        exp_mask[line] = '0;
        opt_mask[line] = '0;
        mem_done[line] = '0;
        mem_data[line] = '0;
      end
      if ((w_strb_queue[beat] & ~exp_mask[line]) != 0)
        fail($sformatf("host line %h written at bytes %h that no placed packet covers (4.1)",
                       line << 6, w_strb_queue[beat] & ~exp_mask[line]));
      if ((w_strb_queue[beat] & mem_done[line]) != 0)
        fail($sformatf("host line %h bytes %h written twice", line << 6,
                       w_strb_queue[beat] & mem_done[line]));
      for (int lane = 0; lane < 64; lane++)
        if (w_strb_queue[beat][lane])
          mem_data[line][8*lane +: 8] = data[8*lane +: 8];
      mem_done[line] |= w_strb_queue[beat];
    end

    for (int beat = 0; beat <= aw.len; beat++) begin
      void'(w_data_queue.pop_front());
      void'(w_strb_queue.pop_front());
      void'(w_last_queue.pop_front());
    end

    latency = between(b_delay_min, b_delay_max);
    if (cyc + latency > b_last_ready)
      b_last_ready = cyc + latency;
    b_queue.push_back('{ready_at: b_last_ready, packet: index});
  endtask

  task automatic pair_bursts();
    int last;
    while (aw_queue.size() > 0) begin
      last = -1;
      foreach (w_last_queue[n])
        if (last < 0 && w_last_queue[n])
          last = n;
      if (last < 0) begin
        if (w_data_queue.size() > aw_queue[0].len + 1)
          fail($sformatf("burst at %h: %0d W beats without wlast, awlen %0d", aw_queue[0].addr,
                         w_data_queue.size(), aw_queue[0].len));
        return;
      end
      if (last != aw_queue[0].len) begin
        fail($sformatf("burst at %h: wlast on beat %0d, awlen %0d", aw_queue[0].addr, last,
                       aw_queue[0].len));
        return;
      end
      check_burst(aw_queue[0]);
      void'(aw_queue.pop_front());
    end
  endtask

  // ====================================================================
  // Completion matching
  // ====================================================================

  function automatic bit allowed_reqid(int n, logic [31:0] reqid);
    if (cpls[n].data[83:52] == reqid)
      return 1;
    for (int a = 0; a < cpls[n].alt_count; a++)
      if (alt_ids[cpls[n].alt_first + a] == reqid)
        return 1;
    return 0;
  endfunction

  task automatic match_completion(logic [127:0] data);
    int found;
    found = -1;
    while (cpl_scan < cpls.size() && cpls[cpl_scan].matched)
      cpl_scan++;
    for (int n = cpl_scan; n < cpls.size() && found < 0; n++)
      if (!cpls[n].matched && cpls[n].epoch == epoch && cpls[n].ordered &&
          cpls[n].index == epoch_completions)
        found = n;
    if (found >= 0) begin
      if (data !== cpls[found].data)
        fail($sformatf("completion %0d of this reset: %h, expected %h (msg %0d, length %0d, handle %h, reqid %h) (5)",
                       epoch_completions, data, cpls[found].data, cpls[found].data[9:0],
                       cpls[found].data[35:12], cpls[found].data[51:36], cpls[found].data[83:52]));
    end else begin
      for (int n = cpl_scan; n < cpls.size() && found < 0; n++)
        if (!cpls[n].matched && cpls[n].epoch == epoch && (!cpls[n].ordered || cpls[n].optional) &&
            cpls[n].data[51:0] == data[51:0] && data[127:84] == 0 && allowed_reqid(n, data[83:52]))
          found = n;
      if (found < 0) begin
        fail($sformatf("unexpected completion %h: msg %0d status %0d length %0d handle %h reqid %h (4.3, 5)",
                       data, data[9:0], data[11:10], data[35:12], data[51:36], data[83:52]));
        return;
      end
    end
    cpls[found].matched = 1;
    epoch_completions++;

    // Release after the write responses
    if (cpl_members_done[found + 1] != cpl_members[found + 1])
      fail($sformatf("completion of msg %0d released with %0d of its %0d bursts answered (5)",
                     data[9:0], cpl_members_done[found + 1], cpl_members[found + 1]));
    if (cpls[found].ordered && bursts_responded < cpls[found].bursts)
      fail($sformatf("completion of msg %0d released after %0d write responses, needs %0d (5)",
                     data[9:0], bursts_responded, cpls[found].bursts));
  endtask

  // ====================================================================
  // Miss responder helpers
  // ====================================================================

  function automatic bit tag_outstanding(logic [3:0] tag);
    foreach (miss_list[n])
      if (!miss_list[n].bogus && miss_list[n].tag == tag)
        return 1;
    return miss_presenting && !miss_active.bogus && miss_active.tag == tag;
  endfunction

  function automatic int unmarked_for(logic [18:0] key);
    int count;
    count = 0;
    foreach (miss_list[n])
      if (!miss_list[n].bogus && !miss_list[n].marked && miss_list[n].key == key)
        count++;
    if (miss_presenting && !miss_active.bogus && !miss_active.marked && miss_active.key == key)
      count++;
    return count;
  endfunction

  function automatic int miss_outstanding();
    int count;
    count = miss_presenting && !miss_active.bogus;
    foreach (miss_list[n])
      if (!miss_list[n].bogus)
        count++;
    return count;
  endfunction

  // Held requests stay in the order they were sent until the full release
  task automatic release_held(int skip, int count);
    int seen;
    int freed;
    seen = 0;
    freed = 0;
    foreach (miss_list[n])
      if (miss_list[n].respond_at == HELD_AT) begin
        if (seen >= skip && freed < count) begin
          miss_list[n].respond_at = cyc;
          freed++;
          if (verbose)
            $display("%0d: release tag %0d", cyc, miss_list[n].tag);
        end
        seen++;
      end
    if (freed != count)
      fail($sformatf("%0d held translation requests, a release of %0d after the first %0d needs more (4.4)",
                     seen, count, skip));
  endtask

  // ====================================================================
  // Core clock: checks, handshakes, then next values
  // ====================================================================

  logic         prev_awvalid;
  logic         prev_awready;
  logic [60:0]  prev_aw;
  logic         prev_wvalid;
  logic         prev_wready;
  logic [576:0] prev_w;
  logic         prev_cpl_valid;
  logic         prev_cpl_ready;
  logic [127:0] prev_cpl;
  logic         prev_mreq_valid;
  logic         prev_mreq_ready;
  logic [22:0]  prev_mreq;

  initial begin
    prev_awvalid = 0;
    prev_awready = 0;
    prev_aw = '0;
    prev_wvalid = 0;
    prev_wready = 0;
    prev_w = '0;
    prev_cpl_valid = 0;
    prev_cpl_ready = 0;
    prev_cpl = '0;
    prev_mreq_valid = 0;
    prev_mreq_ready = 0;
    prev_mreq = '0;
  end

  always @(posedge clk) begin : core_side
    logic        stalled;
    logic        live;
    logic        watch;
    logic        partner_reset;
    logic [18:0] key;
    int          index;
    int          pick;
    int          delay;

    cyc++;
    if ((ing_tvalid && ing_tready) || (hw_awvalid && hw_awready) || (hw_wvalid && hw_wready) ||
        (hw_bvalid && hw_bready) || (cpl_valid && cpl_ready) || (miss_req_valid && miss_req_ready) ||
        (miss_rsp_valid && miss_rsp_ready) || !rst_n)
      progress = cyc;
    if (cyc > cycle_limit)
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));

    // Reset edges as seen at this edge
    if (!rst_n && rst_seen) begin
      core_fall = cyc;
      core_rise = -1;
      epoch++;
      epoch_completions = 0;
      bursts_responded = 0;
      write_errors = 0;
      outstanding = 0;
      aw_queue.delete();
      w_data_queue.delete();
      w_strb_queue.delete();
      w_last_queue.delete();
      b_queue.delete();
      awaiting_burst.delete();
      ingress_queue.delete();
      ingress_current = -1;
      miss_list.delete();
      miss_presenting = 0;
      miss_hold = 0;
      bogus_count = 0;
      echo_count = 0;
      echo_due = 0;
      cpl_presenting = 0;
      aw_presenting = 0;
    end
    if (rst_n && !rst_seen)
      core_rise = cyc;
    rst_seen = rst_n;
    live = core_live(cyc) && core_live(cyc - 1);

    // Levels in and after reset
    if (core_in_reset(cyc) && cyc >= 4) begin
      if (ing_tready !== 0 || hw_awvalid !== 0 || hw_wvalid !== 0 || hw_bready !== 0 ||
          cpl_valid !== 0 || miss_req_valid !== 0 || miss_rsp_ready !== 0)
        fail($sformatf("core in reset: ready/valid outputs tready %b awvalid %b wvalid %b bready %b cpl_valid %b miss_req_valid %b miss_rsp_ready %b, all must be low (1.1)",
                       ing_tready, hw_awvalid, hw_wvalid, hw_bready, cpl_valid, miss_req_valid,
                       miss_rsp_ready));
    end
    if (core_rise >= 0 && cyc >= core_rise + 3 && cyc <= core_rise + 3 + INIT_CYCLES && ing_tready !== 0)
      fail($sformatf("ing_tready high %0d cycles after the core reset ended, before the init sweep (1.1)",
                     cyc - core_rise - 3));
    if (core_rise >= 0 && cyc >= core_rise + 4 && core_live(cyc) && hw_bready !== 1)
      fail("hw_bready low while the core is out of reset (4.5)");

    // Pass-through, two cycles
    if (cyc >= 3 && pt_out !== pt_seen_2)
      fail($sformatf("pt_out differs from pt_in two cycles earlier in %0d bits (1.3)", $countones(pt_out ^ pt_seen_2)));
    pt_seen_2 = pt_seen_1;
    pt_seen_1 = pt_in;

    // Valid held until ready, payload stable
    if (live) begin
      if (prev_awvalid && !prev_awready &&
          (hw_awvalid !== 1 || {hw_awaddr, hw_awlen, hw_awsize, hw_awburst} !== prev_aw))
        fail("hw_aw* dropped or changed before hw_awready");
      if (prev_wvalid && !prev_wready && (hw_wvalid !== 1 || {hw_wdata, hw_wstrb, hw_wlast} !== prev_w))
        fail("hw_w* dropped or changed before hw_wready");
      if (prev_cpl_valid && !prev_cpl_ready && (cpl_valid !== 1 || cpl_data !== prev_cpl))
        fail("cpl_valid dropped or cpl_data changed before cpl_ready (5)");
      if (prev_mreq_valid && !prev_mreq_ready &&
          (miss_req_valid !== 1 || {miss_req_handle, miss_req_page, miss_req_tag} !== prev_mreq))
        fail("miss_req_* dropped or changed before miss_req_ready (4.4)");
    end
    if (core_live(cyc)) begin
      prev_awvalid = hw_awvalid;
      prev_wvalid = hw_wvalid;
      prev_cpl_valid = cpl_valid;
      prev_mreq_valid = miss_req_valid;
    end else begin
      prev_awvalid = 0;
      prev_wvalid = 0;
      prev_cpl_valid = 0;
      prev_mreq_valid = 0;
    end
    prev_awready = hw_awready;
    prev_aw = {hw_awaddr, hw_awlen, hw_awsize, hw_awburst};
    prev_wready = hw_wready;
    prev_w = {hw_wdata, hw_wstrb, hw_wlast};
    prev_cpl_ready = cpl_ready;
    prev_cpl = cpl_data;
    prev_mreq_ready = miss_req_ready;
    prev_mreq = {miss_req_handle, miss_req_page, miss_req_tag};

    watch = cyc >= 4 && !(cyc >= core_fall && cyc <= core_fall + 2) && !core_in_reset(cyc);
    begin

      // Ingress beat
      if (ing_tvalid && ing_tready === 1) begin
        ingress_handshakes++;
        if (ingress_beat == 0) begin
          packets[ingress_current].first_handshake = cyc;
          packets[ingress_current].busy = outstanding;
          packets[ingress_current].started = 1;
          if (verbose)
            $display("%0d: packet %0d admitted, reqid %h length %0d", cyc, ingress_current,
                     packets[ingress_current].tuser[41:10], packets[ingress_current].tuser[118:106]);
          if (packets[ingress_current].fate != FATE_DROPPED)
            awaiting_burst.push_back(ingress_current);
        end
        ingress_beat++;
        if (ingress_beat == packets[ingress_current].beats)
          ingress_current = -1;
      end

      // Write address, held back since the last block until the port idles
      if (!hw_awready || outstanding >= least_bursts() - 1)
        aw_congested = 1;
      else if (hw_awvalid !== 1)
        aw_congested = 0;
      if (aw_congested)
        blocked_last = cyc;
      if (watch && hw_awvalid === 1 && !aw_presenting) begin
        aw_presenting = 1;
        aw_present = cyc;
        aw_blocked = blocked_last;
        aw_busy = outstanding;
        if (hw_awsize !== 3'd6 || hw_awburst !== 2'd1)
          fail($sformatf("hw_awsize %0d hw_awburst %0d, must be 6 and 1 (4.5)", hw_awsize, hw_awburst));
        if (hw_awaddr[5:0] !== 0 || hw_awlen > 63 ||
            int'(hw_awaddr[11:0]) + (int'(hw_awlen) + 1) * 64 > 4096)
          fail($sformatf("burst at %h awlen %0d is unaligned, too long or crosses 4 KB (4.5)",
                         hw_awaddr, hw_awlen));
      end
      if (hw_awvalid === 1 && hw_awready) begin
        aw_presenting = 0;
        outstanding++;
        if (outstanding > allowed_bursts())
          fail($sformatf("%0d bursts outstanding, CTRL.MAX_BURSTS allows %0d (4.5)", outstanding,
                         allowed_bursts()));
        if (outstanding > outstanding_peak)
          outstanding_peak = outstanding;
        if (verbose)
          $display("%0d: AW %h len %0d, %0d outstanding", cyc, hw_awaddr, hw_awlen, outstanding);
        aw_queue.push_back('{addr: hw_awaddr, len: int'(hw_awlen), present: aw_present, blocked: aw_blocked, busy: aw_busy});
      end

      // Write data
      if (hw_wvalid === 1 && hw_wready) begin
        w_data_queue.push_back(hw_wdata);
        w_strb_queue.push_back(hw_wstrb);
        w_last_queue.push_back(hw_wlast);
      end

      // Write response
      if (hw_bvalid && hw_bready === 1) begin
        index = b_queue[0].packet;
        void'(b_queue.pop_front());
        outstanding--;
        bursts_responded++;
        if (verbose)
          $display("%0d: B for packet %0d", cyc, index);
        responses_total++;
        if (hw_bresp != 0)
          write_errors++;
        packets[index].responded = 1;
        if (packets[index].fate == FATE_PLACED)
          definite_responded++;
        if (packets[index].cpl > 0)
          cpl_members_done[packets[index].cpl] = cpl_members_done[packets[index].cpl] + 1;
      end

      pair_bursts();

      // Completion
      if (watch && cpl_valid === 1 && !cpl_presenting) begin
        cpl_presenting = 1;
        cpl_held = cpl_data;
        if (verbose)
          $display("%0d: completion msg %0d reqid %h", cyc, cpl_data[9:0], cpl_data[83:52]);
        match_completion(cpl_data);
      end
      if (cpl_valid === 1 && cpl_ready)
        cpl_presenting = 0;

      // Translation request
      if (miss_req_valid === 1 && miss_req_ready) begin
        key = {miss_req_handle, miss_req_page};
        miss_requests++;
        if (verbose)
          $display("%0d: miss request tag %0d handle %h page %0d", cyc, miss_req_tag, miss_req_handle,
                   miss_req_page);
        if (miss_req_tag >= HOLDING)
          fail($sformatf("miss_req_tag %0d names no holding entry, %0d exist (4.4)", miss_req_tag, HOLDING));
        if (tag_outstanding(miss_req_tag))
          fail($sformatf("miss_req_tag %0d reused while its request is outstanding (4.4)", miss_req_tag));
        if (!page_count.exists(key))
          fail($sformatf("translation request for handle %h page %0d, which no packet uses (4.4)",
                         miss_req_handle, miss_req_page));
        else begin
          if (unmarked_for(key) > 0)
            fail($sformatf("second request for handle %h page %0d while one is outstanding (4.4)",
                           miss_req_handle, miss_req_page));
          pick = page_uses[key] < page_count[key] ? page_uses[key] : page_count[key] - 1;
          page_uses[key] = page_uses[key] + 1;
          delay = between(miss_delay_min, miss_delay_max);
          miss_list.push_back('{tag: miss_req_tag, key: key, phys: page_table[{key, pick[7:0]}],
                                respond_at: miss_hold ? HELD_AT : cyc + delay,
                                marked: flush_unsent > 0, bogus: 0, error: page_error[{key, pick[7:0]}]});
          if (flush_unsent > 0)
            flush_unsent--;
        end
      end

      // Translation response
      if (miss_rsp_valid && miss_rsp_ready === 1) begin
        miss_presenting = 0;
        if (verbose)
          $display("%0d: miss response tag %0d page %h%s%s", cyc, miss_rsp_tag, miss_rsp_page,
                   miss_rsp_error ? ", no translation" : "", miss_active.bogus ? ", matching no request" : "");
      end
    end

    // ------------------------------------------------------------------
    // Core reset control
    // ------------------------------------------------------------------

    if (core_rise < 0 && cyc == core_fall + initial_core_release && epoch == 0)
      rst_next = 1;
    if (reset_armed && reset_anchor >= 0) begin
      if (reset_anchor <= last_pushed && packets[reset_anchor].first_handshake >= 0 &&
          cyc >= packets[reset_anchor].first_handshake + reset_lead)
        reset_anchor = -1;
      else if (cyc > reset_anchor_from + WAIT_LIMIT)
        fail($sformatf("packet %0d, the anchor of a core reset, was not admitted in %0d cycles",
                       reset_anchor, WAIT_LIMIT));
    end
    if (reset_armed && reset_anchor < 0) begin
      if (reset_delay > 0)
        reset_delay--;
      else if (rst_next) begin
        rst_next = 0;
      end else if (reset_length > 1)
        reset_length--;
      else begin
        rst_next = 1;
        reset_armed = 0;
      end
    end
    partner_reset = !rst_next || !rst_n;

    // ------------------------------------------------------------------
    // Next values
    // ------------------------------------------------------------------

    stalled = stall_period > 0 && (cyc % stall_period) < stall_length;

    awready_next = !partner_reset && !stalled && chance(aw_percent);
    wready_next = !partner_reset && !stalled && chance(w_percent);
    cpl_ready_next = !partner_reset && !stalled && chance(cpl_percent);
    mreq_ready_next = !partner_reset && !stalled && chance(mreq_percent);

    // Write response
    if (partner_reset)
      bvalid_next = 0;
    else if (!(hw_bvalid && hw_bready !== 1)) begin
      bvalid_next = 0;
      if (b_queue.size() > 0 && b_queue[0].ready_at <= cyc && !stalled) begin
        bvalid_next = 1;
        bresp_next = (bresp_every > 0 && (responses_total + 1) % bresp_every == 0) ? 2'b10 : 2'b00;
      end
    end

    // Translation response
    if (partner_reset) begin
      mrsp_valid_next = 0;
      mrsp_error_next = 0;
    end else if (!miss_presenting) begin
      mrsp_valid_next = 0;
      mrsp_error_next = 0;
      pick = -1;
      foreach (miss_list[n])
        if (!echo_due && miss_list[n].respond_at <= cyc) begin
          pick = n;
          break;
        end
      if (echo_due) begin
        echo_due = 0;
        miss_active = '{tag: echo_tag, key: 0, phys: 27'h2A5A5A5, respond_at: cyc, marked: 0, bogus: 1, error: 0};
        pick = 0;
      end else if (pick >= 0) begin
        miss_active = miss_list[pick];
        miss_list.delete(pick);

        // Same tag again in the next cycle, once the request is answered
        if (echo_count > 0) begin
          echo_count--;
          echo_due = 1;
          echo_tag = miss_active.tag;
        end
      end else if (bogus_count > 0) begin
        bogus_count--;
        miss_active = '{tag: bogus_tag, key: 0, phys: 27'h5A5A5A5, respond_at: cyc, marked: 0, bogus: 1, error: 0};
        pick = 0;
      end
      if (pick >= 0) begin
        miss_presenting = 1;
        mrsp_valid_next = 1;
        mrsp_tag_next = miss_active.tag;
        mrsp_page_next = miss_active.phys;
        mrsp_error_next = miss_active.error;
      end
    end

    // Ingress beat
    if (partner_reset) begin
      tvalid_next = 0;
    end else if (!(ing_tvalid && ing_tready !== 1)) begin
      tvalid_next = 0;
      if (ingress_current < 0 && ingress_queue.size() > 0) begin
        ingress_current = ingress_queue.pop_front();
        ingress_beat = 0;
        ingress_gap = packets[ingress_current].gap;
      end
      if (ingress_current >= 0) begin
        if (ingress_gap > 0)
          ingress_gap--;
        else if (bubble_percent == 0 || (roll_ingress() % 100) >= bubble_percent) begin
          tvalid_next = 1;
          tdata_next = payload_beat(packets[ingress_current].seed, ingress_beat);
          tkeep_next = {roll_ingress(), roll_ingress()};
          tlast_next = ingress_beat == packets[ingress_current].beats - 1;
          if (ingress_beat == 0)
            tuser_next = packets[ingress_current].tuser;
          else
            tuser_next = {roll_ingress(), roll_ingress(), roll_ingress(), roll_ingress(), roll_ingress()};
        end
      end
    end

    // Pass-through bus
    for (int word = 0; word < 18; word++) begin
      rng_pass = xorshift(rng_pass);
      pt_next[32*word +: 32] = rng_pass;
    end
  end

  // ====================================================================
  // Ring clock: the rest of the ring
  // ====================================================================

  function automatic logic [47:0] passed(logic [47:0] frame);
    if (frame[46])
      return frame;
    return {frame[47:46], frame[45:40] - 6'd1, frame[39:0]};
  endfunction

  task automatic check_executed(logic [47:0] sent, logic [47:0] seen, logic [31:0] expect_value,
                                logic [31:0] mask, bit add);
    logic [31:0] want;
    want = expect_value;
    if (add)
      want = want + (write_errors << 16);
    if (!sent[47])
      ring_read_value = seen[31:0];
    if (seen[47:32] !== {sent[47], 1'b1, 6'd0, sent[39:32]})
      fail($sformatf("ring frame %h executed as %h: write, hops and address must stay, Done set (6.1)",
                     sent, seen));
    else if (sent[47] && seen[31:0] !== sent[31:0])
      fail($sformatf("ring write %h left with data %h (6.1)", sent, seen));
    else if (!sent[47] && (seen[31:0] & mask) !== (want & mask))
      fail($sformatf("ring read of register %h returned %h, expected %h under mask %h (6.2)",
                     sent[39:32], seen[31:0], want, mask));
    if (sent[47] && sent[39:32] == REG_CTRL) begin
      ring_ctrl = sent[31:0] & 32'h0000_3F01;
      change_bursts(decode_max(ring_ctrl));
    end
    if (sent[47] && sent[39:32] == REG_FLUSH) begin
      foreach (miss_list[n])
        miss_list[n].marked = 1;
      if (miss_presenting)
        miss_active.marked = 1;
      flushes_done++;
      flush_cycle = cyc;
      flush_seen = rcyc;
      flushing_done = 0;
      // Requests made before the flush but still inside the block are
      // marked as they come out
      flush_unsent = flush_requests - miss_outstanding();
      if (flush_unsent < 0)
        fail($sformatf("%0d translation requests outstanding at FLUSH, the case expects %0d (4.4)",
                       miss_outstanding(), flush_requests));
    end
  endtask

  always @(posedge ring_clk) begin : ring_side
    longint slot;
    bit     quiet;

    rcyc++;
    if (!ring_rst_n && ring_rst_seen) begin
      ring_fall = rcyc;
      ring_rise = -1;
    end
    if (ring_rst_n && !ring_rst_seen) begin
      ring_rise = rcyc;
      change_bursts(32);
      ring_ctrl = CTRL_RESET;
    end
    ring_rst_seen = ring_rst_n;

    // Output against the frame that went in one cycle earlier
    if (rcyc >= 4) begin
      if (rcyc >= ring_fall + 3 && (ring_rise < 0 || rcyc <= ring_rise + 2) && ring_out_valid !== 0)
        fail("ring_out_valid high during a ring reset (1.2)");
      case (prev_class)
        FRAME_PASS:
          if (ring_out_valid !== 1 || ring_out_data !== passed(prev_data))
            fail($sformatf("ring frame %h left as valid %b data %h, expected %h one cycle later (6.1)",
                           prev_data, ring_out_valid, ring_out_data, passed(prev_data)));
        FRAME_EXEC:
          if (ring_out_valid !== 1)
            fail($sformatf("ring frame %h for this node did not leave one cycle later (6.1)", prev_data));
          else begin
            check_executed(prev_data, ring_out_data, prev_expect, prev_mask, prev_add);
            if (prev_request)
              ring_request_done = 1;
            else
              ring_reset_busy = 0;
          end
        default:
          if (ring_out_valid !== 0)
            fail($sformatf("ring_out_valid high with frame %h one cycle after no frame or a lost one (1.2, 6.1)",
                           ring_out_data));
      endcase
    end
    prev_class = frame_class;
    prev_data = frame_data;
    prev_expect = frame_expect;
    prev_mask = frame_mask;
    prev_add = frame_add;
    prev_request = frame_request;

    // Reset control
    if (ring_rise < 0 && rcyc == ring_fall + initial_ring_release && rcyc < 20)
      ring_rst_next = 1;
    if (ring_reset_armed) begin
      if (ring_reset_delay > 0)
        ring_reset_delay--;
      else if (ring_rst_next)
        ring_rst_next = 0;
      else if (ring_reset_length > 1)
        ring_reset_length--;
      else begin
        ring_rst_next = 1;
        ring_reset_armed = 0;
      end
    end

    // Frame for the next edge
    slot = rcyc + 1;
    frame_class = FRAME_NONE;
    frame_request = 0;
    frame_add = 0;
    frame_data = {roll_ring(), roll_ring()};
    quiet = 0;
    if (!ring_rst_next && ring_rst_n)
      quiet = 1;
    if (!ring_rst_n && ring_fall == rcyc)
      quiet = 1;
    if (ring_rise >= 0 && (slot == ring_rise + 1 || slot == ring_rise + 2))
      quiet = 1;
    if (ring_rst_next && !ring_rst_n)
      quiet = 1;

    if (quiet) begin
      frame_class = FRAME_NONE;
    end else if (!ring_rst_n || ring_rise < 0) begin
      if ((roll_ring() % 100) < ring_percent)
        frame_class = FRAME_LOST;
    end else if (ring_post && slot == ring_rise + 3) begin
      frame_class = FRAME_EXEC;
      frame_data = ring_post_frame;
      frame_expect = ring_post_expect;
      frame_mask = ring_post_mask;
      ring_post = 0;
    end else if (ring_request && !ring_request_sent && !ring_reset_armed) begin
      frame_class = FRAME_EXEC;
      frame_data = ring_request_frame;
      frame_expect = ring_request_expect;
      frame_mask = ring_request_mask;
      frame_add = ring_request_add;
      frame_request = 1;
      ring_request_sent = 1;
    end else if ((roll_ring() % 100) < ring_percent) begin
      frame_class = FRAME_PASS;
      if (frame_data[46] == 0 && frame_data[45:40] == 0)
        frame_data[45:40] = 6'd1 + 6'(roll_ring() % 63);
    end
    ring_valid_next = frame_class != FRAME_NONE;
    ring_data_next = frame_data;
  end

  // ====================================================================
  // Sequencer
  // ====================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic ring_access(logic [47:0] frame, logic [31:0] expect_value, logic [31:0] mask, bit add);
    int waited;
    ring_request_frame = frame;
    ring_request_expect = expect_value;
    ring_request_mask = mask;
    ring_request_add = add;
    ring_request_sent = 0;
    ring_request_done = 0;
    ring_request = 1;
    waited = 0;
    while (!ring_request_done && waited < 2000) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_request = 0;
    if (!ring_request_done)
      fail($sformatf("ring access %h got no answer", frame));
  endtask

  function automatic bit settled();
    return bogus_count == 0 && echo_count == 0 && !echo_due && ingress_queue.size() == 0 &&
           ingress_current < 0 && !ing_tvalid && definite_responded == definite_pushed &&
           aw_queue.size() == 0 && w_data_queue.size() == 0 && b_queue.size() == 0 && !hw_bvalid &&
           miss_outstanding() == 0 && !miss_presenting && !cpl_presenting;
  endfunction

  function automatic int completions_due(int position);
    int missing;
    missing = 0;
    foreach (cpls[n])
      if (cpls[n].position < position && !cpls[n].optional && !cpls[n].matched)
        missing++;
    return missing;
  endfunction

  task automatic settle(int position, int idle);
    progress = cyc;
    while ((!settled() || completions_due(position) > 0) && cyc - progress < SETTLE_LIMIT)
      @(posedge clk);
    if (cyc - progress >= SETTLE_LIMIT)
      fail($sformatf("hang at record %0d: %0d of %0d placed packets answered, %0d completions missing, ingress queue %0d (current %0d, beat %0d), %0d translation requests open, %0d AW and %0d W beats unpaired, %0d bursts outstanding",
                     position, definite_responded, definite_pushed, completions_due(position),
                     ingress_queue.size(), ingress_current, ingress_beat, miss_outstanding(),
                     aw_queue.size(), w_data_queue.size(), outstanding));
    wait_core(idle);
  endtask

  task automatic final_checks();
    logic [63:0] missing;
    logic [31:0] total;
    longint      base;
    longint      address;

    foreach (exp_mask[line]) begin
      missing = exp_mask[line] & ~opt_mask[line] & ~mem_done[line];
      if (missing != 0) begin
        fail($sformatf("host line %h bytes %h never written (4.5)", line << 6, missing));
        break;
      end
    end
    foreach (packets[n])
      if (packets[n].fate == FATE_PLACED && packets[n].has_checksum) begin
        base = longint'({packets[n].phys_written, 21'b0}) | longint'(packets[n].offset[20:0]);
        total = 32'h811C_9DC5;
        for (int k = 0; k < packets[n].received; k++) begin
          address = base + k;
          total = (total ^ {24'd0, mem_data[address >>> 6][8*(address & 63) +: 8]}) * 32'h0100_0193;
        end
        if (total !== packets[n].checksum) begin
          fail($sformatf("packet %0d (reqid %h): host bytes differ from the model's image", n,
                         packets[n].tuser[41:10]));
          break;
        end
      end
    foreach (cpls[n])
      if (!cpls[n].optional && !cpls[n].matched) begin
        fail($sformatf("completion for msg %0d (reqid %h) never arrived (5)", cpls[n].data[9:0],
                       cpls[n].data[83:52]));
        break;
      end
    if (aw_queue.size() != 0 || w_data_queue.size() != 0)
      fail($sformatf("%0d addresses and %0d W beats left unpaired", aw_queue.size(), w_data_queue.size()));
    foreach (awaiting_burst[n])
      if (packets[awaiting_burst[n]].fate == FATE_PLACED) begin
        fail($sformatf("packet %0d (reqid %h) was never written", awaiting_burst[n],
                       packets[awaiting_burst[n]].tuser[41:10]));
        break;
      end
  endtask

  task automatic load_script();
    logic [319:0] word;
    int           cpl_number;
    int           epochs;
    int           count;
    int           per;
    cpl_entry_t   entry;

    case_path = $sformatf("tests/cases/%s.hex", test_name);
    void'($value$plusargs("case=%s", case_path));
    $readmemh(case_path, script);
    word = script[0];
    if (word[319:312] !== OP_HEAD || word[63:32] !== MAGIC) begin
      fail($sformatf("%s is not a case file", case_path));
      return;
    end
    script_count = int'(word[31:0]);
    if (script_count > RECORDS) begin
      fail($sformatf("%s has %0d records, more than %0d", case_path, script_count, RECORDS));
      return;
    end

    // Completions and pages are loaded first, because a response can complete
    // a message before the sequencer reaches its record.
    cpl_number = 0;
    epochs = 0;
    for (int position = 1; position < script_count; position++) begin
      word = script[position];
      case (word[319:312])
        OP_PAGE: begin
          page_table[{word[15:0], word[18:16], word[53:46]}] = word[45:19];
          page_error[{word[15:0], word[18:16], word[53:46]}] = word[54];
          if (!page_count.exists({word[15:0], word[18:16]})) begin
            page_count[{word[15:0], word[18:16]}] = 0;
            page_uses[{word[15:0], word[18:16]}] = 0;
          end
          page_count[{word[15:0], word[18:16]}] = page_count[{word[15:0], word[18:16]}] + 1;
        end
        OP_CPL: begin
          cpl_number++;
          entry.data = word[127:0];
          entry.index = int'(word[143:128]);
          entry.ordered = word[144];
          entry.optional = word[145];
          entry.bursts = int'(word[177:146]);
          entry.alt_first = alt_ids.size();
          entry.alt_count = int'(word[185:178]);
          entry.epoch = epochs;
          entry.position = position;
          entry.matched = 0;
          cpls.push_back(entry);
          if (!cpl_members.exists(cpl_number)) begin
            cpl_members[cpl_number] = 0;
            cpl_members_done[cpl_number] = 0;
          end
        end
        OP_ALT:
          alt_ids.push_back(word[31:0]);
        OP_PKT:
          if (word[276:261] != 0) begin
            if (!cpl_members.exists(int'(word[276:261]))) begin
              cpl_members[int'(word[276:261])] = 0;
              cpl_members_done[int'(word[276:261])] = 0;
            end
            cpl_members[int'(word[276:261])] = cpl_members[int'(word[276:261])] + 1;
          end
        OP_STREAM: begin
          count = int'(word[15:0]);
          per = int'(word[73:58]);
          for (int m = 0; m < count / per; m++) begin
            cpl_number++;
            entry.data = '0;
            entry.data[9:0] = 10'(int'(word[57:48]) + m);
            entry.data[35:12] = 24'(per * 64);
            entry.data[51:36] = word[89:74];
            entry.data[83:52] = word[47:16] + 32'(m * per + per - 1);
            entry.index = int'(word[192:177]) + m;
            entry.ordered = word[176];
            entry.optional = 0;
            entry.bursts = int'(word[224:193]) + per * (m + 1);
            entry.alt_first = 0;
            entry.alt_count = 0;
            entry.epoch = epochs;
            entry.position = position;
            entry.matched = 0;
            cpls.push_back(entry);
            cpl_members[cpl_number] = per;
            cpl_members_done[cpl_number] = 0;
          end
        end
        OP_CWAIT:
          epochs++;
        default: ;
      endcase
    end
  endtask

  initial begin : sequencer
    logic [319:0] word;
    packet_t      p;
    int           cpl_number;
    int           count;
    int           per;
    int           target;
    int           waited;
    longint       start;
    int           pick;
    bit           done;

    #0.01;
    load_script();
    cpl_number = 0;
    done = 0;
    while (core_rise < 0 || ring_rise < 0)
      @(posedge clk);

    for (int position = 1; position < script_count && !done; position++) begin
      word = script[position];
      case (word[319:312])

        OP_MODE: begin
          aw_percent = int'(word[7:0]);
          w_percent = int'(word[15:8]);
          cpl_percent = int'(word[23:16]);
          mreq_percent = int'(word[31:24]);
          b_delay_min = int'(word[47:32]);
          b_delay_max = int'(word[63:48]);
          miss_delay_min = int'(word[79:64]);
          miss_delay_max = int'(word[95:80]);
          bubble_percent = int'(word[103:96]);
          stall_period = int'(word[119:104]);
          stall_length = int'(word[135:120]);
          bresp_every = int'(word[151:136]);
          ring_percent = int'(word[159:152]);
          if (verbose)
            $display("%0d: partners aw %0d%% w %0d%% cpl %0d%% miss request %0d%%, write response %0d-%0d, translation %0d-%0d, bubbles %0d%%",
                     cyc, aw_percent, w_percent, cpl_percent, mreq_percent, b_delay_min, b_delay_max,
                     miss_delay_min, miss_delay_max, bubble_percent);
        end

        OP_PAGE, OP_ALT: ;

        OP_CPL:
          cpl_number++;

        OP_PKT: begin
          p.tuser = word[159:0];
          p.beats = int'(word[167:160]);
          p.seed = word[199:168];
          p.gap = int'(word[215:200]);
          p.fate = int'(word[217:216]);
          p.phys = word[244:218];
          p.group = int'(word[260:245]);
          p.cpl = int'(word[276:261]);
          p.checksum = word[308:277];
          p.has_checksum = 1;
          push_packet(p);
        end

        OP_STREAM: begin
          count = int'(word[15:0]);
          per = int'(word[73:58]);
          for (int n = 0; n < count; n++) begin
            p.tuser = '0;
            p.tuser[9:0] = 10'(int'(word[57:48]) + n / per);
            p.tuser[41:10] = word[47:16] + 32'(n);
            p.tuser[65:42] = word[175:152] + 24'(64 * n);
            p.tuser[89:66] = 24'(per * 64);
            p.tuser[105:90] = word[89:74];
            p.tuser[118:106] = 13'd64;
            p.beats = 1;
            p.seed = word[151:120] + 32'(n);
            p.gap = 0;
            p.fate = FATE_PLACED;
            p.phys = word[119:93];
            p.group = 1;
            p.cpl = cpl_number + 1 + n / per;
            p.checksum = 0;
            p.has_checksum = 0;
            push_packet(p);
          end
          cpl_number += count / per;
        end

        OP_SYNC:
          settle(position, int'(word[15:0]));

        OP_RING: begin
          ring_access(word[47:0], word[79:48], word[111:80], word[112]);
          if (word[47] && word[39:32] == REG_CTRL)
            repeat (14) @(posedge ring_clk);
        end

        OP_FLUSH: begin
          flush_requests = int'(word[31:24]);
          if (word[32]) begin
            racing_busy = 1;
            racing_data = 32'h0;
            racing_lead = int'(word[48:33]);
            fork
              racing_write(REG_FLUSH);
            join_none
          end else begin
            settle_ingress();
            ring_access({1'b1, 1'b0, 6'd0, REG_FLUSH, 32'h0}, 0, 0, 0);
            if (word[7:0] != 0) begin
              wait_core(int'(word[23:8]));
              release_held(0, int'(word[7:0]));
            end
            repeat (16) @(posedge ring_clk);
          end
        end

        OP_FWAIT: begin
          waited = 0;
          while (racing_busy && waited < WAIT_LIMIT) begin
            @(posedge clk);
            waited++;
          end
          if (racing_busy)
            fail("FLUSH or CLEAR issued amid traffic got no answer");
        end

        OP_CLEAR: begin
          if (word[32]) begin
            racing_busy = 1;
            racing_data = word[31:0];
            racing_lead = int'(word[48:33]);
            fork
              racing_write(REG_CLEAR);
            join_none
          end else begin
            settle_ingress();
            ring_access({1'b1, 1'b0, 6'd0, REG_CLEAR, word[31:0]}, 0, 0, 0);
            repeat (16) @(posedge ring_clk);
          end
        end

        // STATUS is valid from 24 ring cycles after the FLUSH executed
        OP_FSTAT: begin
          while (rcyc < flush_seen + 24)
            @(posedge ring_clk);
          if (!word[0])
            ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h3, 32'hFFFF_FFFF, 0);
          else begin
            ring_read_value = 32'h2;
            start = rcyc;
            while (ring_read_value[1] && rcyc - start < longint'(word[16:1])) begin
              ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h1, 32'hFFFF_FFFD, 0);
              if (ring_read_value[1])
                repeat (6) @(posedge ring_clk);
            end
            if (ring_read_value[1])
              fail($sformatf("STATUS.FLUSHING still 1 %0d ring cycles after the FLUSH executed (4.4)",
                             rcyc - flush_seen));
            else
              flushing_checks();
          end
        end

        OP_OLD: begin
          packets[last_pushed].phys_old = word[26:0];
          packets[last_pushed].flush_number = int'(word[42:27]);
          packets[last_pushed].has_old = 1;
          packets[last_pushed].awaddr_old = {word[26:0], packets[last_pushed].offset[20:6], 6'b0};
          mark_optional(last_pushed);
          register_bytes(last_pushed, word[26:0], 1);
        end

        OP_RRESET: begin
          ring_post_frame = word[79:32];
          ring_post_expect = word[111:80];
          ring_post_mask = word[143:112];
          ring_post = 1;
          ring_reset_busy = 1;
          ring_reset_delay = int'(word[15:0]);
          ring_reset_length = int'(word[31:16]);
          ring_reset_armed = 1;
        end

        OP_RWAIT: begin
          waited = 0;
          while (ring_reset_busy && waited < WAIT_LIMIT) begin
            @(posedge ring_clk);
            waited++;
          end
          if (ring_reset_busy)
            fail("ring reset did not complete its first access");
          repeat (16) @(posedge ring_clk);
        end

        OP_CRESET: begin
          maybe_window = 1;
          maybe_epoch = epoch;
          reset_delay = int'(word[15:0]);
          reset_length = int'(word[31:16]);
          // With an anchor, the delay counts from lead cycles after the
          // first beat of the packet pushed anchor records later
          reset_anchor = word[32] ? last_pushed + int'(word[48:33]) : -1;
          reset_lead = int'(word[64:49]);
          reset_anchor_from = cyc;
          reset_armed = 1;
        end

        OP_CWAIT: begin
          while (reset_armed || core_rise < 0 || core_rise <= core_fall)
            @(posedge clk);
          maybe_window = 0;
          max_new = decode_max(ring_ctrl);
        end

        OP_MHOLD:
          miss_hold = 1;

        OP_MREL: if (word[7:0] != 0) begin
          if (word[16]) begin
            target = last_pushed - int'(word[32:17]);
            waited = 0;
            while (packets[target].first_handshake < 0 && waited < WAIT_LIMIT) begin
              @(posedge clk);
              waited++;
            end
            if (packets[target].first_handshake < 0)
              fail($sformatf("packet %0d, the anchor of a release, was never admitted (3.3)", target));
            while (cyc < packets[target].first_handshake + longint'(word[48:33]))
              @(posedge clk);
          end else
            wait_core(int'(word[48:33]));
          release_held(int'(word[15:8]), int'(word[7:0]));
        end else begin
          miss_hold = 0;
          for (int n = miss_list.size() - 1; n > 0; n--) begin
            miss_entry_t swap;
            pick = int'(roll_core() % (n + 1));
            swap = miss_list[n];
            miss_list[n] = miss_list[pick];
            miss_list[pick] = swap;
          end
          foreach (miss_list[n])
            miss_list[n].respond_at = cyc;
        end

        OP_MWAIT: begin
          if (word[8])
            settle_ingress();
          target = int'(word[7:0]);
          waited = 0;
          while (miss_outstanding() < target && waited < WAIT_LIMIT) begin
            @(posedge clk);
            waited++;
          end
          wait_core(60);
          if (miss_outstanding() != target)
            fail($sformatf("%0d translation requests held, expected %0d (3.3, 4.4)", miss_outstanding(), target));
        end

        OP_MFILL: begin
          if (word[37])
            echo_count += int'(word[36:5]);
          else begin
            bogus_tag = word[3:0];
            if (!word[4])
              for (int tag = HOLDING - 1; tag >= 0; tag--)
                if (!tag_outstanding(4'(tag)))
                  bogus_tag = 4'(tag);
            bogus_count += int'(word[36:5]);
          end
        end

        OP_BULK: begin
          p.tuser = word[199:40];
          p.beats = int'(word[39:32]);
          p.seed = 0;
          p.gap = 0;
          p.fate = FATE_DROPPED;
          p.phys = 0;
          p.group = 0;
          p.cpl = 0;
          p.checksum = 0;
          p.has_checksum = 0;
          repeat (int'(word[31:0]))
            push_packet(p);
        end

        OP_BLOCK: begin
          target = last_pushed;
          waited = 0;
          while (!(ingress_current == target && ingress_beat == 0 && ing_tvalid) && !packets[target].started &&
                 waited < WAIT_LIMIT) begin
            @(posedge clk);
            waited++;
          end
          if (packets[target].started)
            fail($sformatf("packet %0d admitted although it must wait (3.3)", target));
          start = cyc;
          repeat (int'(word[15:0])) begin
            @(posedge clk);
            if (packets[target].started) begin
              fail($sformatf("packet %0d admitted %0d cycles after being offered, while it must wait (3.3)",
                             target, cyc - start));
              break;
            end
          end
        end

        OP_IWAIT: begin
          progress = cyc;
          while (ingress_queue.size() > int'(word[15:0]) && cyc - progress < SETTLE_LIMIT)
            @(posedge clk);
        end

        OP_RATE: begin
          start = ingress_handshakes + longint'(word[31:16]);
          waited = 0;
          while (ingress_handshakes < start && waited < WAIT_LIMIT) begin
            @(posedge clk);
            waited++;
          end
          start = ingress_handshakes;
          wait_core(int'(word[15:0]));
          count = int'(ingress_handshakes - start);
          if (word[48])
            $display("FIGURE hit_beats_per_cycle %0.4f", real'(count) / real'(word[15:0]));
          if (count < int'(word[47:32]))
            fail($sformatf("%0d ingress beats taken in %0d cycles of all-hit traffic, expected at least %0d (3.3)",
                           count, word[15:0], word[47:32]));
        end

        OP_IDLE:
          wait_core(int'(word[31:0]));

        OP_OMARK:
          outstanding_peak = outstanding;

        OP_QUEUED:
          if (ingress_queue.size() + (ingress_current >= 0) < int'(word[15:0]))
            fail($sformatf("%0d packets wait at ingress, expected at least %0d behind the held outputs (3.3)",
                           ingress_queue.size() + (ingress_current >= 0), word[15:0]));

        OP_WROTE: begin
          target = last_pushed - int'(word[15:0]);
          for (int n = target - int'(word[31:16]) + 1; n <= target; n++)
            if (packets[n].fate == FATE_PLACED && packets[n].epoch == epoch && !packets[n].burst_seen) begin
              fail($sformatf("packet %0d (reqid %h) not yet written %0d cycles after its first beat (3.3)",
                             n, packets[n].tuser[41:10], cyc - packets[n].first_handshake));
              break;
            end
        end

        OP_OCHECK:
          if (outstanding_peak < int'(word[7:0]) || outstanding_peak > int'(word[15:8]))
            fail($sformatf("at most %0d bursts were outstanding, expected %0d to %0d from CTRL.MAX_BURSTS (4.5, 6.2)",
                           outstanding_peak, word[7:0], word[15:8]));

        OP_END: begin
          settle(position, 20);
          final_checks();
          done = 1;
        end

        default: begin
          bit handled;
          credit_record(word, handled);
          if (!handled)
            fail($sformatf("unknown record %h at %0d", word[319:312], position));
        end
      endcase
    end

    if (!done)
      fail("case file has no end record");
    if (latency_samples > 0)
      $display("FIGURE hit_latency_cycles %0d", latency_peak);
    if (errors == 0) begin
      $display("%s: %0d packets, %0d completions, %0d translation requests, %0d cycles", test_name,
               packets.size(), cpls.size(), miss_requests, cyc);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
    end
    $finish;
  end

  // FLUSH or CLEAR written while the packets queued after it are admitted.
  // Data and lead come from variables, because the record word has moved on
  // by the time the forked process reads its arguments.
  task automatic racing_write(logic [7:0] address);
    wait_core(racing_lead);
    ring_access({1'b1, 1'b0, 6'd0, address, racing_data}, 0, 0, 0);
    repeat (16) @(posedge ring_clk);
    racing_busy = 0;
  endtask

  // FLUSHING read 0: the packets admitted before the FLUSH are all written
  task automatic flushing_checks();
    longint cutoff;
    string  missing;
    cutoff = flush_cycle - longint'(5.0 / period_ns) - 2;
    foreach (packets[n])
      if (packets[n].epoch == epoch && packets[n].fate == FATE_PLACED && packets[n].first_handshake >= 0 &&
          packets[n].first_handshake < cutoff && !packets[n].responded) begin
        missing = packets[n].burst_seen ? "write response" : "burst";
        fail($sformatf("STATUS.FLUSHING read 0 while packet %0d (reqid %h), admitted before the FLUSH, has no %s (4.4)",
                       n, packets[n].tuser[41:10], missing));
        break;
      end
    flushing_done = 1;
  endtask

  task automatic settle_ingress();
    int waited;
    waited = 0;
    while ((ingress_queue.size() > 0 || ingress_current >= 0) && waited < SETTLE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= SETTLE_LIMIT)
      fail($sformatf("ingress stopped: %0d packets not taken after %0d cycles (3.3)",
                     ingress_queue.size() + (ingress_current >= 0), SETTLE_LIMIT));
    wait_core(40);
  endtask

  // ====================================================================
  // Queue credits and flush window
  // ====================================================================

  localparam logic [7:0] OP_WINDOW = 8'h39;
  localparam logic [7:0] OP_FPOLL  = 8'h3A;
  localparam logic [7:0] OP_PROMPT = 8'h58;
  localparam logic [7:0] OP_CREDIT = 8'h59;

  localparam int CLOSED_CYCLES = 200;

  // Admission closed by a FLUSH shows as ing_tready low through the sweep.
  // The last packet taken before that may be decided after the flush has
  // marked the requests outstanding, and FLUSHING covers it either way.
  longint window_cycle;
  bit     window_in_packet;
  longint window_first_beat;
  longint window_low_from;
  int     window_flushes;
  longint window_taken [int];
  int     window_judged;
  bit     window_flushing;

  initial begin
    window_cycle = 0;
    window_in_packet = 0;
    window_first_beat = -1;
    window_low_from = -1;
    window_flushes = 0;
    window_judged = 0;
    window_flushing = 0;
  end

  function automatic int window_packet(int flush);
    if (!window_taken.exists(flush))
      return -1;
    foreach (packets[n])
      if (packets[n].epoch == epoch && packets[n].first_handshake == window_taken[flush])
        return n;
    return -1;
  endfunction

  always @(posedge clk) begin : flush_window
    int    index;
    string missing;

    window_cycle++;
    if (!rst_n) begin
      window_in_packet = 0;
      window_first_beat = -1;
      window_low_from = -1;
    end else if (ing_tvalid && ing_tready === 1) begin
      if (!window_in_packet)
        window_first_beat = window_cycle;
      window_in_packet = !ing_tlast;
      window_low_from = -1;
    end else if (ing_tready !== 1) begin
      if (window_low_from < 0)
        window_low_from = window_cycle;
      if (window_cycle - window_low_from == CLOSED_CYCLES && flushes_done > window_flushes &&
          window_low_from > flush_cycle && window_first_beat >= 0) begin
        window_flushes = flushes_done;
        window_taken[flushes_done] = window_first_beat;
        if (verbose)
          $display("%0d: admission closed for FLUSH %0d at %0d, last first beat taken at %0d", window_cycle,
                   flushes_done, window_low_from, window_first_beat);
      end
    end else
      window_low_from = -1;

    // FLUSHING read 0: the last packet taken before admission closed is answered too
    if (flushing_done && !window_flushing) begin
      index = window_packet(flushes_done);
      if (index >= 0 && packets[index].fate == FATE_PLACED && !packets[index].responded) begin
        missing = packets[index].burst_seen ? "write response" : "burst";
        fail($sformatf("STATUS.FLUSHING read 0 while packet %0d (reqid %h), the last taken before the FLUSH closed admission, has no %s (4.4)",
                       index, packets[index].tuser[41:10], missing));
      end
    end
    window_flushing = flushing_done;
  end

  // Packets of one train whose first beats were each taken in the first
  // cycle offered. A packet is offered gap + 1 cycles after the single beat
  // of the packet before it.
  task automatic check_prompt(int last, int count);
    for (int n = last - count + 1; n <= last; n++) begin
      if (n < 1 || packets[n - 1].beats != 1 || !packets[n - 1].started) begin
        fail($sformatf("packet %0d cannot be timed from the packet before it", n));
        return;
      end
      if (!packets[n].started) begin
        fail($sformatf("packet %0d (reqid %h) not admitted, although the queues have room for it (3.4)", n,
                       packets[n].tuser[41:10]));
        return;
      end
      if (packets[n].first_handshake != packets[n - 1].first_handshake + packets[n].gap + 1) begin
        fail($sformatf("packet %0d (reqid %h) taken %0d cycles after it was offered, expected at once (3.4)", n,
                       packets[n].tuser[41:10],
                       packets[n].first_handshake - packets[n - 1].first_handshake - packets[n].gap - 1));
        return;
      end
    end
  endtask

  // The last packet waits one entry short while the output is held, then the
  // output is released and ing_tready must rise exactly rise cycles after its
  // first handshake.
  task automatic check_credit(int cycles, bit address, int rise);
    int    target;
    int    waited;
    int    step;
    string output_name;
    target = last_pushed;
    output_name = address ? "hw_aw" : "cpl";
    waited = 0;
    while (!(ingress_current == target && ingress_beat == 0 && ing_tvalid) && !packets[target].started &&
           waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (packets[target].started) begin
      fail($sformatf("packet %0d admitted although the %s queue is full (3.4)", target, output_name));
      return;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("packet %0d was never offered at ingress", target));
      return;
    end
    repeat (cycles) begin
      @(posedge clk);
      if (ing_tready !== 0) begin
        fail($sformatf("ing_tready high while packet %0d waits and the %s queue is full (3.4)", target, output_name));
        return;
      end
    end

    if (address)
      aw_percent = 100;
    else
      cpl_percent = 100;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(address ? (hw_awvalid === 1 && hw_awready === 1) : (cpl_valid === 1 && cpl_ready === 1)) &&
               waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("no %s handshake after the output was released", output_name));
      return;
    end
    for (step = 1; step <= rise; step++) begin
      @(posedge clk);
      if (ing_tready === 1)
        break;
    end
    if (step > rise)
      fail($sformatf("ing_tready still low %0d cycles after the %s handshake that freed an entry, expected to rise then (3.4)",
                     rise, output_name));
    else if (step < rise)
      fail($sformatf("ing_tready rose %0d cycles after the %s handshake that freed an entry, expected %0d (3.4)",
                     step, output_name, rise));
    else if (verbose)
      $display("%0d: ing_tready rose %0d cycles after the %s handshake", cyc, rise, output_name);
  endtask

  // Racing flushes whose last packet before admission closed took the new page
  task automatic check_window(int least);
    int index;
    int decided;
    int fresh;
    decided = 0;
    fresh = 0;
    for (int flush = window_judged + 1; flush <= flushes_done; flush++) begin
      index = window_packet(flush);
      if (index >= 0 && packets[index].has_old && packets[index].burst_seen) begin
        decided++;
        if (packets[index].phys_written == packets[index].phys) begin
          fresh++;
          if (verbose)
            $display("%0d: packet %0d, taken last before FLUSH %0d closed admission, placed with the new page", cyc,
                     index, flush);
        end
      end
    end
    window_judged = flushes_done;
    $display("flush window: %0d of %0d packets taken last before a FLUSH closed admission placed with the new page",
             fresh, decided);
    if (fresh < least)
      fail($sformatf("%0d packets decided during a flush were placed with the new page, the case needs %0d", fresh, least));
  endtask

  // STATUS read for up to limit ring cycles while packets are still held.
  // FLUSHING may stay 1 throughout, and once it reads 0 the packets that
  // it covers must be answered.
  task automatic poll_flushing(int limit);
    longint start;
    while (rcyc < flush_seen + 24)
      @(posedge ring_clk);
    ring_read_value = 32'h2;
    start = rcyc;
    while (ring_read_value[1] && rcyc - start < limit) begin
      ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h1, 32'hFFFF_FFFD, 0);
      if (ring_read_value[1])
        repeat (6) @(posedge ring_clk);
    end
    if (!ring_read_value[1])
      flushing_checks();
  endtask

  // ====================================================================
  // Message rate, writes around a core reset, clear amid misses
  // ====================================================================

  localparam logic [7:0] OP_WRESET = 8'h3B;
  localparam logic [7:0] OP_WSWEEP = 8'h3C;
  localparam logic [7:0] OP_WCHECK = 8'h3D;
  localparam logic [7:0] OP_CBOUND = 8'h3E;
  localparam logic [7:0] OP_PACE   = 8'h5A;
  localparam logic [7:0] OP_MTRAIN = 8'h62;
  localparam logic [7:0] OP_QUIET  = 8'h21;

  localparam int TIMING_BEFORE = 0;
  localparam int TIMING_AFTER  = 1;
  localparam int TIMING_RISE   = 2;

  localparam int WRITE_LOST    = 0;
  localparam int WRITE_EITHER  = 1;
  localparam int WRITE_CARRIED = 2;

  // Ring cycles after the one in which rst_n falls that may still lose a
  // write. A STATUS read can show the core as it stood 12 ring cycles (66
  // cycles) earlier, and the first status load after a reset waits 24
  // cycles, so FLUSHING is judged from 100 cycles after rst_n rises.
  localparam int WINDOW_RING_CYCLES = 3;
  localparam int STATUS_GUARD       = 100;

  // Executed FLUSH and CLEAR frames
  int          writes_seen;
  realtime     write_time;
  longint      write_cycle;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // Reset fall and status 3 completions of each reset epoch
  realtime     fall_time;
  int          cleared_count [int];
  longint      cleared_cycle [int];

  // Writes of the round around the reset
  int          round_writes;
  logic [7:0]  round_address [2];
  logic [9:0]  round_message [2];
  realtime     round_time [2];
  int          round_class [2];
  int          round_epoch;
  int          sweep_message;
  longint      sweep_cycle;

  // Completion numbers of the miss trains, in the order of their records,
  // and the end of those pushed so far
  int          train_numbers[$];
  int          train_first;
  int          train_end;

  initial begin
    writes_seen = 0;
    write_time = 0.0;
    write_cycle = 0;
    write_address = '0;
    write_data = '0;
    fall_time = 0.0;
    round_writes = 0;
    round_epoch = -1;
    sweep_message = -1;
    sweep_cycle = 0;
    train_first = 0;
    train_end = 0;
  end

  function automatic string class_name(int value);
    case (value)
      WRITE_LOST:   return "must be lost";
      WRITE_EITHER: return "may be lost";
      default:      return "must be carried out";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  // A write frame with Done clear and no hops left is executed by the node
  // at the edge that samples it
  always @(posedge ring_clk) begin : write_watch
    if (ring_rst_n && ring_in_valid === 1 && ring_in_data[47] && !ring_in_data[46] &&
        ring_in_data[45:40] == 6'd0 && (ring_in_data[39:32] == REG_FLUSH || ring_in_data[39:32] == REG_CLEAR)) begin
      write_time = $realtime;
      write_cycle = cyc;
      write_address = ring_in_data[39:32];
      write_data = ring_in_data[31:0];
      writes_seen++;
    end
  end

  always @(negedge rst_n)
    fall_time = $realtime;

  always @(posedge clk) begin : cleared_watch
    int key;
    if (rst_n && cpl_valid === 1 && cpl_ready === 1 && cpl_data[11:10] == 2'd3) begin
      key = epoch * 1024 + int'(cpl_data[9:0]);
      cleared_count[key] = cleared_count.exists(key) ? cleared_count[key] + 1 : 1;
      cleared_cycle[key] = cyc;
      for (int n = 0; n < round_writes; n++)
        if (epoch == round_epoch && round_address[n] == REG_CLEAR && round_message[n] == cpl_data[9:0]) begin
          if (round_class[n] == WRITE_LOST)
            fail($sformatf("CLEAR of msg %0d, executed %0.3f ns before rst_n fell, was carried out after the core reset (6.3)",
                           cpl_data[9:0], fall_time - round_time[n]));
          else
            $display("%0d: CLEAR of msg %0d carried out after the reset", cyc, cpl_data[9:0]);
        end
    end
  end

  function automatic int cleared(int msg);
    return cleared_count.exists(epoch * 1024 + msg) ? cleared_count[epoch * 1024 + msg] : 0;
  endfunction

  // ------------------------------------------------------------------
  // Settling on long completion lists
  // ------------------------------------------------------------------

  // The completions are walked only once the ports have settled, because
  // a walk in every cycle of the wait costs seconds on a list of
  // thousands. Every completion numbered up to count and every train
  // completion pushed so far must then have come.
  function automatic int completions_left(int count);
    int missing;
    missing = 0;
    for (int n = 0; n < count && n < cpls.size(); n++)
      if (!cpls[n].optional && !cpls[n].matched)
        missing++;
    for (int n = train_first; n < train_end; n++)
      if (!cpls[n].matched)
        missing++;
    return missing;
  endfunction

  task automatic quiet_settle(int count, int idle);
    bit done;
    done = 0;
    progress = cyc;
    while (!done && cyc - progress < SETTLE_LIMIT) begin
      @(posedge clk);
      if (settled())
        done = completions_left(count) == 0;
    end
    if (!done)
      fail($sformatf("hang: %0d of %0d placed packets answered, %0d completions missing, ingress queue %0d (current %0d, beat %0d), %0d translation requests open, %0d AW and %0d W beats unpaired, %0d bursts outstanding",
                     definite_responded, definite_pushed, completions_left(count), ingress_queue.size(),
                     ingress_current, ingress_beat, miss_outstanding(), aw_queue.size(), w_data_queue.size(),
                     outstanding));
    wait_core(idle);
  endtask

  // ------------------------------------------------------------------
  // One-packet messages at one per cycle
  // ------------------------------------------------------------------

  // Rate of first-beat handshakes over the last count packets pushed
  task automatic check_pace(int count, int permille, int late);
    int     first;
    int     last;
    int     waited;
    longint span;
    last = last_pushed;
    first = last - count + 1;
    waited = 0;
    while (!packets[last].started && waited < 4 * count + WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!packets[last].started) begin
      fail($sformatf("%0d one-packet messages not all admitted after %0d cycles (3.3)", count, waited));
      return;
    end
    span = packets[last].first_handshake - packets[first].first_handshake + 1;
    $display("message rate: %0d one-packet messages in %0d cycles, %0.4f a cycle, write responses %0d cycles after the earliest",
             count, span, real'(count) / real'(span), late);
    if (longint'(count) * 1000 < longint'(permille) * span)
      fail($sformatf("%0d one-packet messages took %0d cycles, %0.4f a cycle, at least 0.%03d needed with write responses %0d cycles after the earliest (3.3)",
                     count, span, real'(count) / real'(span), permille, late));
  endtask

  // ------------------------------------------------------------------
  // FLUSH and CLEAR around a core reset
  // ------------------------------------------------------------------

  // Frame for the node, taken at the next ring edge that has no other
  // request and executed at the one after
  task automatic offer_write(logic [7:0] address, logic [31:0] data);
    ring_request_frame = {1'b1, 1'b0, 6'd0, address, data};
    ring_request_expect = '0;
    ring_request_mask = '0;
    ring_request_add = 0;
    ring_request_sent = 0;
    ring_request_done = 0;
    ring_request = 1;
  endtask

  task automatic finish_write();
    int waited;
    waited = 0;
    while (!ring_request_done && waited < 2000) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_request = 0;
    if (!ring_request_done)
      fail($sformatf("ring write %h got no answer", ring_request_frame));
  endtask

  task automatic await_write(int seen);
    wait (writes_seen != seen || ring_request_done);
    if (writes_seen == seen)
      fail($sformatf("ring write %h left the node without being executed", ring_request_frame));
  endtask

  // Class of a write from the ring edge that executed it and the time
  // rst_n fell. The edge one ring cycle before the fall and those up to
  // four after it may lose the write, whether an edge is taken to open or
  // to close its ring cycle. An edge on a boundary gets the freer class.
  function automatic int write_class(realtime executed, realtime fell);
    longint lead;
    lead = longint'((fell - executed) * 1000.0);
    if (lead > 5000)
      return WRITE_LOST;
    if (lead >= -5000 * (WINDOW_RING_CYCLES + 1))
      return WRITE_EITHER;
    return WRITE_CARRIED;
  endfunction

  task automatic note_write(logic [7:0] address);
    round_address[round_writes] = address;
    round_message[round_writes] = write_data[9:0];
    round_time[round_writes] = write_time;
    round_class[round_writes] = WRITE_EITHER;
    round_writes++;
  endtask

  // A core reset timed against one or two writes: the write offset core
  // cycles before rst_n falls, offset core cycles after it, or at the
  // first ring edge after rst_n rises from a reset of offset ring cycles.
  // The round starts pause ring cycles after the record, which moves the
  // write against the configuration transfers of the ring node.
  task automatic reset_around_write(logic [319:0] word);
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  second;
    int          timing;
    int          offset;
    int          length;
    int          seen;
    longint      fall_mark;

    address = word[7:0];
    data = word[39:8];
    timing = int'(word[41:40]);
    offset = int'(word[57:42]);
    length = int'(word[73:58]);
    second = word[81:74];
    repeat (int'(word[121:114])) @(posedge ring_clk);
    maybe_window = 1;
    maybe_epoch = epoch;
    round_writes = 0;
    round_epoch = epoch + 1;
    sweep_message = -1;
    seen = writes_seen;
    fall_mark = core_fall;

    if (timing == TIMING_BEFORE) begin
      offer_write(address, data);
      await_write(seen);
      note_write(address);
      repeat (offset) @(posedge clk);
      reset_delay = 0;
      reset_length = length;
      reset_armed = 1;
      finish_write();
    end else begin
      reset_delay = 0;
      reset_length = (timing == TIMING_RISE) ? 1000000 : length;
      reset_armed = 1;
      while (core_fall == fall_mark)
        @(posedge clk);
      if (timing == TIMING_AFTER)
        repeat (offset) @(posedge clk);
      else
        repeat (offset) @(posedge ring_clk);
      offer_write(address, data);

      // The reset ends between the edge that takes the frame and the one
      // that executes it
      if (timing == TIMING_RISE) begin
        wait (ring_request_sent);
        reset_length = 1;
      end
      await_write(seen);
      note_write(address);
      finish_write();
      if (second != 0) begin
        seen = writes_seen;
        offer_write(second, word[113:82]);
        await_write(seen);
        note_write(second);
        finish_write();
      end
    end

    while (core_fall == fall_mark)
      @(posedge clk);
    for (int n = 0; n < round_writes; n++) begin
      round_class[n] = write_class(round_time[n], fall_time);
      $display("%0d: %s executed %0.3f ns %s rst_n fell, %s", cyc,
               round_address[n] == REG_CLEAR ? $sformatf("CLEAR of msg %0d", round_message[n]) : "FLUSH",
               (fall_time > round_time[n]) ? fall_time - round_time[n] : round_time[n] - fall_time,
               (fall_time > round_time[n]) ? "before" : "after", class_name(round_class[n]));
    end
  endtask

  // STATUS read with no expectation, its value in ring_read_value
  task automatic read_status();
    ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h0, 32'h0, 0);
  endtask

  // During the init sweep: a CLEAR of another message lead cycles after
  // rst_n rose, then STATUS reads up to reads_end cycles after it
  task automatic sweep_writes(logic [319:0] word);
    bit      clear;
    int      msg;
    int      lead;
    bit      reads;
    int      reads_end;
    int      seen;
    int      checked;
    int      reads_made;
    int      flushing_seen;
    realtime flush_time;
    bit      flush_lost;
    bit      flush_carried;

    clear = word[0];
    msg = int'(word[10:1]);
    lead = int'(word[26:11]);
    reads = word[27];
    reads_end = int'(word[43:28]);
    if (core_rise < 0 || core_rise <= core_fall) begin
      fail("init sweep record outside the end of a core reset");
      return;
    end
    while (cyc < core_rise + lead)
      @(posedge clk);

    if (clear) begin
      seen = writes_seen;
      offer_write(REG_CLEAR, 32'(msg));
      await_write(seen);
      finish_write();
      sweep_message = msg;
      sweep_cycle = write_cycle;
      if (write_cycle < core_rise + 25 || write_cycle > core_rise + 220)
        fail($sformatf("CLEAR of msg %0d executed %0d cycles after rst_n rose, outside the init sweep", msg,
                       write_cycle - core_rise));
    end

    flush_lost = 0;
    flush_carried = 0;
    for (int n = 0; n < round_writes; n++)
      if (round_address[n] == REG_FLUSH) begin
        flush_time = round_time[n];
        flush_lost = round_class[n] == WRITE_LOST;
        flush_carried = round_class[n] == WRITE_CARRIED;
      end
    checked = 0;
    reads_made = 0;
    flushing_seen = 0;
    while (reads && cyc < core_rise + reads_end) begin
      read_status();
      reads_made++;
      flushing_seen += ring_read_value[1];

      // The read is executed one or two ring edges before it returns
      if (flush_lost && cyc >= core_rise + STATUS_GUARD && ring_read_value[1])
        fail($sformatf("STATUS.FLUSHING read 1 %0d cycles after rst_n rose, in the init sweep after a FLUSH executed %0.3f ns before rst_n fell (6.3)",
                       cyc - core_rise, fall_time - flush_time));
      if (flush_carried && $realtime - 10.0 >= flush_time + 120.0) begin
        checked++;
        if (!ring_read_value[1])
          fail($sformatf("STATUS.FLUSHING read 0 %0d cycles after rst_n rose, in the init sweep, after a FLUSH executed %0.3f ns after rst_n fell (4.4, 6.3)",
                         cyc - core_rise, flush_time - fall_time));
      end
    end
    if (flush_carried && checked == 0)
      fail("no STATUS read in the init sweep 24 ring cycles after the FLUSH");
    if (reads)
      $display("%0d: STATUS read %0d times in the init sweep, FLUSHING 1 in %0d", cyc, reads_made, flushing_seen);
  endtask

  // Outcome of the round: the CLEAR of the init sweep completes, a CLEAR
  // that must be carried out completes, and after a lost FLUSH ingress
  // opens with the init sweep
  task automatic check_reset_writes(logic [319:0] word);
    int     limit;
    int     opened;
    longint first;
    bit     pending;

    limit = int'(word[15:0]);
    opened = int'(word[31:16]);
    do begin
      @(posedge clk);
      pending = sweep_message >= 0 && cleared(sweep_message) == 0;
      for (int n = 0; n < round_writes; n++)
        if (round_address[n] == REG_CLEAR && round_class[n] == WRITE_CARRIED && cleared(round_message[n]) == 0)
          pending = 1;
    end while (pending && cyc < core_rise + limit);

    if (sweep_message >= 0 && cleared(sweep_message) == 0)
      fail($sformatf("CLEAR of msg %0d, executed %0d cycles after rst_n rose in the init sweep, has no completion %0d cycles after the reset (4.7, 6.3)",
                     sweep_message, sweep_cycle - core_rise, limit));
    for (int n = 0; n < round_writes; n++)
      if (round_address[n] == REG_CLEAR && round_class[n] == WRITE_CARRIED && cleared(round_message[n]) == 0)
        fail($sformatf("CLEAR of msg %0d, executed %0.3f ns after rst_n fell, has no completion %0d cycles after the reset (4.7, 6.3)",
                       round_message[n], round_time[n] - fall_time, limit));

    // First packet taken after the reset, by opened cycles after it when
    // the round's FLUSH was lost
    first = first_taken();
    for (int n = 0; n < round_writes; n++)
      if (round_address[n] == REG_FLUSH && round_class[n] == WRITE_LOST && opened > 0) begin
        while (first < 0 && cyc <= core_rise + opened) begin
          @(posedge clk);
          first = first_taken();
        end
        if (first < 0 || first > core_rise + opened)
          fail($sformatf("ingress still closed %0d cycles after rst_n rose, after a FLUSH executed %0.3f ns before rst_n fell (1.1, 6.3)",
                         opened, fall_time - round_time[n]));
      end
    if (first >= 0)
      $display("%0d: first packet taken %0d cycles after rst_n rose", cyc, first - core_rise);
  endtask

  function automatic longint first_taken();
    longint first;
    first = -1;
    foreach (packets[n])
      if (packets[n].epoch == epoch && packets[n].started && (first < 0 || packets[n].first_handshake < first))
        first = packets[n].first_handshake;
    return first;
  endfunction

  // ------------------------------------------------------------------
  // CLEAR amid misses
  // ------------------------------------------------------------------

  // Completions of the trains, unordered, after every completion of the
  // case file
  initial begin : train_completions
    logic [319:0] word;
    cpl_entry_t   entry;
    int           epochs;
    int           count;

    #0.02;
    epochs = 0;
    for (int position = 1; position < script_count; position++) begin
      word = script[position];
      if (word[319:312] == OP_CWAIT)
        epochs++;
      if (word[319:312] == OP_MTRAIN) begin
        train_numbers.push_back(cpls.size() + 1);
        count = int'(word[15:0]);
        for (int n = 0; n < count; n++) begin
          entry.data = '0;
          entry.data[9:0] = 10'(int'(word[57:48]) + n % int'(word[67:58]));
          entry.data[35:12] = 24'd64;
          entry.data[51:36] = word[83:68] + 16'(n);
          entry.data[83:52] = word[47:16] + 32'(n);
          entry.index = 0;
          entry.ordered = 0;
          entry.optional = 0;
          entry.bursts = 0;
          entry.alt_first = 0;
          entry.alt_count = 0;
          entry.epoch = epochs;
          entry.position = position;
          entry.matched = 0;
          cpls.push_back(entry);
          cpl_members[cpls.size()] = 1;
          cpl_members_done[cpls.size()] = 0;
        end
      end
    end
  end

  // One-beat one-packet messages at offset 0, each on a key of its own
  // and 0 or 1 idle cycles after the one before
  task automatic push_train(logic [319:0] word);
    packet_t     p;
    int          count;
    int          number;
    logic [15:0] handle;
    logic [18:0] key;
    logic [31:0] gap;

    count = int'(word[15:0]);
    number = train_numbers.pop_front();
    if (train_end == 0)
      train_first = number - 1;
    train_end = number - 1 + count;
    for (int n = 0; n < count; n++) begin
      handle = word[83:68] + 16'(n);
      key = {handle, word[86:84]};
      page_table[{key, 8'd0}] = word[113:87] + 27'(n);
      page_error[{key, 8'd0}] = 0;
      page_count[key] = 1;
      page_uses[key] = 0;
      p.tuser = '0;
      p.tuser[9:0] = 10'(int'(word[57:48]) + n % int'(word[67:58]));
      p.tuser[41:10] = word[47:16] + 32'(n);
      p.tuser[65:42] = {word[86:84], 21'd0};
      p.tuser[89:66] = 24'd64;
      p.tuser[105:90] = handle;
      p.tuser[118:106] = 13'd64;
      p.beats = 1;
      p.seed = word[145:114] + 32'(n);
      gap = payload_word(word[145:114], n);
      p.gap = int'(gap[0]);
      p.fate = FATE_PLACED;
      p.phys = word[113:87] + 27'(n);
      p.group = 0;
      p.cpl = number + n;
      p.checksum = 0;
      p.has_checksum = 0;
      push_packet(p);
    end
  endtask

  // Status 3 completion of a CLEAR within bound cycles of its execution,
  // with the train's packets still taken for after cycles past it
  task automatic check_clear_bound(logic [319:0] word);
    int     msg;
    int     bound;
    int     after;
    int     count;
    int     last;
    int     waited;
    longint executed;
    longint delay;

    msg = int'(word[9:0]);
    bound = int'(word[25:10]);
    after = int'(word[41:26]);
    count = int'(word[57:42]);
    if (!(writes_seen > 0 && write_address == REG_CLEAR && write_data[9:0] == msg)) begin
      fail($sformatf("CLEAR of msg %0d was not the last ring write executed", msg));
      return;
    end
    executed = write_cycle;
    while (cleared(msg) == 0 && cyc <= executed + bound)
      @(posedge clk);
    if (cleared(msg) == 0) begin
      fail($sformatf("CLEAR of msg %0d has no status 3 completion %0d cycles after it was executed, while misses are taken (4.7)",
                     msg, bound));
      return;
    end
    delay = cleared_cycle[epoch * 1024 + msg] - executed;
    $display("clear amid misses: status 3 completion of msg %0d %0d cycles after the CLEAR executed", msg, delay);
    if (delay > bound)
      fail($sformatf("status 3 completion of msg %0d came %0d cycles after its CLEAR was executed, while misses are taken, limit %0d (4.7)",
                     msg, delay, bound));

    last = last_pushed;
    waited = 0;
    while (!packets[last].started && waited < 8 * count + WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!packets[last].started || packets[last].first_handshake < executed + after)
      fail($sformatf("misses stopped %0d cycles after the CLEAR executed, the check needs %0d",
                     packets[last].started ? packets[last].first_handshake - executed : -1, after));
    else
      $display("clear amid misses: last miss taken %0d cycles after the CLEAR of msg %0d executed",
               packets[last].first_handshake - executed, msg);
  endtask

  task automatic port_record(logic [319:0] word, output bit handled);
    handled = 1;
    case (word[319:312])
      OP_PACE:   check_pace(int'(word[15:0]), int'(word[31:16]), int'(word[47:32]));
      OP_WRESET: reset_around_write(word);
      OP_WSWEEP: sweep_writes(word);
      OP_WCHECK: check_reset_writes(word);
      OP_MTRAIN: push_train(word);
      OP_CBOUND: check_clear_bound(word);
      OP_QUIET:  quiet_settle(int'(word[47:16]), int'(word[15:0]));
      default:   handled = 0;
    endcase
  endtask

  task automatic credit_record(logic [319:0] word, output bit handled);
    handled = 1;
    case (word[319:312])
      OP_PROMPT: check_prompt(last_pushed - int'(word[15:0]), int'(word[31:16]));
      OP_CREDIT: check_credit(int'(word[15:0]), word[16], int'(word[20:17]));
      OP_WINDOW: check_window(int'(word[7:0]));
      OP_FPOLL:  poll_flushing(int'(word[15:0]));
      default:   port_record(word, handled);
    endcase
  endtask

endmodule
