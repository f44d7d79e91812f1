// ----------------------------------------------------------------------
// cpl_queue.sv  Completions held until their bursts are answered
// ----------------------------------------------------------------------

module cpl_queue #(
    parameter int DEPTH = 16
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         reset,

    input  logic         push_valid,
    input  logic [127:0] push_record,
    input  logic [7:0]   push_burst_count,
    input  logic         burst_done,
    output logic [4:0]   free_entries,
    output logic [7:0]   done_count,

    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [127:0] cpl_data
);

    // The head register and the output skid hold records too, so the
    // store needs one entry less than DEPTH when the skid is empty.
    localparam int SLOTS       = DEPTH - 1;
    localparam int INDEX_WIDTH = $clog2(SLOTS);
    localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

    logic [127:0]           record_store [SLOTS];
    logic [7:0]             stamp_store  [SLOTS];
    logic [INDEX_WIDTH-1:0] write_index;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [COUNT_WIDTH-1:0] store_count;
    logic                   store_empty;
    logic                   store_push;
    logic                   store_pop;

    logic                   head_valid;
    logic [127:0]           head_record;
    logic [7:0]             head_stamp;
    logic                   head_load;
    logic                   head_release;

    logic                   stamp_reached;
    logic                   skid_ready;

    // Write responses seen
    always_ff @(posedge clk) begin
        if (reset) begin
            done_count <= '0;
        end else if (burst_done) begin
            done_count <= done_count + 8'd1;
        end
    end

    // Release rule, modulo 256
    assign stamp_reached = (8'(done_count - head_stamp) < 8'd128);
    assign head_release  = head_valid & stamp_reached & skid_ready;
    assign head_load     = ~head_valid | head_release;

    assign store_empty = (store_count == '0);
    assign store_pop   = head_load & ~store_empty;
    assign store_push  = push_valid & ~(head_load & store_empty);

    // Record store. A record stays for many cycles, so each slot is
    // clocked through a gate of its own, opened by the push that writes it
    for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
        logic         slot_clock;
        logic [127:0] record;
        logic [7:0]   stamp;

        clock_gate slot_gate (
            .clk       (clk),
            .enable    (store_push & (write_index == INDEX_WIDTH'(slot))),
            .scan_en   (scan_en),
            .gated_clk (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            record <= push_record;
            stamp  <= push_burst_count;
        end

        assign record_store[slot] = record;
        assign stamp_store[slot]  = stamp;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_index <= '0;
            read_index  <= '0;
            store_count <= '0;
        end else begin
            if (store_push) begin
                write_index <= (write_index == INDEX_WIDTH'(SLOTS - 1)) ? '0 : write_index + 1'b1;
            end
            if (store_pop) begin
                read_index <= (read_index == INDEX_WIDTH'(SLOTS - 1)) ? '0 : read_index + 1'b1;
            end
            store_count <= store_count + COUNT_WIDTH'(store_push) - COUNT_WIDTH'(store_pop);
        end
    end

    // Head of queue
    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= ~store_empty | push_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (store_pop) begin
            head_record <= record_store[read_index];
            head_stamp  <= stamp_store[read_index];
        end else if (head_load & push_valid) begin
            head_record <= push_record;
            head_stamp  <= push_burst_count;
        end
    end

    // Free entries, the output skid counted as used
    always_ff @(posedge clk) begin
        if (reset) begin
            free_entries <= 5'(DEPTH);
        end else begin
            free_entries <= free_entries - 5'(push_valid) + 5'(cpl_valid & cpl_ready);
        end
    end

    // Output port
    skid_buffer #(
        .WIDTH (128)
    ) output_skid (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset),
        .in_valid  (head_release),
        .in_ready  (skid_ready),
        .in_data   (head_record),
        .out_valid (cpl_valid),
        .out_ready (cpl_ready),
        .out_data  (cpl_data)
    );

endmodule
