// ----------------------------------------------------------------------
// rxpe.sv  Receive placement engine, top level
// ----------------------------------------------------------------------

module rxpe #(
    parameter int MISS_DEPTH = 4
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
    input  logic         miss_rsp_error,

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

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------

    logic core_reset;

    synchronizer #(
        .WIDTH (1)
    ) core_reset_synchronizer (
        .clk      (clk),
        .async_in (~rst_n),
        .sync_out (core_reset)
    );

    // ------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------

    logic         cfg_valid;
    logic         cfg_enable;
    logic [5:0]   cfg_max_bursts;
    logic         flush_pulse;
    logic         clear_pulse;
    logic [9:0]   clear_message;
    logic         status_ready;
    logic         flushing;

    logic         sweep_active;
    logic         sweep_init;
    logic [7:0]   sweep_index;

    logic         admission_open;
    logic         room_for_one;
    logic         room_for_two;
    logic         header_taken;
    logic         header_dropped;
    logic         ingress_quiet;
    logic         header_valid;
    logic [9:0]   header_message;
    logic [31:0]  header_request;
    logic [23:0]  header_offset;
    logic [23:0]  header_length;
    logic [15:0]  header_handle;
    logic [12:0]  header_packet_length;
    logic [6:0]   header_head;
    logic [6:0]   header_beats;
    logic         header_admit;

    logic         write_valid;
    logic [6:0]   write_slot;
    logic [511:0] write_data;
    logic         write_pad;
    logic [6:0]   write_link;
    logic         alloc_valid;
    logic [6:0]   alloc_slot;
    logic         alloc_take;
    logic [6:0]   query_slot;
    logic         query_present;
    logic         query_pad;
    logic [6:0]   query_link;
    logic         read_enable;
    logic [511:0] read_data;
    logic         release_valid;

    logic         filter_lookup;
    logic         context_lookup;
    logic         cache_lookup;
    logic         cache_fill;
    logic [9:0]   l1_message;
    logic [31:0]  l1_request;
    logic [15:0]  l1_handle;
    logic [2:0]   l1_page;
    logic [26:0]  l1_physical;
    logic [12:0]  l2_packet_length;
    logic [23:0]  l2_length;
    logic [15:0]  l2_handle;
    logic         context_clear;

    logic         filter_insert;
    logic         duplicate;
    logic         count_write;
    logic         complete;
    logic [23:0]  context_length;
    logic [15:0]  context_handle;
    logic         lookup_hit;
    logic         cache_hit;
    logic [26:0]  cache_physical;

    logic         response_valid;
    logic [3:0]   response_tag;
    logic [26:0]  response_physical;
    logic         response_error;
    logic         response_ready;
    logic         response_known;
    logic [15:0]  response_handle;
    logic [2:0]   response_page;
    logic         response_marked;
    logic         response_accept;

    logic         match_valid;
    logic [3:0]   match_tag;
    logic [26:0]  match_physical;
    logic         match_error;

    logic         replay_valid;
    logic [9:0]   replay_message;
    logic [31:0]  replay_request;
    logic [23:0]  replay_offset;
    logic [23:0]  replay_length;
    logic [15:0]  replay_handle;
    logic [12:0]  replay_packet_length;
    logic [6:0]   replay_head;
    logic [6:0]   replay_beats;
    logic [26:0]  replay_physical;
    logic         replay_error;
    logic         replay_take;

    logic [MISS_DEPTH+3:0] entries_busy;
    logic [MISS_DEPTH+3:0] replay_leave;

    logic         allocate;
    logic [9:0]   decided_message;
    logic [31:0]  decided_request;
    logic [23:0]  decided_offset;
    logic [23:0]  decided_length;
    logic [15:0]  decided_handle;
    logic [12:0]  decided_packet_length;
    logic [6:0]   decided_head;
    logic [6:0]   decided_beats;
    logic [4:0]   entries_used;

    logic [4:0]   queue_free;
    logic         push_valid;
    logic         push_place;
    logic [26:0]  push_physical;
    logic [5:0]   push_awlen;
    logic [7:0]   burst_count;
    logic         burst_done;
    logic [7:0]   response_count;

    logic [4:0]   cpl_free;
    logic         cpl_push;
    logic [127:0] cpl_record;

    logic         event_packet;
    logic         event_duplicate;
    logic         event_fill_error;
    logic         event_miss;
    logic         event_malformed;
    logic         event_length;
    logic         event_write;

    logic [31:0]  counter_packets;
    logic [31:0]  counter_duplicates;
    logic [31:0]  counter_misses;
    logic [31:0]  counter_completions;
    logic [15:0]  counter_malformed;
    logic [15:0]  counter_length;
    logic [15:0]  counter_fill;
    logic [15:0]  counter_write;

    // ------------------------------------------------------------------
    // Ingress and payload buffer
    // ------------------------------------------------------------------

    ing_port ingress (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .ing_tvalid           (ing_tvalid),
        .ing_tready           (ing_tready),
        .ing_tdata            (ing_tdata),
        .ing_tlast            (ing_tlast),
        .ing_tuser            (ing_tuser),
        .admission_open       (admission_open),
        .room_for_one         (room_for_one),
        .room_for_two         (room_for_two),
        .header_taken         (header_taken),
        .header_dropped       (header_dropped),
        .ingress_quiet        (ingress_quiet),
        .header_valid         (header_valid),
        .header_message       (header_message),
        .header_request       (header_request),
        .header_offset        (header_offset),
        .header_length        (header_length),
        .header_handle        (header_handle),
        .header_packet_length (header_packet_length),
        .header_head          (header_head),
        .header_beats         (header_beats),
        .header_admit         (header_admit),
        .write_valid          (write_valid),
        .write_slot           (write_slot),
        .write_data           (write_data),
        .write_pad            (write_pad),
        .write_link           (write_link),
        .alloc_valid          (alloc_valid),
        .alloc_slot           (alloc_slot),
        .alloc_take           (alloc_take),
        .slot_release         (release_valid),
        .malformed_error      (event_malformed),
        .length_error         (event_length)
    );

    pay_buf payload (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .write_valid   (write_valid),
        .write_slot    (write_slot),
        .write_data    (write_data),
        .write_pad     (write_pad),
        .write_link    (write_link),
        .alloc_valid   (alloc_valid),
        .alloc_slot    (alloc_slot),
        .alloc_take    (alloc_take),
        .query_slot    (query_slot),
        .query_present (query_present),
        .query_pad     (query_pad),
        .query_link    (query_link),
        .read_enable   (read_enable),
        .read_data     (read_data),
        .release_valid (release_valid)
    );

    // ------------------------------------------------------------------
    // Header pipeline and lookups
    // ------------------------------------------------------------------

    hdr_pipe #(
        .MISS_DEPTH (MISS_DEPTH)
    ) header_pipeline (
        .clk                   (clk),
        .reset                 (core_reset),
        .scan_en               (scan_en),
        .cfg_valid             (cfg_valid),
        .cfg_enable            (cfg_enable),
        .flush_pulse           (flush_pulse),
        .clear_pulse           (clear_pulse),
        .clear_message         (clear_message),
        .status_ready          (status_ready),
        .flushing              (flushing),
        .sweep_active          (sweep_active),
        .sweep_init            (sweep_init),
        .sweep_index           (sweep_index),
        .header_valid          (header_valid),
        .header_message        (header_message),
        .header_request        (header_request),
        .header_offset         (header_offset),
        .header_length         (header_length),
        .header_handle         (header_handle),
        .header_packet_length  (header_packet_length),
        .header_head           (header_head),
        .header_beats          (header_beats),
        .header_admit          (header_admit),
        .ingress_quiet         (ingress_quiet),
        .admission_open        (admission_open),
        .room_for_one          (room_for_one),
        .room_for_two          (room_for_two),
        .header_taken          (header_taken),
        .header_dropped        (header_dropped),
        .port_ready            (ing_tready),
        .filter_lookup         (filter_lookup),
        .context_lookup        (context_lookup),
        .cache_lookup          (cache_lookup),
        .cache_fill            (cache_fill),
        .l1_message            (l1_message),
        .l1_request            (l1_request),
        .l1_handle             (l1_handle),
        .l1_page               (l1_page),
        .l1_physical           (l1_physical),
        .l2_packet_length      (l2_packet_length),
        .l2_length             (l2_length),
        .l2_handle             (l2_handle),
        .context_clear         (context_clear),
        .filter_insert         (filter_insert),
        .duplicate             (duplicate),
        .count_write           (count_write),
        .complete              (complete),
        .context_length        (context_length),
        .context_handle        (context_handle),
        .lookup_hit            (lookup_hit),
        .cache_hit             (cache_hit),
        .cache_physical        (cache_physical),
        .response_valid        (response_valid),
        .response_tag          (response_tag),
        .response_physical     (response_physical),
        .response_error        (response_error),
        .response_ready        (response_ready),
        .response_known        (response_known),
        .response_handle       (response_handle),
        .response_page         (response_page),
        .response_marked       (response_marked),
        .response_accept       (response_accept),
        .match_valid           (match_valid),
        .match_tag             (match_tag),
        .match_physical        (match_physical),
        .match_error           (match_error),
        .replay_valid          (replay_valid),
        .replay_message        (replay_message),
        .replay_request        (replay_request),
        .replay_offset         (replay_offset),
        .replay_length         (replay_length),
        .replay_handle         (replay_handle),
        .replay_packet_length  (replay_packet_length),
        .replay_head           (replay_head),
        .replay_beats          (replay_beats),
        .replay_physical       (replay_physical),
        .replay_error          (replay_error),
        .replay_take           (replay_take),
        .entries_busy          (entries_busy),
        .replay_leave          (replay_leave),
        .allocate              (allocate),
        .decided_message       (decided_message),
        .decided_request       (decided_request),
        .decided_offset        (decided_offset),
        .decided_length        (decided_length),
        .decided_handle        (decided_handle),
        .decided_packet_length (decided_packet_length),
        .decided_head          (decided_head),
        .decided_beats         (decided_beats),
        .entries_used          (entries_used),
        .queue_free            (queue_free),
        .push_valid            (push_valid),
        .push_place            (push_place),
        .push_physical         (push_physical),
        .push_awlen            (push_awlen),
        .burst_count           (burst_count),
        .response_count        (response_count),
        .cpl_free              (cpl_free),
        .cpl_push              (cpl_push),
        .cpl_record            (cpl_record),
        .event_packet          (event_packet),
        .event_duplicate       (event_duplicate),
        .event_fill_error      (event_fill_error)
    );

    dup_filter filter (
        .clk          (clk),
        .reset        (core_reset),
        .init_active  (sweep_init),
        .init_row     (sweep_index[6:0]),
        .lookup_valid (filter_lookup),
        .lookup_id    (l1_request),
        .insert       (filter_insert),
        .duplicate    (duplicate)
    );

    ctx_table contexts (
        .clk            (clk),
        .reset          (core_reset),
        .init_active    (sweep_init),
        .init_row       (sweep_index[6:0]),
        .lookup_valid   (context_lookup),
        .lookup_message (l1_message),
        .packet_length  (l2_packet_length),
        .header_length  (l2_length),
        .header_handle  (l2_handle),
        .count_write    (count_write),
        .clear          (context_clear),
        .complete       (complete),
        .message_length (context_length),
        .buffer_handle  (context_handle)
    );

    xlate cache (
        .clk           (clk),
        .reset         (core_reset),
        .sweep_active  (sweep_active),
        .sweep_index   (sweep_index),
        .lookup_valid  (cache_lookup),
        .fill_write    (cache_fill),
        .key_handle    (l1_handle),
        .key_page      (l1_page),
        .fill_physical (l1_physical),
        .lookup_hit    (lookup_hit),
        .hit           (cache_hit),
        .physical      (cache_physical)
    );

    // ------------------------------------------------------------------
    // Misses
    // ------------------------------------------------------------------

    skid_buffer #(
        .WIDTH (32)
    ) response_skid (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (core_reset),
        .in_valid  (miss_rsp_valid),
        .in_ready  (miss_rsp_ready),
        .in_data   ({miss_rsp_tag, miss_rsp_page, miss_rsp_error}),
        .out_valid (response_valid),
        .out_ready (response_ready),
        .out_data  ({response_tag, response_physical, response_error})
    );

    miss_hold #(
        .MISS_DEPTH (MISS_DEPTH)
    ) holding (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .allocate             (allocate),
        .alloc_message        (decided_message),
        .alloc_request        (decided_request),
        .alloc_offset         (decided_offset),
        .alloc_length         (decided_length),
        .alloc_handle         (decided_handle),
        .alloc_packet_length  (decided_packet_length),
        .alloc_head           (decided_head),
        .alloc_beats          (decided_beats),
        .response_tag         (response_tag),
        .response_known       (response_known),
        .response_handle      (response_handle),
        .response_page        (response_page),
        .response_marked      (response_marked),
        .response_accept      (response_accept),
        .match_valid          (match_valid),
        .match_tag            (match_tag),
        .match_physical       (match_physical),
        .match_error          (match_error),
        .replay_valid         (replay_valid),
        .replay_message       (replay_message),
        .replay_request       (replay_request),
        .replay_offset        (replay_offset),
        .replay_length        (replay_length),
        .replay_handle        (replay_handle),
        .replay_packet_length (replay_packet_length),
        .replay_head          (replay_head),
        .replay_beats         (replay_beats),
        .replay_physical      (replay_physical),
        .replay_error         (replay_error),
        .replay_take          (replay_take),
        .entries_busy         (entries_busy),
        .replay_leave         (replay_leave),
        .flush_mark           (flush_pulse),
        .miss_req_valid       (miss_req_valid),
        .miss_req_ready       (miss_req_ready),
        .miss_req_handle      (miss_req_handle),
        .miss_req_page        (miss_req_page),
        .miss_req_tag         (miss_req_tag),
        .entries_used         (entries_used),
        .request_sent         (event_miss)
    );

    // ------------------------------------------------------------------
    // Host write and completions
    // ------------------------------------------------------------------

    wr_engine writer (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .max_bursts    (cfg_max_bursts),
        .push_valid    (push_valid),
        .push_place    (push_place),
        .push_physical (push_physical),
        .push_offset   (decided_offset[20:0]),
        .push_head     (decided_head),
        .push_beats    (decided_beats),
        .push_length   (decided_packet_length),
        .push_awlen    (push_awlen),
        .queue_free    (queue_free),
        .burst_count   (burst_count),
        .query_slot    (query_slot),
        .query_present (query_present),
        .query_pad     (query_pad),
        .query_link    (query_link),
        .read_enable   (read_enable),
        .read_data     (read_data),
        .release_valid (release_valid),
        .hw_awvalid    (hw_awvalid),
        .hw_awready    (hw_awready),
        .hw_awaddr     (hw_awaddr),
        .hw_awlen      (hw_awlen),
        .hw_awsize     (hw_awsize),
        .hw_awburst    (hw_awburst),
        .hw_wvalid     (hw_wvalid),
        .hw_wready     (hw_wready),
        .hw_wdata      (hw_wdata),
        .hw_wstrb      (hw_wstrb),
        .hw_wlast      (hw_wlast),
        .hw_bvalid     (hw_bvalid),
        .hw_bready     (hw_bready),
        .hw_bresp      (hw_bresp),
        .burst_done    (burst_done),
        .write_error   (event_write)
    );

    // Completion waits for every burst decided up to and including its own
    cpl_queue #(
        .DEPTH (24)
    ) completions (
        .clk              (clk),
        .scan_en          (scan_en),
        .reset            (core_reset),
        .push_valid       (cpl_push),
        .push_record      (cpl_record),
        .push_burst_count (burst_count + 8'(push_place)),
        .burst_done       (burst_done),
        .free_entries     (cpl_free),
        .done_count       (response_count),
        .cpl_valid        (cpl_valid),
        .cpl_ready        (cpl_ready),
        .cpl_data         (cpl_data)
    );

    // ------------------------------------------------------------------
    // Counters and register ring
    // ------------------------------------------------------------------

    event_counters counters (
        .clk             (clk),
        .reset           (core_reset),
        .packet          (event_packet),
        .duplicate       (event_duplicate),
        .miss            (event_miss),
        .completion      (cpl_push),
        .malformed       (event_malformed),
        .length_error    (event_length),
        .fill_error      (event_fill_error),
        .write_error     (event_write),
        .packets         (counter_packets),
        .duplicates      (counter_duplicates),
        .misses          (counter_misses),
        .completions     (counter_completions),
        .malformed_count (counter_malformed),
        .length_count    (counter_length),
        .fill_count      (counter_fill),
        .write_count     (counter_write)
    );

    ring_node #(
        .ID_VALUE (32'h5250_0001)
    ) ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .clk             (clk),
        .core_reset      (core_reset),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable),
        .cfg_max_bursts  (cfg_max_bursts),
        .flush_pulse     (flush_pulse),
        .clear_pulse     (clear_pulse),
        .clear_message   (clear_message),
        .stat_ready      (status_ready),
        .stat_flushing   (flushing),
        .stat_reserved   (16'd0),
        .cnt_packets     (counter_packets),
        .cnt_duplicates  (counter_duplicates),
        .cnt_misses      (counter_misses),
        .cnt_completions (counter_completions),
        .err_malformed   (counter_malformed),
        .err_length      (counter_length),
        .err_fill        (counter_fill),
        .err_write       (counter_write)
    );

    // ------------------------------------------------------------------
    // Pass-through and scan
    // ------------------------------------------------------------------

    pt_pipe pass_through (
        .clk    (clk),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

    // Chains are stitched in the layout
    assign scan_out = '0;

    logic unused_inputs;
    assign unused_inputs = (|ing_tkeep) | (|scan_in);

endmodule
