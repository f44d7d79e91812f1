// ----------------------------------------------------------------------
// dup_filter.sv  Duplicate request filter, four ways per set
// ----------------------------------------------------------------------

module dup_filter (
    input  logic        clk,
    input  logic        reset,

    // Init sweep
    input  logic        init_active,
    input  logic [6:0]  init_row,

    // Stage L1
    input  logic        lookup_valid,
    input  logic [31:0] lookup_id,

    // Stage D3
    input  logic        insert,
    output logic        duplicate
);

    // Set word: ways 0 to 3 of {valid, tag}, then the replacement pointer
    localparam int WAY_BITS = 26;
    localparam int SET_BITS = 4 * WAY_BITS + 2;

    logic [6:0]          lookup_set;
    logic [24:0]         lookup_tag;

    logic                read_enable;
    logic [63:0]         read_data_low;
    logic [63:0]         read_data_high;

    logic [6:0]          l2_set;
    logic [24:0]         l2_tag;
    logic                l2_follows_d3;
    logic                l2_use_bypass;

    logic [6:0]          d3_set;
    logic [24:0]         d3_tag;
    logic [SET_BITS-1:0] d3_word;
    logic                d3_duplicate;

    logic [SET_BITS-1:0] bypass_word;

    logic [SET_BITS-1:0] stored_word;
    logic [SET_BITS-1:0] written_word;
    logic [SET_BITS-1:0] current_word;
    logic                stored_hit;
    logic                written_hit;
    logic                bypass_hit;
    logic                select_written;
    logic                current_hit;

    logic                write_enable;
    logic [6:0]          write_row;
    logic [63:0]         write_low;
    logic [63:0]         write_high;

    function automatic logic set_holds(input logic [SET_BITS-1:0] word, input logic [24:0] tag);
        logic found;
        found = 1'b0;
        for (int way = 0; way < 4; way++) begin
            if (word[way*WAY_BITS+25] && word[way*WAY_BITS +: 25] == tag) begin
                found = 1'b1;
            end
        end
        return found;
    endfunction

    function automatic logic [SET_BITS-1:0] set_insert(input logic [SET_BITS-1:0] word, input logic [24:0] tag);
        logic [SET_BITS-1:0] result;
        logic [1:0]          pointer;
        result  = word;
        pointer = word[SET_BITS-1 -: 2];
        for (int way = 0; way < 4; way++) begin
            if (pointer == 2'(way)) begin
                result[way*WAY_BITS +: WAY_BITS] = {1'b1, tag};
            end
        end
        result[SET_BITS-1 -: 2] = pointer + 2'd1;
        return result;
    endfunction

    assign lookup_set = lookup_id[6:0];
    assign lookup_tag = lookup_id[31:7];

    // Word being written at D3
    assign written_word = set_insert(d3_word, d3_tag);

    // Read at L1, never on the edge that writes the same row
    assign read_enable = lookup_valid & ~(insert & (d3_set == lookup_set));

    // L1 to L2
    always_ff @(posedge clk) begin
        if (reset) begin
            l2_use_bypass <= 1'b0;
        end else begin
            l2_use_bypass <= lookup_valid & insert & (d3_set == lookup_set);
        end
    end

    always_ff @(posedge clk) begin
        l2_set        <= lookup_set;
        l2_tag        <= lookup_tag;
        l2_follows_d3 <= (lookup_set == l2_set);
    end

    // L2 set word with both bypasses
    assign stored_word    = {read_data_low[53:52], read_data_high[51:0], read_data_low[51:0]};
    assign select_written = l2_follows_d3 & insert;

    assign stored_hit  = set_holds(stored_word, l2_tag);
    assign written_hit = set_holds(written_word, l2_tag);
    assign bypass_hit  = set_holds(bypass_word, l2_tag);

    always_comb begin
        if (select_written) begin
            current_word = written_word;
            current_hit  = written_hit;
        end else if (l2_use_bypass) begin
            current_word = bypass_word;
            current_hit  = bypass_hit;
        end else begin
            current_word = stored_word;
            current_hit  = stored_hit;
        end
    end

    // L2 to D3
    always_ff @(posedge clk) begin
        d3_set       <= l2_set;
        d3_tag       <= l2_tag;
        d3_word      <= current_word;
        d3_duplicate <= current_hit;
    end

    assign duplicate = d3_duplicate;

    // Second bypass, the word written on the last edge
    always_ff @(posedge clk) begin
        if (insert) begin
            bypass_word <= written_word;
        end
    end

    // Insert or clear
    assign write_enable = init_active | insert;
    assign write_row    = init_active ? init_row : d3_set;
    assign write_low    = init_active ? 64'd0 : {10'd0, written_word[SET_BITS-1 -: 2], written_word[51:0]};
    assign write_high   = init_active ? 64'd0 : {12'd0, written_word[103:52]};

    logic unused_spare;
    assign unused_spare = (|read_data_low[63:54]) | (|read_data_high[63:52]);

    sram_2p128x64 low_ways (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_row),
        .write_data   (write_low),
        .write_mask   ({64{1'b1}}),
        .read_enable  (read_enable),
        .read_addr    (lookup_set),
        .read_data    (read_data_low)
    );

    sram_2p128x64 high_ways (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_row),
        .write_data   (write_high),
        .write_mask   ({64{1'b1}}),
        .read_enable  (read_enable),
        .read_addr    (lookup_set),
        .read_data    (read_data_high)
    );

endmodule
