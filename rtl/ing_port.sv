// ----------------------------------------------------------------------
// ing_port.sv  Ingress register, beat split and length rules
// ----------------------------------------------------------------------

module ing_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Ingress AXI4-Stream
    input  logic         ing_tvalid,
    output logic         ing_tready,
    input  logic [511:0] ing_tdata,
    input  logic         ing_tlast,
    input  logic [159:0] ing_tuser,

    // Admission, decided before the handshake of a first beat
    input  logic         admission_open,
    input  logic         room_for_one,
    input  logic         room_for_two,
    output logic         header_taken,
    output logic         header_dropped,
    output logic         ingress_quiet,

    // Header at I0
    output logic         header_valid,
    output logic [9:0]   header_message,
    output logic [31:0]  header_request,
    output logic [23:0]  header_offset,
    output logic [23:0]  header_length,
    output logic [15:0]  header_handle,
    output logic [12:0]  header_packet_length,
    output logic [6:0]   header_head,
    output logic [6:0]   header_beats,
    input  logic         header_admit,

    // Payload buffer
    output logic         write_valid,
    output logic [6:0]   write_slot,
    output logic [511:0] write_data,
    output logic         write_pad,
    output logic [6:0]   write_link,
    input  logic         alloc_valid,
    input  logic [6:0]   alloc_slot,
    output logic         alloc_take,
    input  logic         slot_release,

    // Errors
    output logic         malformed_error,
    output logic         length_error
);

    localparam logic [1:0] MODE_HEADER  = 2'd0;
    localparam logic [1:0] MODE_BODY    = 2'd1;
    localparam logic [1:0] MODE_PAD     = 2'd2;
    localparam logic [1:0] MODE_DISCARD = 2'd3;

    // ------------------------------------------------------------------
    // Two-entry input register
    // ------------------------------------------------------------------

    logic         head_valid;
    logic [511:0] head_data;
    logic         head_last;
    logic [159:0] head_user;
    logic         spare_valid;
    logic [511:0] spare_data;
    logic         spare_last;
    logic [159:0] spare_user;

    logic         port_take;
    logic         head_pop;
    logic         head_open;
    logic         head_load;
    logic         spare_load;
    logic         spare_valid_next;
    logic         port_in_packet;
    logic         port_in_packet_next;
    logic         head_clock;
    logic         spare_clock;
    logic         ready_next;

    assign port_take  = ing_tvalid & ing_tready;
    assign head_open  = ~head_valid | head_pop;
    assign head_load  = head_open & (spare_valid | port_take);
    assign spare_load = port_take & ~(head_open & ~spare_valid);

    assign spare_valid_next    = head_open ? (spare_valid & port_take) : (spare_valid | port_take);
    assign port_in_packet_next = port_take ? ~ing_tlast : port_in_packet;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid     <= 1'b0;
            spare_valid    <= 1'b0;
            port_in_packet <= 1'b0;
            ing_tready     <= 1'b0;
        end else begin
            if (head_open) begin
                head_valid <= spare_valid | port_take;
            end
            spare_valid    <= spare_valid_next;
            port_in_packet <= port_in_packet_next;
            ing_tready     <= ready_next;
        end
    end

    clock_gate head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clock)
    );

    clock_gate spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .scan_en   (scan_en),
        .gated_clk (spare_clock)
    );

    always_ff @(posedge head_clock) begin
        if (spare_valid) begin
            head_data <= spare_data;
            head_last <= spare_last;
            head_user <= spare_user;
        end else begin
            head_data <= ing_tdata;
            head_last <= ing_tlast;
            head_user <= ing_tuser;
        end
    end

    always_ff @(posedge spare_clock) begin
        spare_data <= ing_tdata;
        spare_last <= ing_tlast;
        spare_user <= ing_tuser;
    end

    // ------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------

    logic [13:0] block_end;
    logic        malformed;
    logic        oversize;

    assign header_message       = head_user[9:0];
    assign header_request       = head_user[41:10];
    assign header_offset        = head_user[65:42];
    assign header_length        = head_user[89:66];
    assign header_handle        = head_user[105:90];
    assign header_packet_length = head_user[118:106];

    // Well formed: 1 to 4096 bytes inside one 4 KB block, message not empty
    assign block_end = 14'(header_offset[11:0]) + 14'(header_packet_length);
    assign malformed = (header_packet_length == 13'd0) | (block_end > 14'd4096) | (header_length == 24'd0);
    assign oversize  = header_packet_length[12] & (|header_packet_length[11:0]);

    assign header_beats = header_packet_length[12:6] + 7'(header_packet_length[5:0] != 6'd0);

    // ------------------------------------------------------------------
    // Beat handling
    // ------------------------------------------------------------------

    logic [1:0] mode;
    logic [6:0] beats_left;
    logic       current_valid;
    logic [6:0] current_slot;
    logic       at_header;
    logic       final_beat;
    logic       write_room;
    logic       body_write;
    logic       pad_write;
    logic [6:0] beats_after;

    assign at_header  = head_valid & (mode == MODE_HEADER);
    assign final_beat = (mode == MODE_HEADER) ? (header_beats == 7'd1) : (beats_left == 7'd1);
    assign write_room = current_valid & (alloc_valid | final_beat);

    // Slots and credits were reserved at the handshake
    assign header_valid = at_header & ~malformed & write_room;
    assign header_head  = current_slot;

    assign body_write = head_valid & (mode == MODE_BODY) & write_room;
    assign pad_write  = (mode == MODE_PAD) & write_room;

    assign write_valid = header_admit | body_write | pad_write;
    assign write_slot  = current_slot;
    assign write_data  = head_data;
    assign write_pad   = pad_write;
    assign write_link  = alloc_slot;
    assign alloc_take  = (write_valid | ~current_valid) & alloc_valid;

    assign head_pop = header_admit
                    | body_write
                    | (at_header & malformed)
                    | (head_valid & (mode == MODE_DISCARD));

    assign beats_after = ((mode == MODE_HEADER) ? header_beats : beats_left) - 7'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            mode            <= MODE_HEADER;
            beats_left      <= 7'd0;
            malformed_error <= 1'b0;
            length_error    <= 1'b0;
        end else begin
            malformed_error <= 1'b0;
            length_error    <= 1'b0;
            if (at_header & malformed) begin
                malformed_error <= 1'b1;
                mode            <= head_last ? MODE_HEADER : MODE_DISCARD;
            end else if (header_admit | body_write) begin
                beats_left <= beats_after;
                if (head_last & (beats_after != 7'd0)) begin
                    mode         <= MODE_PAD;
                    length_error <= 1'b1;
                end else if (~head_last & (beats_after == 7'd0)) begin
                    mode         <= MODE_DISCARD;
                    length_error <= 1'b1;
                end else if (head_last) begin
                    mode         <= MODE_HEADER;
                end else begin
                    mode         <= MODE_BODY;
                end
            end else if (pad_write) begin
                beats_left <= beats_after;
                if (beats_after == 7'd0) begin
                    mode <= MODE_HEADER;
                end
            end else if (head_valid & (mode == MODE_DISCARD) & head_last) begin
                mode <= MODE_HEADER;
            end
        end
    end

    // Slot in hand for the next beat
    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
        end else if (write_valid | ~current_valid) begin
            current_valid <= alloc_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_take) begin
            current_slot <= alloc_slot;
        end
    end

    // ------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------

    logic [12:0] offered_length;
    logic        offered_oversize;
    logic        offered_multiple;
    logic        offered_fits;
    logic        first_take;
    logic        taken_fresh;
    logic [12:0] port_length;
    logic        port_oversize;
    logic [6:0]  port_beats;
    logic [6:0]  port_count;
    logic [6:0]  refund_beats;
    logic [7:0]  slot_free;
    logic        slot_short;
    logic [7:0]  slot_spare;
    logic        slot_plenty;
    logic        slot_ample;
    logic        next_fits;
    logic        pad_start;
    logic        pad_hold;
    logic        pad_hold_next;
    logic        head_idle;

    assign first_take     = port_take & ~port_in_packet;
    assign header_taken   = taken_fresh;
    assign header_dropped = at_header & malformed;

    // Length of the last header taken, and beats taken of its packet
    always_ff @(posedge clk) begin
        if (reset) begin
            taken_fresh <= 1'b0;
        end else begin
            taken_fresh <= first_take;
        end
    end

    always_ff @(posedge clk) begin
        if (first_take) begin
            port_length <= offered_length;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            port_count <= 7'd0;
        end else if (first_take) begin
            port_count <= 7'd1;
        end else if (port_take & (port_count != 7'd127)) begin
            port_count <= port_count + 7'd1;
        end
    end

    // Slots of a header, none for a malformed length above 4 KB
    assign port_oversize = port_length[12] & (|port_length[11:0]);
    assign port_beats    = port_oversize ? 7'd0 : port_length[12:6] + 7'(port_length[5:0] != 6'd0);

    // Slots not promised to a packet. A malformed header gives its slots
    // back at I0.
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_free    <= 8'd128;
            refund_beats <= 7'd0;
        end else begin
            slot_free    <= slot_free - (taken_fresh ? 8'(port_beats) : 8'd0) + 8'(refund_beats) + 8'(slot_release);
            refund_beats <= (header_dropped & ~oversize) ? header_beats : 7'd0;
        end
    end

    // The header taken on the last edge has at most two beats wherever a
    // first beat may follow it (more would be a body beat or padding), so
    // two slots stand in for its count until it comes off.
    assign slot_short  = taken_fresh & (slot_free < 8'd2);
    assign slot_spare  = slot_short ? 8'd0 : slot_free - (taken_fresh ? 8'd2 : 8'd0);
    assign slot_plenty = (slot_spare >= 8'd64);
    assign slot_ample  = (slot_spare >= 8'd65);

    // Header waiting at the port. Below 64 free slots it fits only with a
    // length under 4 KB, so six bits of the beat count are compared.
    assign offered_length   = ing_tuser[118:106];
    assign offered_oversize = offered_length[12] & (|offered_length[11:0]);
    assign offered_multiple = ~offered_oversize & ((|offered_length[12:7]) | (offered_length[6] & (|offered_length[5:0])));

    always_comb begin
        if (offered_oversize | slot_plenty) begin
            offered_fits = 1'b1;
        end else if (offered_length[12]) begin
            offered_fits = 1'b0;
        end else if (offered_length[5:0] != 6'd0) begin
            offered_fits = offered_length[11:6] < slot_spare[5:0];
        end else begin
            offered_fits = offered_length[11:6] <= slot_spare[5:0];
        end
    end

    // No first beat is taken while a short packet is padded, so the next
    // header does not wait behind the pad beats.
    assign pad_start     = port_take & ing_tlast
                         & (port_in_packet ? (8'(port_count) + 8'd1 < 8'(port_beats)) : offered_multiple);
    assign head_idle     = (mode == MODE_HEADER) & ~head_valid;
    assign pad_hold_next = pad_start | (pad_hold & ~head_idle);

    always_ff @(posedge clk) begin
        if (reset) begin
            pad_hold <= 1'b0;
        end else begin
            pad_hold <= pad_hold_next;
        end
    end

    // Ready is registered, so it looks one beat ahead. A first beat may
    // come next, and a header taken now without padding has one beat at
    // most while the next one may be a largest packet.
    always_comb begin
        if (first_take) begin
            next_fits = room_for_two & slot_ample;
        end else if (port_take) begin
            next_fits = room_for_one & slot_plenty;
        end else if (ing_tvalid & ~port_in_packet) begin
            next_fits = room_for_one & offered_fits;
        end else begin
            next_fits = room_for_one & slot_plenty;
        end
    end

    assign ready_next = ~spare_valid_next & (port_in_packet_next | (admission_open & ~pad_hold_next & next_fits));

    assign ingress_quiet = ~at_header & ~spare_valid;

    logic unused_user;
    assign unused_user = |head_user[159:119];

endmodule
