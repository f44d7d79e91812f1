// ----------------------------------------------------------------------
// wr_engine.sv  Host write bursts, payload read and rotation
// ----------------------------------------------------------------------

module wr_engine (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [5:0]   max_bursts,

    // Decided packet at D3
    input  logic         push_valid,
    input  logic         push_place,
    input  logic [26:0]  push_physical,
    input  logic [20:0]  push_offset,
    input  logic [6:0]   push_head,
    input  logic [6:0]   push_beats,
    input  logic [12:0]  push_length,
    input  logic [5:0]   push_awlen,
    output logic [4:0]   queue_free,
    output logic [7:0]   burst_count,

    // Payload buffer
    output logic [6:0]   query_slot,
    input  logic         query_present,
    input  logic         query_pad,
    input  logic [6:0]   query_link,
    output logic         read_enable,
    input  logic [511:0] read_data,
    output logic         release_valid,

    // Host write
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

    output logic         burst_done,
    output logic         write_error
);

    localparam int DEPTH = 16;

    // ------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------

    logic [4:0]  write_pointer;
    logic [4:0]  address_pointer;
    logic [4:0]  data_pointer;

    logic        entry_place    [DEPTH];
    logic [26:0] entry_physical [DEPTH];
    logic [20:0] entry_offset   [DEPTH];
    logic [6:0]  entry_head     [DEPTH];
    logic [6:0]  entry_beats    [DEPTH];
    logic [12:0] entry_length   [DEPTH];
    logic [5:0]  entry_awlen    [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : queue
        logic        entry_clock;
        logic        place;
        logic [26:0] physical;
        logic [20:0] offset;
        logic [6:0]  head;
        logic [6:0]  beats;
        logic [12:0] length;
        logic [5:0]  awlen;

        clock_gate entry_gate (
            .clk       (clk),
            .enable    (push_valid & (write_pointer[3:0] == 4'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            place    <= push_place;
            physical <= push_physical;
            offset   <= push_offset;
            head     <= push_head;
            beats    <= push_beats;
            length   <= push_length;
            awlen    <= push_awlen;
        end

        assign entry_place[entry]    = place;
        assign entry_physical[entry] = physical;
        assign entry_offset[entry]   = offset;
        assign entry_head[entry]     = head;
        assign entry_beats[entry]    = beats;
        assign entry_length[entry]   = length;
        assign entry_awlen[entry]    = awlen;
    end

    // Bursts decided so far, for the completion release
    always_ff @(posedge clk) begin
        if (reset) begin
            burst_count <= 8'd0;
        end else if (push_valid & push_place) begin
            burst_count <= burst_count + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Address channel
    // ------------------------------------------------------------------

    logic [3:0]  address_index;
    logic        address_waiting;
    logic        address_skip;
    logic        address_push;
    logic        address_ready;
    logic [5:0]  outstanding;

    assign address_index   = address_pointer[3:0];
    assign address_waiting = (address_pointer != write_pointer);
    assign address_skip    = address_waiting & ~entry_place[address_index];
    assign address_push    = address_waiting & entry_place[address_index]
                           & (outstanding < max_bursts) & address_ready;

    skid_buffer #(
        .WIDTH (56)
    ) address_skid (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset),
        .in_valid  (address_waiting & entry_place[address_index] & (outstanding < max_bursts)),
        .in_ready  (address_ready),
        .in_data   ({entry_physical[address_index], entry_offset[address_index][20:6], 6'd0,
                     2'd0, entry_awlen[address_index]}),
        .out_valid (hw_awvalid),
        .out_ready (hw_awready),
        .out_data  ({hw_awaddr, hw_awlen})
    );

    assign hw_awsize  = 3'd6;
    assign hw_awburst = 2'd1;

    // Bursts counted from the address to the response
    always_ff @(posedge clk) begin
        if (reset) begin
            outstanding <= 6'd0;
        end else begin
            outstanding <= outstanding + 6'(address_push) - 6'(burst_done);
        end
    end

    // ------------------------------------------------------------------
    // Response channel
    // ------------------------------------------------------------------

    logic       response_valid;
    logic [1:0] response_code;

    skid_buffer #(
        .WIDTH (2)
    ) response_skid (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset),
        .in_valid  (hw_bvalid),
        .in_ready  (hw_bready),
        .in_data   (hw_bresp),
        .out_valid (response_valid),
        .out_ready (1'b1),
        .out_data  (response_code)
    );

    assign burst_done  = response_valid;
    assign write_error = response_valid & (response_code != 2'd0);

    // ------------------------------------------------------------------
    // Payload walk, one slot a cycle
    // ------------------------------------------------------------------

    logic        advance;
    logic        walk_busy;
    logic        walk_place;
    logic [6:0]  walk_slot;
    logic [6:0]  walk_beats;
    logic [12:0] walk_remaining;
    logic        walk_extra;
    logic        walk_first;
    logic [5:0]  walk_shift;

    logic        walk_load;
    logic        walk_finish;
    logic [3:0]  data_index;
    logic        beat_issue;
    logic        extra_issue;
    logic        discard_issue;
    logic        last_beat;
    logic [6:0]  byte_count;
    logic [63:0] beat_strb;

    assign data_index = data_pointer[3:0];
    assign query_slot = walk_slot;
    assign last_beat  = (walk_beats == 7'd1);

    assign beat_issue    = walk_busy & walk_place & (walk_beats != 7'd0) & query_present & advance;
    assign extra_issue   = walk_busy & walk_place & (walk_beats == 7'd0) & walk_extra & advance;
    assign discard_issue = walk_busy & ~walk_place & query_present;

    assign walk_finish = (beat_issue & last_beat & ~walk_extra)
                       | extra_issue
                       | (discard_issue & last_beat);
    assign walk_load   = (~walk_busy | walk_finish) & (data_pointer != write_pointer);

    assign read_enable   = beat_issue;
    assign release_valid = beat_issue | discard_issue;

    // Bytes of this beat inside the packet
    assign byte_count = (walk_remaining >= 13'd64) ? 7'd64 : 7'(walk_remaining);

    always_comb begin
        for (int lane = 0; lane < 64; lane++) begin
            beat_strb[lane] = ~query_pad & (7'(lane) < byte_count);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_busy <= 1'b0;
        end else if (walk_load) begin
            walk_busy <= 1'b1;
        end else if (walk_finish) begin
            walk_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_load) begin
            walk_place     <= entry_place[data_index];
            walk_slot      <= entry_head[data_index];
            walk_beats     <= entry_beats[data_index];
            walk_remaining <= entry_length[data_index];
            walk_extra     <= (7'(entry_awlen[data_index]) + 7'd1) != entry_beats[data_index];
            walk_first     <= 1'b1;
            walk_shift     <= entry_offset[data_index][5:0];
        end else begin
            if (beat_issue | discard_issue) begin
                walk_slot      <= query_link;
                walk_beats     <= walk_beats - 7'd1;
                walk_remaining <= walk_remaining - ((walk_remaining >= 13'd64) ? 13'd64 : walk_remaining);
                walk_first     <= 1'b0;
            end
            if (extra_issue) begin
                walk_extra     <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------

    logic [4:0] write_pointer_next;
    logic [4:0] address_pointer_next;
    logic [4:0] data_pointer_next;
    logic [4:0] address_used;
    logic [4:0] data_used;

    assign write_pointer_next   = write_pointer + 5'(push_valid);
    assign address_pointer_next = address_pointer + 5'(address_skip | address_push);
    assign data_pointer_next    = data_pointer + 5'(walk_load);
    assign address_used         = write_pointer_next - address_pointer_next;
    assign data_used            = write_pointer_next - data_pointer_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer   <= 5'd0;
            address_pointer <= 5'd0;
            data_pointer    <= 5'd0;
            queue_free      <= 5'(DEPTH);
        end else begin
            write_pointer   <= write_pointer_next;
            address_pointer <= address_pointer_next;
            data_pointer    <= data_pointer_next;
            queue_free      <= 5'(DEPTH) - ((address_used > data_used) ? address_used : data_used);
        end
    end

    // ------------------------------------------------------------------
    // Data pipeline, advancing while the W buffer has room
    // ------------------------------------------------------------------

    // Read data is registered once before the rotator, so the macro output
    // drives no logic besides a register.
    logic         s1_valid;
    logic         s1_first;
    logic         s1_last;
    logic [5:0]   s1_shift;
    logic [63:0]  s1_strb;

    logic         s2_valid;
    logic         s2_first;
    logic         s2_last;
    logic [5:0]   s2_shift;
    logic [63:0]  s2_strb;
    logic [511:0] s2_data;
    logic         s2_clock;

    logic [511:0] rotated_data;
    logic [63:0]  rotated_strb;
    logic [15:0]  rotated_side;
    logic         rotated_valid;
    logic         rotated_first;
    logic         rotated_last;
    logic [5:0]   rotated_shift;

    logic [511:0] carry_data;
    logic [63:0]  carry_strb;
    logic         carry_clock;
    logic [63:0]  upper_lanes;
    logic [511:0] upper_bits;
    logic [511:0] merged_data;
    logic [63:0]  merged_strb;

    always_ff @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= beat_issue | extra_issue;
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            s1_first <= walk_first & beat_issue;
            s1_last  <= (beat_issue & last_beat & ~walk_extra) | extra_issue;
            s1_shift <= walk_shift;
            s1_strb  <= extra_issue ? 64'd0 : beat_strb;
            s2_first <= s1_first;
            s2_last  <= s1_last;
            s2_shift <= s1_shift;
            s2_strb  <= s1_strb;
        end
    end

    clock_gate s2_gate (
        .clk       (clk),
        .enable    (advance & s1_valid),
        .scan_en   (scan_en),
        .gated_clk (s2_clock)
    );

    always_ff @(posedge s2_clock) begin
        s2_data <= read_data;
    end

    rotator beat_rotator (
        .clk      (clk),
        .reset    (reset),
        .enable   (advance),
        .in_data  (s2_data),
        .in_strb  (s2_strb),
        .in_shift (s2_shift),
        .in_side  ({7'd0, s2_valid, s2_first, s2_last, s2_shift}),
        .out_data (rotated_data),
        .out_strb (rotated_strb),
        .out_side (rotated_side)
    );

    assign rotated_valid = rotated_side[8];
    assign rotated_first = rotated_side[7];
    assign rotated_last  = rotated_side[6];
    assign rotated_shift = rotated_side[5:0];

    // Lanes at or above the shift come from this beat, the rest from the last
    always_comb begin
        for (int lane = 0; lane < 64; lane++) begin
            upper_lanes[lane] = (7'(lane) >= 7'(rotated_shift));
            upper_bits[lane*8 +: 8] = {8{upper_lanes[lane]}};
        end
    end

    assign merged_data = (rotated_data & upper_bits) | (carry_data & ~upper_bits);
    assign merged_strb = (rotated_strb & upper_lanes) | (carry_strb & ~upper_lanes & {64{~rotated_first}});

    clock_gate carry_gate (
        .clk       (clk),
        .enable    (advance & rotated_valid),
        .scan_en   (scan_en),
        .gated_clk (carry_clock)
    );

    always_ff @(posedge carry_clock) begin
        carry_data <= rotated_data;
        carry_strb <= rotated_strb;
    end

    skid_buffer #(
        .WIDTH (576)
    ) data_skid (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset),
        .in_valid  (rotated_valid),
        .in_ready  (advance),
        .in_data   ({merged_data, merged_strb}),
        .out_valid (hw_wvalid),
        .out_ready (hw_wready),
        .out_data  ({hw_wdata, hw_wstrb})
    );

    // hw_wlast must be known from reset on, so it runs in a cleared copy of
    // the data skid that moves in step with it.
    logic last_in_ready;
    logic last_out_valid;

    skid_buffer #(
        .WIDTH      (1),
        .CLEAR_DATA (1'b1)
    ) last_skid (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset),
        .in_valid  (rotated_valid),
        .in_ready  (last_in_ready),
        .in_data   (rotated_last),
        .out_valid (last_out_valid),
        .out_ready (hw_wready),
        .out_data  (hw_wlast)
    );

    logic unused_side;
    assign unused_side = |rotated_side[15:9] | last_in_ready | last_out_valid;

endmodule
