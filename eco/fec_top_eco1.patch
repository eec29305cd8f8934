diff -ruN a/model/fec_model.sv b/model/fec_model.sv
--- a/model/fec_model.sv
+++ b/model/fec_model.sv
@@ -139,6 +139,20 @@
     int          open_kind;
     burst_t      open_burst;
 
+    // Discard counts, and the values that they have held
+    typedef struct {
+        realtime    start;
+        logic [7:0] discarded;
+        logic [7:0] unframed;
+    } count_entry_t;
+
+    logic [7:0]   discarded_count;
+    logic [7:0]   unframed_count;
+    logic [7:0]   discarded_before;
+    logic [7:0]   unframed_before;
+    count_entry_t count_history [$];
+    realtime      last_clk_time;
+
     // Burst buffer
     localparam int SLOT_FREE = 0;
     localparam int SLOT_WRITING = 1;
@@ -225,6 +239,7 @@
             channel = int'(beat[29:24]);
             if (channel >= CHANNELS || !config_table[channel].configured) begin
                 open_kind = OPEN_DISCARDED;
+                discarded_count++;
             end else begin
                 open_burst = '0;
                 open_burst.serial = serial;
@@ -239,6 +254,7 @@
                 open_kind = OPEN_STORED;
             end
         end else if (open_kind == OPEN_NONE) begin
+            unframed_count++;
             return;
         end
 
@@ -565,6 +581,23 @@
         end
     endtask
 
+    // A new entry whenever a count changes, kept for 20 us, long enough for any ring window
+    task automatic record_counts();
+        count_entry_t entry;
+        int last;
+        last = count_history.size() - 1;
+        if (last >= 0 && count_history[last].discarded == discarded_count && count_history[last].unframed == unframed_count) begin
+            return;
+        end
+        entry.start = $realtime;
+        entry.discarded = discarded_count;
+        entry.unframed = unframed_count;
+        count_history.push_back(entry);
+        while (count_history.size() > 2 && count_history[1].start < $realtime - 20000.0) begin
+            void'(count_history.pop_front());
+        end
+    endtask
+
     // Core reset: every unit and the configuration
     task automatic core_reset();
         port_full = 1'b0;
@@ -597,6 +630,11 @@
         for (int c = 0; c < CHANNELS; c++) begin
             config_table[c] = '0;
         end
+        discarded_count = 8'd0;
+        unframed_count = 8'd0;
+        discarded_before = 8'd0;
+        unframed_before = 8'd0;
+        record_counts();
         update_outputs();
     endtask
 
@@ -669,10 +707,12 @@
 
     // Register ring: segment and command
     // The crossing delay is the design's own within the 5-cycle answer, so these ages only place the
-    // model's execution inside that window. The bench never looks up a channel while its write is in flight.
+    // model's execution inside that window. The bench looks up a channel while its write is in flight only
+    // after it has measured the design's executing edge and handed it in (adopt_execute_edges).
     localparam int RING_REQUEST_AGE = 2;
     localparam int RING_RESPONSE_AGE = 4;
     localparam int RING_IDLE_AGE = 6;
+    localparam int RING_ANSWER_LIMIT = 5;
 
     logic [31:0] ring_segment;
     logic        ring_sync1;
@@ -688,6 +728,8 @@
     bit          ring_executed;
     bit          ring_cancel;
     logic [31:0] ring_response;
+    int          ring_execute_edges;
+    longint      ring_update_edge;
 
     // Outcomes that the specification leaves open, which the bench may adopt
     bit          alternate_valid;
@@ -699,6 +741,13 @@
     int          ambiguous_channel;
     channel_t    ambiguous_value;
 
+    // A read of channel 63 may take the counts at any clk edge from the update to the latest response,
+    // 5 ring cycles after it, so the bench accepts every pair that stood in that window
+    bit          count_window_valid;
+    realtime     count_window_start;
+    realtime     count_window_edge;
+    realtime     count_window_cut;
+
     function automatic logic [31:0] ring_word(input logic [1:0] status, input int channel, input channel_t value);
         return {status, 6'(channel), value.n, value.t, value.depth, value.trials, value.configured};
     endfunction
@@ -731,11 +780,22 @@
         return value;
     endfunction
 
+    function automatic bit count_read(input logic [31:0] command);
+        return command[31:30] == 2'd2 && command[29:24] == 6'd63;
+    endfunction
+
+    function automatic logic [31:0] count_word(input logic [7:0] discarded, input logic [7:0] unframed);
+        return {2'd1, 6'd63, discarded, 5'd0, unframed, 3'd0};
+    endfunction
+
     // Response of a command against a given channel value, and the value it leaves
     function automatic logic [31:0] command_response(input logic [31:0] command, input channel_t present, output channel_t updated);
         int channel;
         channel = int'(command[29:24]);
         updated = present;
+        if (count_read(command)) begin
+            return count_word(discarded_before, unframed_before);
+        end
         if (channel >= CHANNELS) begin
             return ring_word(2'd2, channel, '0);
         end
@@ -817,9 +877,12 @@
     task automatic ring_step();
         if (ring_busy) begin
             ring_age++;
-            if (ring_age == RING_REQUEST_AGE) begin
+            if (ring_age == RING_REQUEST_AGE && ring_execute_edges == 0) begin
                 ring_request = 1'b1;
             end
+            if (ring_age == RING_ANSWER_LIMIT) begin
+                count_window_edge = last_clk_time;
+            end
             if (ring_age == RING_RESPONSE_AGE) begin
                 if (!ring_executed) begin
                     ring_response = cancelled_word(ring_command);
@@ -836,30 +899,70 @@
             ring_age = 0;
             ring_command = ring_segment;
             ring_update_time = $realtime;
+            ring_update_edge = edge_count;
             ring_old_value = (int'(ring_segment[29:24]) < CHANNELS) ? config_table[int'(ring_segment[29:24])] : channel_t'('0);
             ring_request = 1'b0;
             ring_executed = 1'b0;
             ring_cancel = !core_active();
             alternate_valid = 1'b0;
             alternate_sets = 1'b0;
+            count_window_valid = count_read(ring_segment);
+            count_window_start = $realtime;
+            count_window_edge = -1.0;
+            count_window_cut = -1.0;
         end
         if (ring_shift) begin
             ring_segment = {ring_segment[30:0], ring_si};
         end
     endtask
 
+    // Whether a pair of counts stood just before some clk edge of the window. Entry i stands from its
+    // start to the next entry's start. A core reset in the window ends it, because a read that has not
+    // executed by then is cancelled.
+    function automatic bit counts_held(input logic [7:0] discarded, input logic [7:0] unframed);
+        realtime limit;
+        bit held;
+        limit = (count_window_edge >= 0.0) ? count_window_edge : last_clk_time;
+        if (count_window_cut >= 0.0 && count_window_cut < limit) begin
+            limit = count_window_cut;
+        end
+        held = 1'b0;
+        for (int i = 0; i < count_history.size(); i++) begin
+            if (count_history[i].start < limit
+                && (i == count_history.size() - 1 || count_history[i+1].start > count_window_start)
+                && count_history[i].discarded == discarded && count_history[i].unframed == unframed) begin
+                held = 1'b1;
+            end
+        end
+        return held;
+    endfunction
+
+    // Executing edge as clk edges after the update edge, which the bench measures on a read of 63.
+    // Zero returns to the model's own ages.
+    function automatic void adopt_execute_edges(input int edges);
+        ring_execute_edges = edges;
+    endfunction
+
     // The bench hands in every response it shifts out. An open outcome is adopted when the design chose it.
     function automatic bit ring_check(input logic [31:0] expected, input logic [31:0] observed);
         bit matched;
-        matched = (observed == expected);
-        if (!matched && alternate_valid && observed == alternate_word) begin
-            matched = 1'b1;
-            if (alternate_sets) begin
-                config_table[alternate_channel] = alternate_value;
+        bit done_allowed;
+        if (count_window_valid && expected[29:24] == 6'd63 && observed[31:30] == 2'd1) begin
+            done_allowed = expected[31:30] == 2'd1 || (alternate_valid && alternate_word[31:30] == 2'd1);
+            matched = done_allowed && observed == count_word(observed[23:16], observed[10:3])
+                      && counts_held(observed[23:16], observed[10:3]);
+        end else begin
+            matched = (observed == expected);
+            if (!matched && alternate_valid && observed == alternate_word) begin
+                matched = 1'b1;
+                if (alternate_sets) begin
+                    config_table[alternate_channel] = alternate_value;
+                end
             end
         end
         alternate_valid = 1'b0;
         alternate_sets = 1'b0;
+        count_window_valid = 1'b0;
         return matched;
     endfunction
 
@@ -899,6 +1002,7 @@
         ring_executed = 1'b1;
         alternate_valid = 1'b0;
         alternate_sets = 1'b0;
+        count_window_valid = 1'b0;
     end
 
     assign ring_so = ring_segment[31];
@@ -906,6 +1010,9 @@
     // Core clock domain
     always @(posedge clk) begin
         edge_count++;
+        last_clk_time = $realtime;
+        discarded_before = discarded_count;
+        unframed_before = unframed_count;
         // The lanes take the synchronized reset, which rises just after the edge that releases the core
         lane_reset_n = core_active();
         if (!rst_n) begin
@@ -924,6 +1031,10 @@
         if (ring_request && !ring_executed) begin
             ring_execute();
         end
+        if (ring_busy && !ring_executed && ring_execute_edges > 0 && edge_count == ring_update_edge + ring_execute_edges) begin
+            ring_execute();
+        end
+        record_counts();
         update_outputs();
     end
 
@@ -935,6 +1046,9 @@
         if (ring_busy && !ring_executed) begin
             ring_cancel = 1'b1;
         end
+        if (count_window_valid && count_window_cut < 0.0) begin
+            count_window_cut = $realtime;
+        end
         ambiguous_valid = 1'b0;
         core_reset();
     end
@@ -960,9 +1074,13 @@
         ring_executed = 1'b1;
         ring_cancel = 1'b0;
         ring_response = 32'd0;
+        ring_execute_edges = 0;
+        ring_update_edge = 0;
         alternate_valid = 1'b0;
         alternate_sets = 1'b0;
         ambiguous_valid = 1'b0;
+        count_window_valid = 1'b0;
+        last_clk_time = 0.0;
         head = '0;
         core_reset();
     end
diff -ruN a/rtl/fec_config.v b/rtl/fec_config.v
--- a/rtl/fec_config.v
+++ b/rtl/fec_config.v
@@ -17,6 +17,9 @@
     output wire [7:0]  lookup_depth,
     output wire [1:0]  lookup_trials,
 
+    input  wire [7:0]  discarded_count,
+    input  wire [7:0]  unframed_count,
+
     input  wire        ring_alive,
     input  wire        request,
     input  wire [30:0] command,
@@ -179,13 +182,19 @@
     // Response, loaded only at the executing edge
     wire [23:0] ring_fields = table_fields[24 * copy_channel +: 24];
     wire        done_write = copy_write & legal;
-    wire        refused = copy_write ? ~legal : (copy_channel >= 6'd48);
+    wire        counts_read = ~copy_write & (copy_channel == 6'd63);
+    wire        refused = copy_write ? ~legal : ((copy_channel >= 6'd48) & ~counts_read);
     wire [23:0] answer_fields = done_write ? write_fields : ring_fields;
 
+    // A read of channel 63 puts the discard counts in the n and depth fields.
+    // Its other fields come from the table, which reads zero there.
+    wire [7:0]  answer_length = counts_read ? discarded_count : answer_fields[7:0];
+    wire [7:0]  answer_depth = counts_read ? unframed_count : answer_fields[20:13];
+
     // Ring order: n, T, I, trial count, configured
     always @(posedge clk) begin
         if ((state == EXECUTE) & ring_running) begin
-            response <= {refused, answer_fields[7:0], answer_fields[12:8], answer_fields[20:13], answer_fields[22:21], answer_fields[23]};
+            response <= {refused, answer_length, answer_fields[12:8], answer_depth, answer_fields[22:21], answer_fields[23]};
         end
     end
 
diff -ruN a/rtl/fec_input.v b/rtl/fec_input.v
--- a/rtl/fec_input.v
+++ b/rtl/fec_input.v
@@ -36,7 +36,10 @@
     output reg  [11:0] slot_channel,
     output reg  [13:0] slot_tag,
     output reg  [27:0] slot_received,
-    output reg  [3:0]  slot_fault
+    output reg  [3:0]  slot_fault,
+
+    output reg  [7:0]  discarded_count,
+    output reg  [7:0]  unframed_count
 );
 
     localparam FREE = 2'd0;
@@ -355,5 +358,33 @@
             end
         end
     end
+
+    // Discard counts
+    // A discarded burst is held open to its end, so that its later beats are
+    // not counted as unframed.
+    reg discarding;
+
+    wire discard_start = start & ~lookup_configured;
+    wire unframed = processed & ~beat_first & ~active & ~discarding;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            discarding <= 1'b0;
+            discarded_count <= 8'd0;
+            unframed_count <= 8'd0;
+        end else begin
+            if (start) begin
+                discarding <= ~lookup_configured & ~beat_last;
+            end else if (processed & beat_last) begin
+                discarding <= 1'b0;
+            end
+            if (discard_start) begin
+                discarded_count <= discarded_count + 8'd1;
+            end
+            if (unframed) begin
+                unframed_count <= unframed_count + 8'd1;
+            end
+        end
+    end
 
 endmodule
diff -ruN a/rtl/fec_top.v b/rtl/fec_top.v
--- a/rtl/fec_top.v
+++ b/rtl/fec_top.v
@@ -51,6 +51,9 @@
     wire [7:0]  lookup_depth;
     wire [1:0]  lookup_trials;
 
+    wire [7:0]  discarded_count;
+    wire [7:0]  unframed_count;
+
     wire        ring_request;
     wire [30:0] ring_command;
     wire        ring_acknowledge;
@@ -66,6 +69,8 @@
         .lookup_t          (lookup_t),
         .lookup_depth      (lookup_depth),
         .lookup_trials     (lookup_trials),
+        .discarded_count   (discarded_count),
+        .unframed_count    (unframed_count),
         .ring_alive        (ring_node_rst_n),
         .request           (ring_request),
         .command           (ring_command),
@@ -135,7 +140,9 @@
         .slot_channel      (slot_channel),
         .slot_tag          (slot_tag),
         .slot_received     (slot_received),
-        .slot_fault        (slot_fault)
+        .slot_fault        (slot_fault),
+        .discarded_count   (discarded_count),
+        .unframed_count    (unframed_count)
     );
 
     // Burst buffer
diff -ruN a/tb/fec_top_tb.sv b/tb/fec_top_tb.sv
--- a/tb/fec_top_tb.sv
+++ b/tb/fec_top_tb.sv
@@ -155,6 +155,13 @@
     logic [3:0] corrected_lanes [256][4];
     realtime watchdog_ns;
 
+    // Discard counts as the bench sees the traffic, from the configure() writes since the last core reset
+    bit      channel_configured [48];
+    int      seen_discarded;
+    int      seen_unframed;
+    logic [7:0] model_discarded;
+    logic [7:0] model_unframed;
+
     // Clock generation
     initial begin
         wait (running);
@@ -253,7 +260,11 @@
             burst.first_edge = cycle + 1;
             received.push_back(burst);
             receive_open = 1'b1;
+            if (beat.data[29:24] >= 6'd48 || !channel_configured[beat.data[29:24]]) begin
+                seen_discarded++;
+            end
         end else if (!receive_open) begin
+            seen_unframed++;
             return;
         end
         burst = received[received.size() - 1];
@@ -293,6 +304,15 @@
             compare_outputs();
         end
 
+        // One beat is processed at an edge, so the counts never step together. A core reset clears both.
+        if (model.discarded_count != model_discarded && model.unframed_count != model_unframed
+            && (model.discarded_count != 8'd0 || model.unframed_count != 8'd0)) begin
+            failure($sformatf("discard counts stepped at one edge, %0d to %0d and %0d to %0d",
+                              model_discarded, model.discarded_count, model_unframed, model.unframed_count));
+        end
+        model_discarded = model.discarded_count;
+        model_unframed = model.unframed_count;
+
         // core reset requests, aligned to this edge
         resetting = 1'b0;
         if (core_reset_request > 0) begin
@@ -304,6 +324,11 @@
             resetting = 1'b1;
             receive_open = 1'b0;
             output_bytes.delete();
+            seen_discarded = 0;
+            seen_unframed = 0;
+            for (int c = 0; c < 48; c++) begin
+                channel_configured[c] = 1'b0;
+            end
             core_reset_left--;
         end else begin
             rst_n = 1'b1;
@@ -739,6 +764,18 @@
         end
     endtask
 
+    // Beats of a burst on a channel that discards it, without codewords behind them
+    task automatic send_discarded(input int channel, input int beats, input bit closed);
+        source_beat_t beat;
+        for (int i = 0; i < beats; i++) begin
+            beat.data = beat_word(channel, i, i == 0, closed && i == beats - 1, 1'b1, 8'($urandom), 4'($urandom),
+                                  8'($urandom), 4'($urandom));
+            beat.gap = 0;
+            beat.burst = -1;
+            source.push_back(beat);
+        end
+    endtask
+
     // A beat outside any burst
     task automatic send_unframed(input int count);
         source_beat_t beat;
@@ -828,6 +865,8 @@
         ring_write(channel, n, t, depth, trials, response);
         if (response != ring_value_word(1, channel, n, t, depth, trials, 1'b1)) begin
             failure($sformatf("write of channel %0d answered %h", channel, response));
+        end else begin
+            channel_configured[channel] = 1'b1;
         end
     endtask
 
@@ -1500,6 +1539,422 @@
         end
     endtask
 
+    // Discard counts
+    function automatic logic [31:0] count_word(input int discarded, input int unframed);
+        return ring_value_word(1, 63, discarded % 256, 0, unframed % 256, 0, 1'b0);
+    endfunction
+
+    task automatic expect_counts(input string text);
+        expect_read(63, count_word(seen_discarded, seen_unframed), text);
+    endtask
+
+    // The model holds the value to the read's window, so only the form is checked here
+    task automatic read_in_traffic(input string text);
+        logic [31:0] response;
+        ring_read(63, response);
+        if (response != count_word(response[23:16], response[10:3])) begin
+            failure($sformatf("read of 63 in traffic %s answered %h", text, response));
+        end
+    endtask
+
+    // Every beat sent has been processed, when no first beat waits for a slot
+    task automatic wait_counted();
+        wait (source.size() == 0);
+        wait_cycles(4);
+    endtask
+
+    task automatic run_counts();
+        logic [31:0] response;
+        logic [31:0] earlier;
+        int reads;
+
+        configure(2, 60, 3, 2, 1);
+        expect_read(63, count_word(0, 0), "after the start-up reset");
+
+        // each count on its own
+        send_burst(50, 1, 60, 3, 2, MIX_RANDOM, WHOLE, 10);
+        wait_counted();
+        expect_read(63, count_word(1, 0), "burst on channel 50");
+        send_burst(9, 2, 60, 3, 2, MIX_RANDOM, WHOLE, 10);
+        wait_counted();
+        expect_read(63, count_word(2, 0), "burst on unconfigured channel 9");
+        send_unframed(3);
+        wait_counted();
+        expect_read(63, count_word(2, 3), "three unframed beats");
+        send_burst(2, 3, 60, 3, 2, MIX_RANDOM, WHOLE, 10);
+        send_unframed(2);
+        wait_drained();
+        expect_read(63, count_word(2, 5), "unframed beats behind a stored burst");
+
+        // The first three beats with first = 0 continue a discarded burst that has no last beat yet
+        send_discarded(60, 4, 1'b0);
+        send_unframed(3);
+        send_unframed(1);
+        wait_counted();
+        expect_read(63, count_word(3, 6), "later beats of a discarded burst");
+
+        // discarded bursts ended by the next first beat, of a configured and of an unconfigured channel
+        send_discarded(48, 5, 1'b0);
+        send_burst(2, 4, 60, 3, 2, MIX_RANDOM, WHOLE, 0);
+        send_unframed(1);
+        send_discarded(62, 3, 1'b0);
+        send_discarded(9, 2, 1'b1);
+        send_unframed(2);
+        wait_drained();
+        expect_read(63, count_word(6, 9), "discarded bursts ended by a first beat");
+
+        // one-beat discarded bursts, with and without byte 1
+        send_discarded(63, 1, 1'b1);
+        send_unframed(1);
+        send_burst(55, 5, 41, 2, 3, MIX_RANDOM, 1, 0);
+        send_unframed(1);
+        wait_counted();
+        expect_read(63, count_word(8, 11), "one-beat discarded bursts");
+
+        // A discarded first beat behind two bursts that hold both slots, with the output stalled, waits
+        // in P and is counted once
+        configure(3, 100, 6, 20, 3);
+        sink_mode = SINK_RANDOM;
+        sink_percent = 0;
+        send_burst(3, 6, 100, 6, 20, MIX_RANDOM, WHOLE, 0);
+        send_burst(3, 7, 100, 6, 20, MIX_RANDOM, WHOLE, 0);
+        send_discarded(61, 2, 1'b1);
+        send_unframed(1);
+        wait (source.size() == 2);
+        wait_cycles(2);
+        if (dut_dmd_ready) begin
+            failure("the discarded first beat did not wait for a slot");
+        end
+        read_in_traffic("while a discarded first beat waits");
+        if (source.size() != 2) begin
+            failure("the discarded first beat was processed before the read ended");
+        end
+        sink_mode = SINK_READY;
+        wait_drained();
+        expect_read(63, count_word(9, 12), "discarded burst that waited for a slot");
+
+        // both counts between two reads
+        ring_read(63, earlier);
+        send_discarded(49, 2, 1'b1);
+        send_unframed(1);
+        wait_counted();
+        ring_read(63, response);
+        if (response[23:16] == earlier[23:16] || response[10:3] == earlier[10:3]
+            || response != count_word(seen_discarded, seen_unframed)) begin
+            failure($sformatf("both counts stepped between reads %h and %h", earlier, response));
+        end
+
+        // wrap of each count from 255 to 0
+        for (int i = 10; i < 255; i++) begin
+            send_discarded(56, 1, 1'b1);
+        end
+        wait_counted();
+        expect_read(63, count_word(255, 13), "discarded bursts at 255");
+        send_discarded(57, 1, 1'b1);
+        wait_counted();
+        expect_read(63, count_word(0, 13), "discarded bursts wrapped to 0");
+        send_unframed(242);
+        wait_counted();
+        expect_read(63, count_word(0, 255), "unframed beats at 255");
+        send_unframed(1);
+        wait_counted();
+        expect_read(63, count_word(0, 0), "unframed beats wrapped to 0");
+        send_unframed(1);
+        send_discarded(58, 1, 1'b1);
+        wait_counted();
+        expect_read(63, count_word(1, 1), "both counts after the wrap");
+
+        // Reads of 63 while the counts step at almost every edge and stored bursts run. The model
+        // accepts any pair that stood in the cycle before a clk edge of the read's window.
+        reads = 0;
+        fork
+            begin
+                for (int b = 0; b < 8; b++) begin
+                    send_burst(2, 6 + b, 60, 3, 2, MIX_RANDOM, WHOLE, 20);
+                    for (int i = 0; i < 150; i++) begin
+                        send_discarded(59, 1 + i % 2, 1'b1);
+                        send_unframed(1 + i % 3);
+                    end
+                end
+            end
+            begin
+                wait (source.size() > 0);
+                while (source.size() > 0) begin
+                    read_in_traffic("during stored bursts");
+                    reads++;
+                end
+            end
+        join
+        wait_drained();
+        expect_counts("after reads in traffic");
+        if (reads < 8) begin
+            failure($sformatf("only %0d reads of 63 during traffic", reads));
+        end
+
+        // channels 48 to 62 stay refused, and a write of 63
+        for (int channel = 48; channel < 63; channel++) begin
+            ring_read(channel, response);
+            if (response != ring_value_word(2, channel, 0, 0, 0, 0, 1'b0)) begin
+                failure($sformatf("read of channel %0d answered %h", channel, response));
+            end
+            ring_write(channel, 100, 4, 4, 1, response);
+            if (response != ring_value_word(2, channel, 0, 0, 0, 0, 1'b0)) begin
+                failure($sformatf("write of channel %0d answered %h", channel, response));
+            end
+        end
+        ring_write(63, 100, 4, 4, 1, response);
+        if (response != ring_value_word(2, 63, 0, 0, 0, 0, 1'b0)) begin
+            failure($sformatf("write of channel 63 answered %h", response));
+        end
+        ring_write(63, 0, 0, 0, 0, response);
+        if (response != ring_value_word(2, 63, 0, 0, 0, 0, 1'b0)) begin
+            failure($sformatf("write of zeros to channel 63 answered %h", response));
+        end
+        expect_counts("after refused commands");
+    endtask
+
+    // Each reset alone in each cycle of a read of 63, with both counts nonzero before it
+    task automatic counts_in_access(input bit core, input int offset);
+        logic [31:0] response;
+        logic [31:0] readback;
+        logic [31:0] held;
+        logic [31:0] zero;
+        logic [31:0] cancelled;
+        bit aborted;
+        bit reread_aborted;
+
+        send_discarded(48 + offset % 16, 1 + offset % 3, 1'b1);
+        send_unframed(1 + offset % 4);
+        wait_counted();
+        held = count_word(seen_discarded, seen_unframed);
+        zero = count_word(0, 0);
+        cancelled = {2'd3, 6'd63, 24'd0};
+
+        @(negedge ring_clk);
+        fork
+            ring_access(ring_read_word(63), response, aborted);
+            begin
+                repeat (offset) @(negedge ring_clk);
+                if (core) begin
+                    core_reset_request = core_reset_cycles();
+                end else begin
+                    ring_rst_n = 1'b0;
+                    repeat (4) @(negedge ring_clk);
+                    ring_rst_n = 1'b1;
+                end
+            end
+        join
+        wait (core_reset_left == 0 && core_reset_request == 0 && ring_rst_n);
+
+        // after a ring reset, the read starts in the first cycle out of reset
+        if (!core && aborted) begin
+            repeat (2) @(negedge ring_clk);
+            ring_access(ring_read_word(63), readback, reread_aborted);
+        end else begin
+            ring_read(63, readback);
+        end
+
+        // The update is taken at the edge after cycle 32 and answered by cycle 38
+        if (core) begin
+            if (readback != zero) begin
+                failure($sformatf("core reset at %0d of a read of 63: counts read %h after it", offset, readback));
+            end
+            if (!aborted && response != held && response != zero && response != cancelled) begin
+                failure($sformatf("core reset at %0d of a read of 63: answered %h", offset, response));
+            end
+            if (offset + 9 < 32 && response != zero) begin
+                failure($sformatf("core reset at %0d, long before the update: read of 63 answered %h", offset, response));
+            end
+            if (offset > 38 && response != held) begin
+                failure($sformatf("core reset at %0d, after the answer: read of 63 answered %h, expected %h", offset, response, held));
+            end
+        end else begin
+            if (readback != held) begin
+                failure($sformatf("ring reset at %0d of a read of 63: counts read %h, expected %h", offset, readback, held));
+            end
+            if (!aborted && response != held) begin
+                failure($sformatf("ring reset at %0d of a read of 63: answered %h, expected %h", offset, response, held));
+            end
+        end
+    endtask
+
+    task automatic run_counts_resets();
+        // a read of 63 first after each reset alone
+        send_discarded(50, 2, 1'b1);
+        send_unframed(3);
+        wait_counted();
+        core_reset_pulse();
+        expect_read(63, count_word(0, 0), "first read after a core reset");
+        send_discarded(51, 3, 1'b1);
+        send_unframed(2);
+        wait_counted();
+        ring_reset_pulse();
+        expect_read(63, count_word(1, 2), "first read after a ring reset");
+
+        // each reset alone in mid-traffic, with dmd_valid held through it and a read of 63 at once after
+        for (int i = 0; i < 400; i++) begin
+            send_discarded(52, 1, 1'b1);
+            send_unframed(1 + i % 2);
+        end
+        wait_source_below(600);
+        core_reset_pulse();
+        read_in_traffic("after a core reset");
+        wait_counted();
+        expect_counts("traffic through a core reset");
+        for (int i = 0; i < 400; i++) begin
+            send_discarded(53, 2, 1'b1);
+            send_unframed(1);
+        end
+        wait_source_below(600);
+        ring_reset_pulse();
+        read_in_traffic("after a ring reset");
+        wait_counted();
+        expect_counts("traffic through a ring reset");
+
+        for (int offset = 0; offset < 73; offset++) begin
+            counts_in_access(1'b1, offset);
+            counts_in_access(1'b0, offset);
+        end
+    endtask
+
+    // Ring writes that configure a channel as its first beat is looked up
+    longint update_cycle;
+
+    task automatic catch_update();
+        @(posedge ring_clk iff (ring_update && !ring_shift));
+        update_cycle = cycle;
+    endtask
+
+    // A read of 63 while unframed beats are processed at every edge shows the edge at which it executed.
+    // The model then executes every command that many clk edges after its update edge.
+    task automatic measure_execute_edges(output int edges, output logic [31:0] counts);
+        localparam int SPAN = 240;
+        logic [31:0] earlier;
+        logic [31:0] response;
+        longint first_processed;
+        longint last_processed;
+        int stepped;
+
+        wait_drained();
+        ring_read(63, earlier);
+        fork
+            ring_read(63, response);
+            catch_update();
+            begin
+                send_unframed(SPAN);
+                for (int i = 0; i < SPAN; i++) begin
+                    @(posedge clk iff (dmd_valid && dut_dmd_ready));
+                    last_processed = cycle + 2;
+                    if (i == 0) begin
+                        first_processed = last_processed;
+                    end
+                end
+            end
+        join
+        wait_counted();
+        ring_read(63, counts);
+
+        stepped = int'(8'(response[10:3] - earlier[10:3]));
+        edges = int'(first_processed + stepped - update_cycle);
+        if (last_processed - first_processed != SPAN - 1 || counts[10:3] != 8'(earlier[10:3] + SPAN)) begin
+            failure($sformatf("unframed beats were not processed one an edge (%0d edges for %0d)",
+                              last_processed - first_processed + 1, SPAN));
+        end
+        if (response[23:16] != earlier[23:16] || stepped == 0 || stepped >= SPAN) begin
+            failure($sformatf("read of 63 against unframed beats: %h before, %h at the read", earlier, response));
+        end
+        if (edges < 1 || real'(edges) * clk_period > 5.0 * RING_PERIOD) begin
+            failure($sformatf("read of 63 executed %0d clk edges after its update edge", edges));
+        end
+    endtask
+
+    // One position: the burst's first beat is processed offset edges after the write's executing edge
+    task automatic lookup_position(input int channel, input int offset, input int edges, inout logic [31:0] counts,
+                                   inout int decoded, inout int discarded);
+        localparam int N = 20;
+        localparam int T = 2;
+        logic [31:0] response;
+        logic [31:0] later;
+        int checked;
+        int gap;
+        bit was_decoded;
+        bit was_counted;
+
+        wait_drained();
+        checked = codewords_checked;
+        fork
+            ring_write(channel, N, T, 1, 0, response);
+            begin
+                // The burst waits in the source until the update edge fixes its gap
+                @(posedge ring_update);
+                send_burst(channel, 90 + offset, N, T, 1, MIX_RANDOM, WHOLE, 0);
+                source[0].gap = 1000;
+                catch_update();
+                @(posedge clk);
+                #1;
+                gap = int'(update_cycle) + edges + offset - int'(cycle) - 2;
+                if (gap < 0) begin
+                    failure($sformatf("lookup %0d edges after the write cannot be placed", offset));
+                    gap = 0;
+                end
+                source[0].gap = gap;
+                @(posedge clk iff (dmd_valid && dut_dmd_ready));
+                if (cycle + 2 != update_cycle + edges + offset) begin
+                    failure($sformatf("lookup placed at edge %0d, expected %0d", cycle + 2, update_cycle + edges + offset));
+                end
+            end
+        join
+        wait_drained();
+        ring_read(63, later);
+
+        if (response != ring_value_word(1, channel, N, T, 1, 0, 1'b1)) begin
+            failure($sformatf("write of channel %0d across a lookup answered %h", channel, response));
+        end
+        was_decoded = codewords_checked != checked;
+        was_counted = later[23:16] != counts[23:16];
+        if (later[10:3] != counts[10:3] || 8'(later[23:16] - counts[23:16]) > 8'd1 || codewords_checked - checked > 1) begin
+            failure($sformatf("lookup %0d edges after the write: counts %h to %h, %0d codewords",
+                              offset, counts, later, codewords_checked - checked));
+        end
+        if (was_decoded == was_counted) begin
+            failure($sformatf("lookup %0d edges after the write: burst %s and %s", offset,
+                              was_decoded ? "decoded" : "not decoded", was_counted ? "counted" : "not counted"));
+        end
+        if (was_decoded != (offset > 0)) begin
+            failure($sformatf("lookup %0d edges after the write took the values %s it", offset, was_decoded ? "after" : "before"));
+        end
+        decoded += int'(was_decoded);
+        discarded += int'(was_counted);
+
+        channel_configured[channel] = 1'b1;
+        seen_discarded = int'(later[23:16]);
+        seen_unframed = int'(later[10:3]);
+        counts = later;
+    endtask
+
+    // Lookups from two edges before the executing edge to three after it, a fresh channel at each
+    task automatic run_counts_lookup();
+        logic [31:0] counts;
+        int edges;
+        int decoded;
+        int discarded;
+
+        core_reset_pulse();
+        measure_execute_edges(edges, counts);
+        model.adopt_execute_edges(edges);
+        decoded = 0;
+        discarded = 0;
+        for (int offset = -2; offset <= 3; offset++) begin
+            lookup_position(22 + offset, offset, edges, counts, decoded, discarded);
+        end
+        model.adopt_execute_edges(0);
+        if (decoded == 0 || discarded == 0) begin
+            failure($sformatf("lookups across the write: %0d decoded and %0d discarded", decoded, discarded));
+        end
+        $display("lookups across a configuring write, %0d clk edges after its update: %0d discarded, %0d decoded",
+                 edges, discarded, decoded);
+    endtask
+
     // Main
     initial begin
         if (!$value$plusargs("period_ns=%f", clk_period)) begin
@@ -1538,6 +1993,13 @@
         final_outcome = -1;
         final_pass = -1;
         final_passes = -1;
+        for (int c = 0; c < 48; c++) begin
+            channel_configured[c] = 1'b0;
+        end
+        seen_discarded = 0;
+        seen_unframed = 0;
+        model_discarded = 8'd0;
+        model_unframed = 8'd0;
         compare_enable = 1'b0;
         dmd_valid = 1'b0;
         dmd_data = 40'd0;
@@ -1575,6 +2037,11 @@
             "shortlong": run_shortlong();
             "dr1": run_dr1();
             "lengths": run_lengths();
+            "counts": begin
+                run_counts();
+                run_counts_resets();
+                run_counts_lookup();
+            end
             default: failure({"unknown test ", test_name});
         endcase
         wait_cycles(20);
diff -ruN a/tb/unit/fec_unit_top_ring.sv b/tb/unit/fec_unit_top_ring.sv
--- a/tb/unit/fec_unit_top_ring.sv
+++ b/tb/unit/fec_unit_top_ring.sv
@@ -70,7 +70,9 @@
         .request           (request),
         .command           (command),
         .acknowledge       (acknowledge),
-        .response          (response)
+        .response          (response),
+        .discarded_count   (8'd0),
+        .unframed_count    (8'd0)
     );
 
     fec_ring_node u_ring_node (
@@ -122,6 +124,11 @@
         if (op == 2'd0 || op == 2'd3) begin
             return word;
         end
+
+        // No beat reaches the discard counts here, so they read as zero
+        if (op == 2'd2 && channel == 63) begin
+            return {2'd1, 6'd63, 24'd0};
+        end
         if (channel >= 48) begin
             return {2'd2, word[29:24], 24'd0};
         end
