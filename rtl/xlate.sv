// ----------------------------------------------------------------------
// xlate.sv  Translation cache, four ways of 256 sets
// ----------------------------------------------------------------------

module xlate (
    input  logic        clk,
    input  logic        reset,

    // Init and flush sweep
    input  logic        sweep_active,
    input  logic [7:0]  sweep_index,

    // Stage L1, a lookup or a fill
    input  logic        lookup_valid,
    input  logic        fill_write,
    input  logic [15:0] key_handle,
    input  logic [2:0]  key_page,
    input  logic [26:0] fill_physical,

    // Stage L2, compare only
    output logic        lookup_hit,

    // Stage D3
    output logic        hit,
    output logic [26:0] physical
);

    // Way word: valid 46, key 45:27, physical page 26:0
    logic [7:0]  set_index;
    logic [18:0] key;
    logic [1:0]  victim;
    logic [63:0] fill_word;

    logic [63:0] read_data [4];
    logic [18:0] l2_key;
    logic [3:0]  way_hit;
    logic [26:0] way_physical;

    assign key       = {key_handle, key_page};
    assign set_index = {key_handle[4:0], key_page};
    assign fill_word = {17'd0, 1'b1, key, fill_physical};

    // Round-robin victim for the whole cache
    always_ff @(posedge clk) begin
        if (reset) begin
            victim <= 2'd0;
        end else if (fill_write) begin
            victim <= victim + 2'd1;
        end
    end

    // Ways
    for (genvar way = 0; way < 4; way++) begin : ways
        logic       way_write;
        logic       way_enable;

        assign way_write  = sweep_active | (fill_write & (victim == 2'(way)));
        assign way_enable = way_write | lookup_valid;

        sram_1p256x64 cache_way (
            .clk          (clk),
            .enable       (way_enable),
            .write_enable (way_write),
            .addr         (sweep_active ? sweep_index : set_index),
            .write_data   (sweep_active ? 64'd0 : fill_word),
            .read_data    (read_data[way])
        );
    end

    // L2 compare
    always_ff @(posedge clk) begin
        l2_key <= key;
    end

    always_comb begin
        way_physical = '0;
        for (int way = 0; way < 4; way++) begin
            way_hit[way] = read_data[way][46] & (read_data[way][45:27] == l2_key);
            way_physical = way_physical | (read_data[way][26:0] & {27{way_hit[way]}});
        end
    end

    assign lookup_hit = |way_hit;

    // L2 to D3
    always_ff @(posedge clk) begin
        hit      <= lookup_hit;
        physical <= way_physical;
    end

    logic unused_read;
    always_comb begin
        unused_read = 1'b0;
        for (int way = 0; way < 4; way++) begin
            unused_read = unused_read | (|read_data[way][63:47]);
        end
    end

endmodule
