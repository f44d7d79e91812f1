// ----------------------------------------------------------------------
// ctx_table.sv  Message context table and count update
// ----------------------------------------------------------------------

module ctx_table (
    input  logic        clk,
    input  logic        reset,

    // Init sweep
    input  logic        init_active,
    input  logic [6:0]  init_row,

    // Stage L1
    input  logic        lookup_valid,
    input  logic [9:0]  lookup_message,

    // Stage L2, header fields of the packet
    input  logic [12:0] packet_length,
    input  logic [23:0] header_length,
    input  logic [15:0] header_handle,

    // Stage D3
    input  logic        count_write,
    input  logic        clear,
    output logic        complete,
    output logic [23:0] message_length,
    output logic [15:0] buffer_handle
);

    // Context word: count 63:40, length 39:16, handle 15:0
    logic [7:0]   bank_select;
    logic [7:0]   read_enable;
    logic [63:0]  read_data [8];

    logic [9:0]   l2_message;
    logic [7:0]   l2_bank;
    logic         l2_follows_d3;
    logic         l2_use_bypass;

    logic [9:0]   d3_message;
    logic [23:0]  d3_count;
    logic [23:0]  d3_length;
    logic [15:0]  d3_handle;

    logic [63:0]  bypass_word;

    logic         count_low_set;
    logic         written_count_low;

    logic [63:0]  stored_word;
    logic [63:0]  written_word;
    logic [63:0]  current_word;
    logic         idle;
    logic [23:0]  new_count;
    logic         count_reached;

    logic         same_row_written;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_select[bank] = (lookup_message[2:0] == 3'(bank));
        end
    end

    // Read at L1, never on the edge that writes the same row
    assign same_row_written = count_write & (d3_message == lookup_message);
    assign read_enable      = {8{lookup_valid & ~same_row_written}} & bank_select;

    // L1 to L2
    always_ff @(posedge clk) begin
        if (reset) begin
            l2_use_bypass <= 1'b0;
        end else begin
            l2_use_bypass <= lookup_valid & same_row_written;
        end
    end

    always_ff @(posedge clk) begin
        l2_message    <= lookup_message;
        l2_bank       <= bank_select;
        l2_follows_d3 <= (lookup_message == l2_message);
    end

    // L2 bank select and bypasses
    always_comb begin
        stored_word = '0;
        for (int bank = 0; bank < 8; bank++) begin
            stored_word = stored_word | (read_data[bank] & {64{l2_bank[bank]}});
        end
    end

    // Count bit 0 passes a kept OR whose other input is tied low by a tie
    // pair of its own, so that a metal-only change can set that bit
    // without a new gate on the count loop
    metal_tie #(
        .VALUE (1'b0)
    ) count_low_tie (
        .value (count_low_set)
    );

    metal_or count_low_hook (
        .data  (d3_count[0]),
        .set   (count_low_set),
        .value (written_count_low)
    );

    // A clear is masked in ahead of the select rather than through
    // complete, so the compare still drives the select directly
    assign written_word = count_reached ? 64'd0 : ({d3_count[23:1], written_count_low, d3_length, d3_handle} & {64{~clear}});

    always_comb begin
        if (l2_follows_d3 & count_write) begin
            current_word = written_word;
        end else if (l2_use_bypass) begin
            current_word = bypass_word;
        end else begin
            current_word = stored_word;
        end
    end

    // Count update
    assign idle      = (current_word[63:16] == 48'd0);
    assign new_count = current_word[63:40] + 24'(packet_length);

    // L2 to D3
    always_ff @(posedge clk) begin
        d3_message <= l2_message;
        d3_count   <= new_count;
        d3_length  <= idle ? header_length : current_word[39:16];
        d3_handle  <= idle ? header_handle : current_word[15:0];
    end

    // Completion compare, forced by a clear
    assign count_reached  = (d3_count == d3_length);
    assign complete       = count_reached | clear;
    assign message_length = d3_length;
    assign buffer_handle  = d3_handle;

    // Second bypass, the word written on the last edge
    always_ff @(posedge clk) begin
        if (count_write) begin
            bypass_word <= written_word;
        end
    end

    // Banks
    for (genvar bank = 0; bank < 8; bank++) begin : banks
        logic        write_enable;
        logic [6:0]  write_row;
        logic [63:0] write_data;

        assign write_enable = init_active | (count_write & (d3_message[2:0] == 3'(bank)));
        assign write_row    = init_active ? init_row : d3_message[9:3];
        assign write_data   = init_active ? 64'd0 : written_word;

        sram_2p128x64 context_bank (
            .clk          (clk),
            .write_enable (write_enable),
            .write_addr   (write_row),
            .write_data   (write_data),
            .write_mask   ({64{1'b1}}),
            .read_enable  (read_enable[bank]),
            .read_addr    (lookup_message[9:3]),
            .read_data    (read_data[bank])
        );
    end

endmodule
