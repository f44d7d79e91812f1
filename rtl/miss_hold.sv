// ----------------------------------------------------------------------
// miss_hold.sv  Holding entries for translation misses
// ----------------------------------------------------------------------

module miss_hold #(
    parameter int MISS_DEPTH = 8
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Miss decided at D3
    input  logic        allocate,
    input  logic [9:0]  alloc_message,
    input  logic [31:0] alloc_request,
    input  logic [23:0] alloc_offset,
    input  logic [23:0] alloc_length,
    input  logic [15:0] alloc_handle,
    input  logic [12:0] alloc_packet_length,
    input  logic [6:0]  alloc_head,
    input  logic [6:0]  alloc_beats,

    // Response waiting at the port
    input  logic [3:0]  response_tag,
    output logic        response_known,
    output logic [15:0] response_handle,
    output logic [2:0]  response_page,
    output logic        response_marked,
    input  logic        response_accept,

    // Fill at L2
    input  logic        match_valid,
    input  logic [3:0]  match_tag,
    input  logic [26:0] match_physical,
    input  logic        match_error,

    // Replay into L1
    output logic        replay_valid,
    output logic [9:0]  replay_message,
    output logic [31:0] replay_request,
    output logic [23:0] replay_offset,
    output logic [23:0] replay_length,
    output logic [15:0] replay_handle,
    output logic [12:0] replay_packet_length,
    output logic [6:0]  replay_head,
    output logic [6:0]  replay_beats,
    output logic [26:0] replay_physical,
    output logic        replay_error,
    input  logic        replay_take,

    // Entry state for the drain tracker
    output logic [MISS_DEPTH+3:0] entries_busy,
    output logic [MISS_DEPTH+3:0] replay_leave,

    // Flush marks every request still waiting
    input  logic        flush_mark,

    // Miss request port
    output logic        miss_req_valid,
    input  logic        miss_req_ready,
    output logic [15:0] miss_req_handle,
    output logic [2:0]  miss_req_page,
    output logic [3:0]  miss_req_tag,

    output logic [4:0]  entries_used,
    output logic        request_sent
);

    localparam int ENTRIES     = MISS_DEPTH + 4;
    localparam int RECORD_BITS = 133;

    // Entry state
    logic [ENTRIES-1:0] busy;
    logic [ENTRIES-1:0] ready;
    logic [ENTRIES-1:0] requester;
    logic [ENTRIES-1:0] pending;
    logic [ENTRIES-1:0] sent;
    logic [ENTRIES-1:0] marked;
    logic [3:0]         request_tag [ENTRIES];
    logic [26:0]        physical    [ENTRIES];
    logic [ENTRIES-1:0] failed;
    logic [RECORD_BITS-1:0] record  [ENTRIES];
    logic [ENTRIES-1:0] older       [ENTRIES];

    logic [RECORD_BITS-1:0] alloc_record;
    logic [18:0]        alloc_key;
    logic [ENTRIES-1:0] free_pick;
    logic [ENTRIES-1:0] merge_hit;
    logic [3:0]         merge_index;
    logic               merge;

    logic [ENTRIES-1:0] replay_pick;
    logic [RECORD_BITS-1:0] replay_record;

    logic [ENTRIES-1:0] request_pick;
    logic               request_push;
    logic               request_ready;
    logic [22:0]        request_data;

    logic [ENTRIES-1:0] filled;
    logic [ENTRIES-1:0] response_select;

    // Record layout
    assign alloc_record = {alloc_message, alloc_request, alloc_offset, alloc_length,
                           alloc_handle, alloc_packet_length, alloc_head, alloc_beats};
    assign alloc_key    = {alloc_handle, alloc_offset[23:21]};

    // Key is the handle and offset[23:21] of the record
    logic [18:0] entry_key [ENTRIES];

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_key[entry] = {record[entry][42:27], record[entry][90:88]};
        end
    end

    // Free entry, lowest first
    always_comb begin
        free_pick = '0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (!busy[entry]) begin
                free_pick        = '0;
                free_pick[entry] = 1'b1;
            end
        end
    end

    // Unmarked request already waiting on this key. A marked request may
    // carry a page from before the flush, so a later miss sends its own.
    // A miss also sends its own when the request is answered in this cycle,
    // because the answer readies the waiting entries on this edge and would
    // leave the new one waiting for good. Only an error response gets here,
    // since a fill joins the header that would merge.
    always_comb begin
        merge_index = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            merge_hit[entry] = busy[entry] & ~ready[entry] & requester[entry] & ~marked[entry]
                             & ~(match_valid & (match_tag == 4'(entry)))
                             & (entry_key[entry] == alloc_key);
            if (merge_hit[entry]) begin
                merge_index = merge_index | 4'(entry);
            end
        end
    end

    assign merge = |merge_hit;

    // Fill gives its page to every entry waiting on the tag
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            filled[entry] = match_valid & busy[entry] & ~ready[entry] & (request_tag[entry] == match_tag);
        end
    end

    // Oldest ready entry replays first
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            replay_pick[entry] = ready[entry] & ~|(ready & older[entry]);
        end
    end

    always_comb begin
        replay_record   = '0;
        replay_physical = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            replay_record   = replay_record   | (record[entry]   & {RECORD_BITS{replay_pick[entry]}});
            replay_physical = replay_physical | (physical[entry] & {27{replay_pick[entry]}});
        end
    end

    assign replay_error = |(failed & replay_pick);
    assign replay_leave = replay_pick & {ENTRIES{replay_take}};
    assign entries_busy = busy;

    assign replay_valid = |ready;
    assign {replay_message, replay_request, replay_offset, replay_length,
            replay_handle, replay_packet_length, replay_head, replay_beats} = replay_record;

    // Response lookup by tag
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            response_select[entry] = (response_tag == 4'(entry));
        end
    end

    always_comb begin
        response_known  = 1'b0;
        response_marked = 1'b0;
        {response_handle, response_page} = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (response_select[entry]) begin
                response_known  = busy[entry] & ~ready[entry] & requester[entry] & sent[entry];
                response_marked = marked[entry];
                {response_handle, response_page} = entry_key[entry];
            end
        end
    end

    // Request to send, lowest first
    always_comb begin
        request_pick = '0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (pending[entry]) begin
                request_pick        = '0;
                request_pick[entry] = 1'b1;
            end
        end
    end

    always_comb begin
        request_data = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (request_pick[entry]) begin
                request_data = {entry_key[entry], 4'(entry)};
            end
        end
    end

    assign request_push = (|pending) & request_ready;
    assign request_sent = request_push;

    skid_buffer #(
        .WIDTH (23)
    ) request_skid (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset),
        .in_valid  (|pending),
        .in_ready  (request_ready),
        .in_data   (request_data),
        .out_valid (miss_req_valid),
        .out_ready (miss_req_ready),
        .out_data  ({miss_req_handle, miss_req_page, miss_req_tag})
    );

    // Entry update
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
        logic                   take;
        logic                   leave;
        logic                   record_clock;
        logic [RECORD_BITS-1:0] record_value;
        logic [3:0]             tag_value;

        assign take  = allocate & free_pick[entry];
        assign leave = replay_take & replay_pick[entry];

        always_ff @(posedge clk) begin
            if (reset) begin
                busy[entry]      <= 1'b0;
                ready[entry]     <= 1'b0;
                requester[entry] <= 1'b0;
                pending[entry]   <= 1'b0;
                sent[entry]      <= 1'b0;
                marked[entry]    <= 1'b0;
            end else if (take) begin
                busy[entry]      <= 1'b1;
                ready[entry]     <= 1'b0;
                requester[entry] <= ~merge;
                pending[entry]   <= ~merge;
                sent[entry]      <= 1'b0;
                marked[entry]    <= 1'b0;
            end else begin
                if (leave) begin
                    busy[entry]  <= 1'b0;
                    ready[entry] <= 1'b0;
                end else if (filled[entry]) begin
                    ready[entry] <= 1'b1;
                end
                if (request_push & request_pick[entry]) begin
                    pending[entry] <= 1'b0;
                    sent[entry]    <= 1'b1;
                end else if (response_accept & response_select[entry]) begin
                    sent[entry]    <= 1'b0;
                end
                if (flush_mark & busy[entry] & ~ready[entry] & requester[entry]) begin
                    marked[entry]  <= 1'b1;
                end
            end
        end

        // Entries allocated before this one
        always_ff @(posedge clk) begin
            if (take) begin
                older[entry] <= busy;
            end else if (allocate) begin
                older[entry] <= older[entry] & ~free_pick;
            end
        end

        // Packet record
        clock_gate record_gate (
            .clk       (clk),
            .enable    (take),
            .scan_en   (scan_en),
            .gated_clk (record_clock)
        );

        always_ff @(posedge record_clock) begin
            record_value <= alloc_record;
            tag_value    <= merge ? merge_index : 4'(entry);
        end

        assign record[entry]      = record_value;
        assign request_tag[entry] = tag_value;

        always_ff @(posedge clk) begin
            if (filled[entry]) begin
                physical[entry] <= match_physical;
                failed[entry]   <= match_error;
            end
        end
    end

    // Occupancy
    always_ff @(posedge clk) begin
        if (reset) begin
            entries_used <= '0;
        end else begin
            entries_used <= entries_used + 5'(allocate) - 5'(replay_take);
        end
    end

endmodule
