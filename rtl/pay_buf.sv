// ----------------------------------------------------------------------
// pay_buf.sv  Payload buffer of 128 beat slots
// ----------------------------------------------------------------------

module pay_buf (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Beat from ingress
    input  logic         write_valid,
    input  logic [6:0]   write_slot,
    input  logic [511:0] write_data,
    input  logic         write_pad,
    input  logic [6:0]   write_link,

    // Next free slot
    output logic         alloc_valid,
    output logic [6:0]   alloc_slot,
    input  logic         alloc_take,

    // Walk of a packet's slots
    input  logic [6:0]   query_slot,
    output logic         query_present,
    output logic         query_pad,
    output logic [6:0]   query_link,
    input  logic         read_enable,
    output logic [511:0] read_data,
    input  logic         release_valid
);

    // ------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------

    logic         stored_valid;
    logic [6:0]   stored_slot;
    logic         stored_pad;
    logic [6:0]   stored_link;
    logic [511:0] stored_data;
    logic         stored_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            stored_valid <= 1'b0;
        end else begin
            stored_valid <= write_valid;
        end
    end

    clock_gate write_gate (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (stored_clock)
    );

    always_ff @(posedge stored_clock) begin
        stored_slot <= write_slot;
        stored_pad  <= write_pad;
        stored_link <= write_link;
        stored_data <= write_data;
    end

    // ------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------

    logic [127:0] free;
    logic [127:0] present;
    logic [127:0] pad;
    logic [6:0]   link [128];

    logic [127:0] release_onehot;
    logic [127:0] stored_onehot;
    logic [127:0] pick_onehot;
    logic [6:0]   pick_index;
    logic         pick_any;
    logic         pick_load;

    always_comb begin
        for (int slot = 0; slot < 128; slot++) begin
            release_onehot[slot] = release_valid & (query_slot == 7'(slot));
            stored_onehot[slot]  = stored_valid & (stored_slot == 7'(slot));
        end
    end

    // Lowest free slot, found in groups of eight
    logic [15:0] group_any;
    logic [3:0]  group_index;
    logic [7:0]  group_bits;
    logic [2:0]  member_index;

    always_comb begin
        for (int group = 0; group < 16; group++) begin
            group_any[group] = |free[group*8 +: 8];
        end
        group_index = '0;
        for (int group = 15; group >= 0; group--) begin
            if (group_any[group]) begin
                group_index = 4'(group);
            end
        end
        group_bits   = free[group_index*8 +: 8];
        member_index = '0;
        for (int member = 7; member >= 0; member--) begin
            if (group_bits[member]) begin
                member_index = 3'(member);
            end
        end
    end

    assign pick_any   = |group_any;
    assign pick_index = {group_index, member_index};

    // Two slots are picked ahead, so a take steers only the shift below
    // and the search depends on registers alone.
    logic       spare_valid;
    logic [6:0] spare_slot;

    assign pick_load = ~spare_valid & pick_any;

    always_comb begin
        for (int slot = 0; slot < 128; slot++) begin
            pick_onehot[slot] = pick_load & (pick_index == 7'(slot));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free        <= {128{1'b1}};
            present     <= '0;
            alloc_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            free    <= (free & ~pick_onehot) | release_onehot;
            present <= (present | stored_onehot) & ~release_onehot;
            if (~alloc_valid | alloc_take) begin
                alloc_valid <= spare_valid | pick_load;
                spare_valid <= spare_valid & pick_load;
            end else begin
                spare_valid <= spare_valid | pick_load;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~alloc_valid | alloc_take) begin
            alloc_slot <= spare_valid ? spare_slot : pick_index;
        end
        if (pick_load & alloc_valid & ~alloc_take) begin
            spare_slot <= pick_index;
        end
    end

    // Links and padding marks, written with the beat
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 128; slot++) begin
            if (stored_onehot[slot]) begin
                pad[slot]  <= stored_pad;
                link[slot] <= stored_link;
            end
        end
    end

    assign query_present = present[query_slot];
    assign query_pad     = pad[query_slot];
    assign query_link    = link[query_slot];

    // ------------------------------------------------------------------
    // Macros, one 64-bit lane each
    // ------------------------------------------------------------------

    for (genvar lane = 0; lane < 8; lane++) begin : lanes
        sram_2p128x64 payload_lane (
            .clk          (clk),
            .write_enable (stored_valid & ~stored_pad),
            .write_addr   (stored_slot),
            .write_data   (stored_data[lane*64 +: 64]),
            .write_mask   ({64{1'b1}}),
            .read_enable  (read_enable),
            .read_addr    (query_slot),
            .read_data    (read_data[lane*64 +: 64])
        );
    end

endmodule
