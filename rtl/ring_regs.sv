// ----------------------------------------------------------------------
// ring_regs.sv  Ring frames and registers, ring clock domain
// ----------------------------------------------------------------------

module ring_regs #(
    parameter logic [31:0] ID_VALUE = 32'h5250_0001
) (
    input  logic         clk,
    input  logic         reset,

    // Ring frames
    input  logic         in_valid,
    input  logic [47:0]  in_data,
    output logic         out_valid,
    output logic [47:0]  out_data,

    // Configuration to the core
    output logic         config_request,
    input  logic         config_acknowledge,
    output logic [22:0]  config_data,
    input  logic         core_notice,

    // Status from the core
    input  logic         status_request,
    output logic         status_acknowledge,
    input  logic [209:0] status_data
);

    // Register addresses
    localparam logic [7:0] ADDRESS_ID          = 8'h00;
    localparam logic [7:0] ADDRESS_CTRL        = 8'h01;
    localparam logic [7:0] ADDRESS_FLUSH       = 8'h02;
    localparam logic [7:0] ADDRESS_STATUS      = 8'h03;
    localparam logic [7:0] ADDRESS_PACKETS     = 8'h04;
    localparam logic [7:0] ADDRESS_DUPLICATES  = 8'h05;
    localparam logic [7:0] ADDRESS_MISSES      = 8'h06;
    localparam logic [7:0] ADDRESS_COMPLETIONS = 8'h07;
    localparam logic [7:0] ADDRESS_ERRORS_A    = 8'h08;
    localparam logic [7:0] ADDRESS_ERRORS_B    = 8'h09;
    localparam logic [7:0] ADDRESS_CLEAR       = 8'h0A;

    logic        frame_write;
    logic        frame_done;
    logic [5:0]  frame_hops;
    logic [7:0]  frame_address;
    logic        execute;
    logic [31:0] read_value;
    logic [47:0] next_frame;

    logic        control_enable;
    logic [5:0]  control_max_bursts;
    logic [5:0]  mapped_max_bursts;
    logic        control_write;
    logic        flush_write;
    logic [3:0]  flush_pending;
    logic        clear_write;
    logic        clear_pending;
    logic [9:0]  clear_message;
    logic        config_load;
    logic        notice_sync;
    logic        notice_seen;
    logic        notice_start;

    logic [209:0] status_mirror;
    logic         status_capture;

    // The ID register's revision bits, each from tie cells of its own
    logic [15:0]  revision;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : revision_bits
        metal_tie #(
            .VALUE (ID_VALUE[bit_index])
        ) tie (
            .value (revision[bit_index])
        );
    end

    // Frame fields
    assign frame_write   = in_data[47];
    assign frame_done    = in_data[46];
    assign frame_hops    = in_data[45:40];
    assign frame_address = in_data[39:32];

    assign execute       = in_valid & ~frame_done & (frame_hops == 6'd0);
    assign control_write = execute & frame_write & (frame_address == ADDRESS_CTRL);
    assign flush_write   = execute & frame_write & (frame_address == ADDRESS_FLUSH);
    assign clear_write   = execute & frame_write & (frame_address == ADDRESS_CLEAR);

    // Register reads
    always_comb begin
        case (frame_address)
            ADDRESS_ID:          read_value = {ID_VALUE[31:16], revision};
            ADDRESS_CTRL:        read_value = {18'd0, control_max_bursts, 7'd0, control_enable};
            ADDRESS_STATUS:      read_value = {status_mirror[209:194], 14'd0, status_mirror[1:0]};
            ADDRESS_PACKETS:     read_value = status_mirror[33:2];
            ADDRESS_DUPLICATES:  read_value = status_mirror[65:34];
            ADDRESS_MISSES:      read_value = status_mirror[97:66];
            ADDRESS_COMPLETIONS: read_value = status_mirror[129:98];
            ADDRESS_ERRORS_A:    read_value = status_mirror[161:130];
            ADDRESS_ERRORS_B:    read_value = status_mirror[193:162];
            default:             read_value = 32'd0;
        endcase
    end

    // Outgoing frame
    always_comb begin
        next_frame = in_data;
        if (~frame_done) begin
            if (frame_hops != 6'd0) begin
                next_frame[45:40] = frame_hops - 6'd1;
            end else begin
                next_frame[46] = 1'b1;
                if (~frame_write) begin
                    next_frame[31:0] = read_value;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= next_frame;
    end

    // CTRL
    always_ff @(posedge clk) begin
        if (reset) begin
            control_enable     <= 1'b1;
            control_max_bursts <= 6'd32;
        end else if (control_write) begin
            control_enable     <= in_data[0];
            control_max_bursts <= in_data[13:8];
        end
    end

    assign mapped_max_bursts = (control_max_bursts == 6'd0 || control_max_bursts > 6'd32) ? 6'd32 : control_max_bursts;

    // Core reset notice. Writes not yet sent when the notice arrives are
    // dropped, and transfers loaded from then on are marked as current.
    synchronizer #(
        .WIDTH (1)
    ) notice_synchronizer (
        .clk      (clk),
        .async_in (core_notice),
        .sync_out (notice_sync)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            notice_seen <= 1'b1;
        end else begin
            notice_seen <= notice_sync;
        end
    end

    assign notice_start = notice_sync & ~notice_seen;

    // FLUSH writes not yet sent, saturating
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_pending <= 4'd0;
        end else if (config_load | notice_start) begin
            flush_pending <= {3'd0, flush_write};
        end else if (flush_write & (flush_pending != 4'd15)) begin
            flush_pending <= flush_pending + 4'd1;
        end
    end

    // CLEAR write not yet sent. A later write replaces an unsent one.
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_pending <= 1'b0;
            clear_message <= 10'd0;
        end else begin
            if (config_load | notice_start) begin
                clear_pending <= clear_write;
            end else if (clear_write) begin
                clear_pending <= 1'b1;
            end
            if (clear_write) begin
                clear_message <= in_data[9:0];
            end
        end
    end

    // Configuration crossing, refreshed continuously
    cdc_send config_send (
        .clk         (clk),
        .reset       (reset),
        .load        (config_load),
        .request     (config_request),
        .acknowledge (config_acknowledge)
    );

    // Held while the request is up, so it has no reset
    always_ff @(posedge clk) begin
        if (config_load) begin
            config_data <= {notice_seen, clear_message, clear_pending, flush_pending, mapped_max_bursts, control_enable};
        end
    end

    // Status crossing
    cdc_receive status_receive (
        .clk         (clk),
        .reset       (reset),
        .request     (status_request),
        .acknowledge (status_acknowledge),
        .capture     (status_capture)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            status_mirror <= '0;
        end else if (status_capture) begin
            status_mirror <= status_data;
        end
    end

endmodule
