diff --git a/rtl/ctx_table.sv b/rtl/ctx_table.sv
index 706d74a..837b0c8 100644
--- a/rtl/ctx_table.sv
+++ b/rtl/ctx_table.sv
@@ -15,6 +15,8 @@ module ctx_table (
     input  logic [9:0]  lookup_message,
 
     // Stage L2, header fields of the packet
+    input  logic [23:0] packet_offset,
+    input  logic [11:0] packet_last_byte,
     input  logic [12:0] packet_length,
     input  logic [23:0] header_length,
     input  logic [15:0] header_handle,
@@ -23,6 +25,8 @@ module ctx_table (
     input  logic        count_write,
     input  logic        clear,
     output logic        complete,
+    output logic        overrun,
+    output logic        errored,
     output logic [23:0] message_length,
     output logic [15:0] buffer_handle
 );
@@ -41,6 +45,8 @@ module ctx_table (
     logic [23:0]  d3_count;
     logic [23:0]  d3_length;
     logic [15:0]  d3_handle;
+    logic         d3_overrun;
+    logic         d3_errored;
 
     logic [63:0]  bypass_word;
 
@@ -54,6 +60,10 @@ module ctx_table (
     logic [23:0]  new_count;
     logic         count_reached;
 
+    logic [23:0]  last_byte;
+    logic         past_stored;
+    logic         past_header;
+
     logic         same_row_written;
 
     always_comb begin
@@ -105,8 +115,10 @@ module ctx_table (
     );
 
     // A clear is masked in ahead of the select rather than through
-    // complete, so the compare still drives the select directly
-    assign written_word = count_reached ? 64'd0 : ({d3_count[23:1], written_count_low, d3_length, d3_handle} & {64{~clear}});
+    // complete, so the compare still drives the select directly. An
+    // overrun leaves the errored word, length 0 with the new count.
+    assign written_word = count_reached ? 64'd0 : ({d3_count[23:1], written_count_low, d3_length & {24{~d3_overrun}},
+                                                    d3_handle} & {64{~clear}});
 
     always_comb begin
         if (l2_follows_d3 & count_write) begin
@@ -122,6 +134,13 @@ module ctx_table (
     assign idle      = (current_word[63:16] == 48'd0);
     assign new_count = current_word[63:40] + 24'(packet_length);
 
+    // Overrun check. The packet ends inside its 4 KB block, so the low 12
+    // bits of its last byte come from a 12-bit add in L1. Both lengths are
+    // compared, to keep the idle select out of the compare.
+    assign last_byte   = {packet_offset[23:12], packet_last_byte};
+    assign past_stored = (last_byte >= current_word[39:16]);
+    assign past_header = (last_byte >= header_length);
+
     // L2 to D3
     always_ff @(posedge clk) begin
         d3_message <= l2_message;
@@ -130,9 +149,23 @@ module ctx_table (
         d3_handle  <= idle ? header_handle : current_word[15:0];
     end
 
-    // Completion compare, forced by a clear
-    assign count_reached  = (d3_count == d3_length);
-    assign complete       = count_reached | clear;
+    // Overrun and errored context, whose length is 0 and count not zero
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            d3_overrun <= 1'b0;
+            d3_errored <= 1'b0;
+        end else begin
+            d3_overrun <= idle ? past_header : past_stored;
+            d3_errored <= ~idle & (current_word[39:16] == 24'd0);
+        end
+    end
+
+    // Completion compare, forced by a clear or an overrun. An overrun that
+    // also reaches the length still writes the errored word.
+    assign count_reached  = (d3_count == d3_length) & ~d3_overrun;
+    assign complete       = count_reached | clear | d3_overrun;
+    assign overrun        = d3_overrun;
+    assign errored        = d3_errored;
     assign message_length = d3_length;
     assign buffer_handle  = d3_handle;
 
diff --git a/rtl/hdr_pipe.sv b/rtl/hdr_pipe.sv
index 355afd9..eef3176 100644
--- a/rtl/hdr_pipe.sv
+++ b/rtl/hdr_pipe.sv
@@ -17,6 +17,7 @@ module hdr_pipe #(
     input  logic [9:0]   clear_message,
     output logic         status_ready,
     output logic         flushing,
+    output logic         overrun_seen,
 
     // Init and flush sweep
     output logic         sweep_active,
@@ -56,6 +57,8 @@ module hdr_pipe #(
     output logic [26:0]  l1_physical,
 
     // Stage L2 to the context table
+    output logic [23:0]  l2_offset,
+    output logic [11:0]  l2_last_byte,
     output logic [12:0]  l2_packet_length,
     output logic [23:0]  l2_length,
     output logic [15:0]  l2_handle,
@@ -66,6 +69,8 @@ module hdr_pipe #(
     output logic         count_write,
     output logic         context_clear,
     input  logic         complete,
+    input  logic         overrun,
+    input  logic         errored,
     input  logic [23:0]  context_length,
     input  logic [15:0]  context_handle,
     input  logic         lookup_hit,
@@ -337,7 +342,6 @@ module hdr_pipe #(
     logic        l2_credit;
     logic [9:0]  l2_message;
     logic [31:0] l2_request;
-    logic [23:0] l2_offset;
     logic [6:0]  l2_head;
     logic [6:0]  l2_beats;
     logic [26:0] l2_physical;
@@ -576,6 +580,7 @@ module hdr_pipe #(
         l2_message       <= l1_message;
         l2_request       <= l1_request;
         l2_offset        <= l1_offset;
+        l2_last_byte     <= l1_offset[11:0] + l1_packet_length[11:0] - 12'd1;
         l2_length        <= l1_length;
         l2_handle        <= l1_handle;
         l2_packet_length <= l1_packet_length;
@@ -647,6 +652,7 @@ module hdr_pipe #(
     logic d3_header;
     logic d3_replay;
     logic d3_hit;
+    logic countable;
     logic counted;
     logic dropped;
 
@@ -654,14 +660,17 @@ module hdr_pipe #(
     assign d3_replay = (d3_kind == OP_REPLAY);
     assign d3_hit    = cache_hit | d3_fill_match;
 
-    // A replay served by an error response is dropped like a duplicate
-    assign counted  = (d3_replay & ~d3_error) | (d3_header & ~duplicate & d3_hit);
-    assign dropped  = (d3_header & duplicate) | (d3_replay & d3_error);
-    assign allocate = d3_header & ~duplicate & ~d3_hit;
+    // A replay served by an error response is dropped like a duplicate,
+    // and so is an overrun or a packet of an errored context
+    assign countable = (d3_replay & ~d3_error) | (d3_header & ~duplicate & d3_hit);
+    assign counted   = countable & ~overrun;
+    assign dropped   = (d3_header & duplicate) | (d3_replay & d3_error) | (countable & overrun);
+    assign allocate  = d3_header & ~duplicate & ~d3_hit;
 
-    // A clear writes the idle word through the count path
+    // A clear writes the idle word through the count path, and an overrun
+    // the errored word. A packet of an errored context writes nothing.
     assign filter_insert = d3_header & ~duplicate;
-    assign count_write   = counted | d3_clear;
+    assign count_write   = (countable & ~errored) | d3_clear;
     assign context_clear = d3_clear;
 
     always_comb begin
@@ -687,9 +696,19 @@ module hdr_pipe #(
     assign decided_head          = d3_head;
     assign decided_beats         = d3_beats;
 
-    // Completion record, status 0 for success and 3 for a clear
+    // Completion record, status 0 for success, 1 for an overrun and 3 for
+    // a clear
     assign cpl_push   = count_write & complete;
-    assign cpl_record = {44'd0, d3_request, context_handle, context_length, {2{d3_clear}}, d3_message};
+    assign cpl_record = {44'd0, d3_request, context_handle, context_length, d3_clear, d3_clear | overrun, d3_message};
+
+    // STATUS.OVERRUN, held until a core reset
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            overrun_seen <= 1'b0;
+        end else begin
+            overrun_seen <= overrun_seen | (countable & overrun);
+        end
+    end
 
     // Events
     assign event_packet     = counted;
diff --git a/rtl/rxpe.sv b/rtl/rxpe.sv
index b0db42c..f8abf0a 100644
--- a/rtl/rxpe.sv
+++ b/rtl/rxpe.sv
@@ -94,6 +94,7 @@ module rxpe #(
     logic [9:0]   clear_message;
     logic         status_ready;
     logic         flushing;
+    logic         overrun_seen;
 
     logic         sweep_active;
     logic         sweep_init;
@@ -141,6 +142,8 @@ module rxpe #(
     logic [15:0]  l1_handle;
     logic [2:0]   l1_page;
     logic [26:0]  l1_physical;
+    logic [23:0]  l2_offset;
+    logic [11:0]  l2_last_byte;
     logic [12:0]  l2_packet_length;
     logic [23:0]  l2_length;
     logic [15:0]  l2_handle;
@@ -150,6 +153,8 @@ module rxpe #(
     logic         duplicate;
     logic         count_write;
     logic         complete;
+    logic         overrun;
+    logic         errored;
     logic [23:0]  context_length;
     logic [15:0]  context_handle;
     logic         lookup_hit;
@@ -309,6 +314,7 @@ module rxpe #(
         .clear_message         (clear_message),
         .status_ready          (status_ready),
         .flushing              (flushing),
+        .overrun_seen          (overrun_seen),
         .sweep_active          (sweep_active),
         .sweep_init            (sweep_init),
         .sweep_index           (sweep_index),
@@ -338,6 +344,8 @@ module rxpe #(
         .l1_handle             (l1_handle),
         .l1_page               (l1_page),
         .l1_physical           (l1_physical),
+        .l2_offset             (l2_offset),
+        .l2_last_byte          (l2_last_byte),
         .l2_packet_length      (l2_packet_length),
         .l2_length             (l2_length),
         .l2_handle             (l2_handle),
@@ -346,6 +354,8 @@ module rxpe #(
         .duplicate             (duplicate),
         .count_write           (count_write),
         .complete              (complete),
+        .overrun               (overrun),
+        .errored               (errored),
         .context_length        (context_length),
         .context_handle        (context_handle),
         .lookup_hit            (lookup_hit),
@@ -422,12 +432,16 @@ module rxpe #(
         .init_row       (sweep_index[6:0]),
         .lookup_valid   (context_lookup),
         .lookup_message (l1_message),
+        .packet_offset  (l2_offset),
+        .packet_last_byte (l2_last_byte),
         .packet_length  (l2_packet_length),
         .header_length  (l2_length),
         .header_handle  (l2_handle),
         .count_write    (count_write),
         .clear          (context_clear),
         .complete       (complete),
+        .overrun        (overrun),
+        .errored        (errored),
         .message_length (context_length),
         .buffer_handle  (context_handle)
     );
@@ -620,7 +634,8 @@ module rxpe #(
         .clear_message   (clear_message),
         .stat_ready      (status_ready),
         .stat_flushing   (flushing),
-        .stat_reserved   (16'd0),
+        // STATUS bit 17 tells software that this revision checks overruns
+        .stat_reserved   ({14'd0, 1'b1, overrun_seen}),
         .cnt_packets     (counter_packets),
         .cnt_duplicates  (counter_duplicates),
         .cnt_misses      (counter_misses),
