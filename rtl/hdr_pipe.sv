// ----------------------------------------------------------------------
// hdr_pipe.sv  Header stages, arbitration and packet decision
// ----------------------------------------------------------------------

module hdr_pipe #(
    parameter int MISS_DEPTH = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Configuration and status
    input  logic         cfg_valid,
    input  logic         cfg_enable,
    input  logic         flush_pulse,
    input  logic         clear_pulse,
    input  logic [9:0]   clear_message,
    output logic         status_ready,
    output logic         flushing,

    // Init and flush sweep
    output logic         sweep_active,
    output logic         sweep_init,
    output logic [7:0]   sweep_index,

    // Header waiting at I0
    input  logic         header_valid,
    input  logic [9:0]   header_message,
    input  logic [31:0]  header_request,
    input  logic [23:0]  header_offset,
    input  logic [23:0]  header_length,
    input  logic [15:0]  header_handle,
    input  logic [12:0]  header_packet_length,
    input  logic [6:0]   header_head,
    input  logic [6:0]   header_beats,
    output logic         header_admit,
    input  logic         ingress_quiet,

    // Admission at the port
    output logic         admission_open,
    output logic         room_for_one,
    output logic         room_for_two,
    input  logic         header_taken,
    input  logic         header_dropped,
    input  logic         port_ready,

    // Stage L1 to the lookup units
    output logic         filter_lookup,
    output logic         context_lookup,
    output logic         cache_lookup,
    output logic         cache_fill,
    output logic [9:0]   l1_message,
    output logic [31:0]  l1_request,
    output logic [15:0]  l1_handle,
    output logic [2:0]   l1_page,
    output logic [26:0]  l1_physical,

    // Stage L2 to the context table
    output logic [12:0]  l2_packet_length,
    output logic [23:0]  l2_length,
    output logic [15:0]  l2_handle,

    // Stage D3 from and to the lookup units
    output logic         filter_insert,
    input  logic         duplicate,
    output logic         count_write,
    output logic         context_clear,
    input  logic         complete,
    input  logic [23:0]  context_length,
    input  logic [15:0]  context_handle,
    input  logic         lookup_hit,
    input  logic         cache_hit,
    input  logic [26:0]  cache_physical,

    // Translation responses
    input  logic         response_valid,
    input  logic [3:0]   response_tag,
    input  logic [26:0]  response_physical,
    input  logic         response_error,
    output logic         response_ready,
    input  logic         response_known,
    input  logic [15:0]  response_handle,
    input  logic [2:0]   response_page,
    input  logic         response_marked,
    output logic         response_accept,

    // Fill at L2 to the holding entries
    output logic         match_valid,
    output logic [3:0]   match_tag,
    output logic [26:0]  match_physical,
    output logic         match_error,

    // Replays
    input  logic         replay_valid,
    input  logic [9:0]   replay_message,
    input  logic [31:0]  replay_request,
    input  logic [23:0]  replay_offset,
    input  logic [23:0]  replay_length,
    input  logic [15:0]  replay_handle,
    input  logic [12:0]  replay_packet_length,
    input  logic [6:0]   replay_head,
    input  logic [6:0]   replay_beats,
    input  logic [26:0]  replay_physical,
    input  logic         replay_error,
    output logic         replay_take,

    // Holding entries for the drain tracker
    input  logic [MISS_DEPTH+3:0] entries_busy,
    input  logic [MISS_DEPTH+3:0] replay_leave,

    // Decided packet at D3
    output logic         allocate,
    output logic [9:0]   decided_message,
    output logic [31:0]  decided_request,
    output logic [23:0]  decided_offset,
    output logic [23:0]  decided_length,
    output logic [15:0]  decided_handle,
    output logic [12:0]  decided_packet_length,
    output logic [6:0]   decided_head,
    output logic [6:0]   decided_beats,
    input  logic [4:0]   entries_used,

    // Write request queue
    input  logic [4:0]   queue_free,
    output logic         push_valid,
    output logic         push_place,
    output logic [26:0]  push_physical,
    output logic [5:0]   push_awlen,

    // Bursts decided and answered
    input  logic [7:0]   burst_count,
    input  logic [7:0]   response_count,

    // Completion queue
    input  logic [4:0]   cpl_free,
    output logic         cpl_push,
    output logic [127:0] cpl_record,

    // Events
    output logic         event_packet,
    output logic         event_duplicate,
    output logic         event_fill_error
);

    localparam int ENTRIES = MISS_DEPTH + 4;

    localparam logic [2:0] OP_NONE   = 3'd0;
    localparam logic [2:0] OP_HEADER = 3'd1;
    localparam logic [2:0] OP_REPLAY = 3'd2;
    localparam logic [2:0] OP_FILL   = 3'd3;
    localparam logic [2:0] OP_CLEAR  = 3'd4;

    // ------------------------------------------------------------------
    // Init and flush sweep
    // ------------------------------------------------------------------

    logic       init_done;
    logic       flush_pending;
    logic [1:0] flush_wait;
    logic       flush_start;

    assign flush_start = flush_pending & (flush_wait == 2'd3) & ingress_quiet & ~sweep_active;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_active  <= 1'b1;
            sweep_init    <= 1'b1;
            sweep_index   <= 8'd0;
            init_done     <= 1'b0;
            flush_pending <= 1'b0;
            flush_wait    <= 2'd0;
        end else begin
            if (sweep_active) begin
                sweep_index <= sweep_index + 8'd1;
                if (sweep_index == 8'd255) begin
                    sweep_active <= 1'b0;
                    sweep_init   <= 1'b0;
                    init_done    <= 1'b1;
                end
            end else if (flush_start) begin
                sweep_active <= 1'b1;
                sweep_index  <= 8'd0;
            end

            // Admission closes first, then headers already taken drain
            if (flush_pulse) begin
                flush_pending <= 1'b1;
                flush_wait    <= 2'd0;
            end else if (flush_start) begin
                flush_pending <= 1'b0;
            end else if (flush_pending & (flush_wait != 2'd3)) begin
                flush_wait    <= flush_wait + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Drain tracker
    // ------------------------------------------------------------------

    logic               clear_accept;
    logic               drain_start;
    logic [ENTRIES-1:0] drain_mask;
    logic [3:0]         drain_window;
    logic               drain_ended;

    assign drain_start = flush_pulse | clear_accept;
    assign drain_ended = (drain_window == 4'd0) & (drain_mask == '0);

    // Entries busy at the start or taken in the next 8 cycles, which covers
    // every header admitted before the start. A start during a drain
    // extends it.
    always_ff @(posedge clk) begin
        if (reset) begin
            drain_mask   <= '0;
            drain_window <= 4'd0;
        end else begin
            if (drain_start | (drain_window != 4'd0)) begin
                drain_mask <= (drain_mask | entries_busy) & ~replay_leave;
            end else begin
                drain_mask <= drain_mask & ~replay_leave;
            end
            if (drain_start) begin
                drain_window <= 4'd8;
            end else if (drain_window != 4'd0) begin
                drain_window <= drain_window - 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Flush status
    // ------------------------------------------------------------------

    logic       flush_draining;
    logic [1:0] flush_settle;
    logic       flush_answering;
    logic [7:0] flush_bursts;
    logic       flush_answered;

    // Replays that entered L1 by the drain end are decided within 3 cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_draining  <= 1'b0;
            flush_settle    <= 2'd0;
            flush_answering <= 1'b0;
        end else if (flush_pulse) begin
            flush_draining  <= 1'b1;
            flush_settle    <= 2'd0;
            flush_answering <= 1'b0;
        end else begin
            if (flush_draining & drain_ended) begin
                flush_draining <= 1'b0;
                flush_settle   <= 2'd3;
            end else if (flush_settle != 2'd0) begin
                flush_settle   <= flush_settle - 2'd1;
            end
            if (flush_settle == 2'd1) begin
                flush_answering <= 1'b1;
            end else if (flush_answered) begin
                flush_answering <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_bursts <= 8'd0;
        end else if (flush_settle == 2'd1) begin
            flush_bursts <= burst_count;
        end
    end

    // Release rule of the completion queue, modulo 256
    assign flush_answered = (8'(response_count - flush_bursts) < 8'd128);

    // Status for the ring
    always_ff @(posedge clk) begin
        if (reset) begin
            status_ready <= 1'b0;
            flushing     <= 1'b0;
        end else begin
            status_ready <= init_done & cfg_valid;
            flushing     <= flush_pending | (sweep_active & ~sweep_init)
                          | flush_draining | (flush_settle != 2'd0) | flush_answering;
        end
    end

    // ------------------------------------------------------------------
    // Clear requests
    // ------------------------------------------------------------------

    logic       clear_draining;
    logic       clear_waiting;
    logic [9:0] clear_id;
    logic       grant_clear;

    // A request that arrives before the one in progress has taken L1
    // replaces it, so that a clear left over from a core reset never
    // blocks the next one
    assign clear_accept = clear_pulse;

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_draining <= 1'b0;
            clear_waiting  <= 1'b0;
        end else if (clear_accept) begin
            clear_draining <= 1'b1;
            clear_waiting  <= 1'b0;
        end else if (clear_draining & drain_ended) begin
            clear_draining <= 1'b0;
            clear_waiting  <= 1'b1;
        end else if (grant_clear) begin
            clear_waiting  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_accept) begin
            clear_id <= clear_message;
        end
    end

    // ------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------

    logic [2:0]  l1_kind;
    logic        l1_credit;
    logic [23:0] l1_offset;
    logic [23:0] l1_length;
    logic [12:0] l1_packet_length;
    logic [6:0]  l1_head;
    logic [6:0]  l1_beats;
    logic        l1_marked;
    logic        l1_error;
    logic [3:0]  l1_tag;

    logic [2:0]  l2_kind;
    logic        l2_credit;
    logic [9:0]  l2_message;
    logic [31:0] l2_request;
    logic [23:0] l2_offset;
    logic [6:0]  l2_head;
    logic [6:0]  l2_beats;
    logic [26:0] l2_physical;
    logic [3:0]  l2_tag;
    logic        l2_error;
    logic        l2_fill_match;

    logic [2:0]  d3_kind;
    logic        d3_credit;
    logic [9:0]  d3_message;
    logic [31:0] d3_request;
    logic [23:0] d3_offset;
    logic [23:0] d3_length;
    logic [15:0] d3_handle;
    logic [12:0] d3_packet_length;
    logic [6:0]  d3_head;
    logic [6:0]  d3_beats;
    logic [26:0] d3_physical;
    logic [5:0]  d3_awlen;
    logic        d3_error;
    logic        d3_clear;
    logic        d3_fill_match;

    // ------------------------------------------------------------------
    // Admission credits
    // ------------------------------------------------------------------

    logic [4:0] undecided;
    logic [5:0] open_headers;
    logic [1:0] replays_in_flight;
    logic       d3_settled;
    logic       l2_settled;
    logic [5:0] entries_claimed;
    logic [5:0] queue_claimed;
    logic [5:0] replay_claimed;
    logic       entry_one;
    logic       entry_two;
    logic       replay_room;

    // Headers taken and not yet decided. The port reports a header one
    // cycle after its handshake, so that one is added here.
    always_ff @(posedge clk) begin
        if (reset) begin
            undecided <= 5'd0;
        end else begin
            undecided <= undecided + 5'(header_taken) - 5'(d3_kind == OP_HEADER) - 5'(header_dropped);
        end
    end

    assign open_headers = 6'(undecided) + 6'(header_taken);

    // Replays and clears, flagged apart from the stage kinds so that no
    // decode lies on the way to the arbitration
    assign replays_in_flight = 2'(l1_credit) + 2'(l2_credit) + 2'(d3_credit);

    // The header in D3 is decided on this edge and the one in L2 on the next,
    // which is the edge of the handshake being allowed. The L2 cache compare
    // takes one holding entry off the claim, so hits flow with MISS_DEPTH
    // entries held.
    assign d3_settled = (d3_kind == OP_HEADER) & (duplicate | cache_hit | d3_fill_match);
    assign l2_settled = (l2_kind == OP_HEADER) & (lookup_hit | l2_fill_match);

    assign entries_claimed = 6'(entries_used) + open_headers - 6'(d3_settled);
    assign entry_one       = l2_settled ? (entries_claimed <= 6'(ENTRIES)) : (entries_claimed < 6'(ENTRIES));
    assign entry_two       = l2_settled ? (entries_claimed < 6'(ENTRIES)) : (entries_claimed + 6'd1 < 6'(ENTRIES));

    // Write and completion queue entries for every undecided header, every
    // replay in flight and a replay or clear that may start now
    assign queue_claimed = open_headers + 6'(replays_in_flight) + 6'(replay_valid | clear_waiting);

    assign room_for_one = entry_one
                        & (6'(queue_free) > queue_claimed)
                        & (6'(cpl_free) > queue_claimed);
    assign room_for_two = entry_two
                        & (6'(queue_free) > queue_claimed + 6'd1)
                        & (6'(cpl_free) > queue_claimed + 6'd1);

    // A replay leaves room for the header that may be taken at the port now
    assign replay_claimed = open_headers + 6'(replays_in_flight) + 6'(port_ready);
    assign replay_room    = (6'(queue_free) > replay_claimed) & (6'(cpl_free) > replay_claimed);

    // ------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------

    logic       header_ok;
    logic       replay_ok;
    logic       fill_ok;
    logic       clear_ok;
    logic       header_first;
    logic       grant_header;
    logic       grant_replay;
    logic       grant_fill;
    logic       last_background;

    assign header_ok = header_valid & ~sweep_active;
    assign replay_ok = replay_valid & replay_room;
    assign fill_ok   = response_valid & response_known & ~flush_pending & ~sweep_active;
    assign clear_ok  = clear_waiting & replay_room & ~sweep_active;

    // Fills, replays and clears leave every other cycle to a waiting header.
    // A clear goes ahead of fills and replays, which a stream of misses
    // can keep up for as long as it lasts.
    assign header_first = header_ok & last_background;
    assign grant_clear  = clear_ok & ~header_first;
    assign grant_fill   = fill_ok & ~clear_ok & ~header_first;
    assign grant_replay = replay_ok & ~clear_ok & ~fill_ok & ~header_first;
    assign grant_header = header_ok & ~grant_fill & ~grant_replay & ~grant_clear;

    assign header_admit    = grant_header;
    assign replay_take     = grant_replay;
    assign response_accept = grant_fill;
    assign response_ready  = grant_fill | (response_valid & ~response_known);

    always_ff @(posedge clk) begin
        if (reset) begin
            last_background <= 1'b0;
            admission_open  <= 1'b0;
        end else begin
            last_background <= grant_fill | grant_replay | grant_clear;
            admission_open  <= cfg_valid & cfg_enable & init_done & ~flush_pending & ~sweep_active;
        end
    end

    // ------------------------------------------------------------------
    // Stage L1
    // ------------------------------------------------------------------

    logic l1_load;
    logic l1_clock;

    assign l1_load = grant_header | grant_replay | grant_fill | grant_clear;

    always_ff @(posedge clk) begin
        if (reset) begin
            l1_credit <= 1'b0;
        end else begin
            l1_credit <= grant_replay | grant_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            l1_kind <= OP_NONE;
        end else if (grant_header) begin
            l1_kind <= OP_HEADER;
        end else if (grant_replay) begin
            l1_kind <= OP_REPLAY;
        end else if (grant_fill) begin
            l1_kind <= OP_FILL;
        end else if (grant_clear) begin
            l1_kind <= OP_CLEAR;
        end else begin
            l1_kind <= OP_NONE;
        end
    end

    clock_gate l1_gate (
        .clk       (clk),
        .enable    (l1_load),
        .scan_en   (scan_en),
        .gated_clk (l1_clock)
    );

    always_ff @(posedge l1_clock) begin
        if (grant_replay) begin
            l1_message       <= replay_message;
            l1_request       <= replay_request;
            l1_offset        <= replay_offset;
            l1_length        <= replay_length;
            l1_handle        <= replay_handle;
            l1_packet_length <= replay_packet_length;
            l1_head          <= replay_head;
            l1_beats         <= replay_beats;
            l1_physical      <= replay_physical;
            l1_error         <= replay_error;
        end else if (grant_fill) begin
            l1_handle        <= response_handle;
            l1_offset        <= {response_page, 21'd0};
            l1_physical      <= response_physical;
            l1_error         <= response_error;
        end else begin
            l1_message       <= header_message;
            l1_request       <= header_request;
            l1_offset        <= header_offset;
            l1_length        <= header_length;
            l1_handle        <= header_handle;
            l1_packet_length <= header_packet_length;
            l1_head          <= header_head;
            l1_beats         <= header_beats;
            l1_error         <= 1'b0;
        end

        // A clear takes the header's other fields, which it never uses.
        // Zero length and handle leave an idle context's record zero.
        if (grant_clear) begin
            l1_message       <= clear_id;
            l1_request       <= 32'd0;
            l1_length        <= 24'd0;
            l1_handle        <= 16'd0;
            l1_packet_length <= 13'd0;
        end

        l1_marked <= response_marked;
        l1_tag    <= response_tag;
    end

    assign l1_page        = l1_offset[23:21];
    assign filter_lookup  = (l1_kind == OP_HEADER);
    assign context_lookup = (l1_kind == OP_HEADER) | (l1_kind == OP_REPLAY) | (l1_kind == OP_CLEAR);
    assign cache_lookup   = (l1_kind == OP_HEADER);
    assign cache_fill     = (l1_kind == OP_FILL) & ~l1_marked & ~l1_error;

    // ------------------------------------------------------------------
    // Stage L2
    // ------------------------------------------------------------------

    logic l2_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            l2_kind   <= OP_NONE;
            l2_credit <= 1'b0;
        end else begin
            l2_kind   <= l1_kind;
            l2_credit <= l1_credit;
        end
    end

    clock_gate l2_gate (
        .clk       (clk),
        .enable    (l1_kind != OP_NONE),
        .scan_en   (scan_en),
        .gated_clk (l2_clock)
    );

    always_ff @(posedge l2_clock) begin
        l2_message       <= l1_message;
        l2_request       <= l1_request;
        l2_offset        <= l1_offset;
        l2_length        <= l1_length;
        l2_handle        <= l1_handle;
        l2_packet_length <= l1_packet_length;
        l2_head          <= l1_head;
        l2_beats         <= l1_beats;
        l2_physical      <= l1_physical;
        l2_tag           <= l1_tag;
        l2_error         <= l1_error;
    end

    // A header that read the cache before a fill's write takes the fill's
    // page. A marked or error fill writes no cache and serves only its own
    // entries.
    assign l2_fill_match = (l2_kind == OP_HEADER) & (l1_kind == OP_FILL) & ~l1_marked & ~l1_error
                         & (l2_handle == l1_handle) & (l2_offset[23:21] == l1_offset[23:21]);

    // Fill at L2
    assign match_valid    = (l2_kind == OP_FILL);
    assign match_tag      = l2_tag;
    assign match_physical = l2_physical;
    assign match_error    = l2_error;

    // ------------------------------------------------------------------
    // Stage D3
    // ------------------------------------------------------------------

    logic        d3_clock;
    logic [11:0] last_byte;

    // Exact in 12 bits, since a packet ends inside its 4 KB block
    assign last_byte = 12'(l2_offset[5:0]) + l2_packet_length[11:0] - 12'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            d3_kind       <= OP_NONE;
            d3_credit     <= 1'b0;
            d3_clear      <= 1'b0;
            d3_fill_match <= 1'b0;
        end else begin
            d3_kind       <= l2_kind;
            d3_credit     <= l2_credit;
            d3_clear      <= (l2_kind == OP_CLEAR);
            d3_fill_match <= l2_fill_match;
        end
    end

    clock_gate d3_gate (
        .clk       (clk),
        .enable    (l2_kind != OP_NONE),
        .scan_en   (scan_en),
        .gated_clk (d3_clock)
    );

    always_ff @(posedge d3_clock) begin
        d3_message       <= l2_message;
        d3_request       <= l2_request;
        d3_offset        <= l2_offset;
        d3_length        <= l2_length;
        d3_handle        <= l2_handle;
        d3_packet_length <= l2_packet_length;
        d3_head          <= l2_head;
        d3_beats         <= l2_beats;
        d3_physical      <= l2_physical;
        d3_awlen         <= 6'(last_byte >> 6);
        d3_error         <= l2_error;
    end

    // Decision
    logic d3_header;
    logic d3_replay;
    logic d3_hit;
    logic counted;
    logic dropped;

    assign d3_header = (d3_kind == OP_HEADER);
    assign d3_replay = (d3_kind == OP_REPLAY);
    assign d3_hit    = cache_hit | d3_fill_match;

    // A replay served by an error response is dropped like a duplicate
    assign counted  = (d3_replay & ~d3_error) | (d3_header & ~duplicate & d3_hit);
    assign dropped  = (d3_header & duplicate) | (d3_replay & d3_error);
    assign allocate = d3_header & ~duplicate & ~d3_hit;

    // A clear writes the idle word through the count path
    assign filter_insert = d3_header & ~duplicate;
    assign count_write   = counted | d3_clear;
    assign context_clear = d3_clear;

    always_comb begin
        if (d3_replay) begin
            push_physical = d3_physical;
        end else if (d3_fill_match) begin
            push_physical = l2_physical;
        end else begin
            push_physical = cache_physical;
        end
    end

    assign push_valid = counted | dropped;
    assign push_place = counted;
    assign push_awlen = d3_awlen;

    assign decided_message       = d3_message;
    assign decided_request       = d3_request;
    assign decided_offset        = d3_offset;
    assign decided_length        = d3_length;
    assign decided_handle        = d3_handle;
    assign decided_packet_length = d3_packet_length;
    assign decided_head          = d3_head;
    assign decided_beats         = d3_beats;

    // Completion record, status 0 for success and 3 for a clear
    assign cpl_push   = count_write & complete;
    assign cpl_record = {44'd0, d3_request, context_handle, context_length, {2{d3_clear}}, d3_message};

    // Events
    assign event_packet     = counted;
    assign event_duplicate  = d3_header & duplicate;
    assign event_fill_error = (response_valid & ~response_known) | (grant_fill & response_error);

endmodule
