Page sequencing repair after the RTL freeze, applied by make to copies of the frozen and
released RTL for the checks that compare with them. Written by: git diff 05298fb 9205c8a -- rtl

diff --git a/rtl/cbd_page_sequencer.sv b/rtl/cbd_page_sequencer.sv
index a52d27d..ce3dcce 100644
--- a/rtl/cbd_page_sequencer.sv
+++ b/rtl/cbd_page_sequencer.sv
@@ -4,9 +4,10 @@
 // group reads, and queues page copies for a miss and for the looked-ahead next
 // page. The copy engine reads one library row per cycle, two rows ahead of the
 // gather write, and replays the row behind the copy register while the first
-// write waits for the last reader of its half. Fills wait while a queued copy
-// still has to read their page, and a fill that meets a copy of its page marks
-// that copy stale, so the copy ends with its half invalid.
+// write waits for the last reader of its half. A group that needs a copy
+// waits for exactly that copy, named by its queue slot. Fills wait while a
+// queued copy still has to read their page, and a fill that meets a copy of
+// its page marks that copy stale, so the copy ends with its half invalid.
 
 module cbd_page_sequencer (
   input  logic       clk,
@@ -17,6 +18,7 @@ module cbd_page_sequencer (
   input  logic [1:0] start_page,
   input  logic [1:0] start_next_page,
   input  logic       start_next_valid,
+  input  logic       stream_open,
 
   // readers in the issue path
   input  logic       issue_valid,
@@ -30,11 +32,18 @@ module cbd_page_sequencer (
   output logic       group_half,
   output logic [1:0] group_page,
   output logic       group_ready,
+  output logic       group_wait,
+  output logic [1:0] group_slot,
 
   // copy completing in this cycle with valid contents
   output logic       complete,
   output logic       complete_half,
   output logic [1:0] complete_page,
+  output logic [1:0] complete_slot,
+
+  // repeat copy queued for the code register's beat
+  output logic       held_repeat,
+  output logic [1:0] repeat_slot,
 
   // fill holding register
   input  logic       fill_pending,
@@ -77,6 +86,8 @@ module cbd_page_sequencer (
   logic       group_half_q;
   logic [1:0] group_page_q;
   logic       group_ready_q;
+  logic       group_wait_q;
+  logic [1:0] group_slot_q;
 
   // Copy queue
   logic       slot_valid [SLOTS];
@@ -119,11 +130,15 @@ module cbd_page_sequencer (
   logic       future_valid [2];
   logic [1:0] future_page [2];
   logic       future_queued [2];
+  logic       future_stale [2];
 
+  // A held fill counts against a queued copy from the edge that transferred
+  // it, one edge before slot_stale shows it, as in the completion test.
   always_comb begin
     for (int half = 0; half < 2; half++) begin
       future_queued[half] = slot_valid[newest_slot_q[half]] && slot_half[newest_slot_q[half]] == 1'(half);
-      future_valid[half] = future_queued[half] ? !slot_stale[newest_slot_q[half]] : tag_valid[half];
+      future_stale[half] = slot_stale[newest_slot_q[half]] || (fill_pending && fill_page == slot_page[newest_slot_q[half]]);
+      future_valid[half] = future_queued[half] ? !future_stale[half] : tag_valid[half];
       future_page[half] = future_queued[half] ? slot_page[newest_slot_q[half]] : tag_page[half];
     end
   end
@@ -144,21 +159,29 @@ module cbd_page_sequencer (
   assign complete = complete_now && !complete_stale;
   assign complete_half = data_half_q;
   assign complete_page = data_page_q;
+  assign complete_slot = data_slot_q;
+
+  // Only the copy that the group waits for makes it ready. An earlier copy
+  // of the same page into the same half is overwritten by a later one.
+  logic group_copy_done;
 
+  assign group_copy_done = complete && group_wait_q && data_slot_q == group_slot_q
+                        && complete_half == group_half_q && complete_page == group_page_q;
   assign group_half = group_half_q;
   assign group_page = group_page_q;
-  assign group_ready = group_ready_q || (complete && complete_half == group_half_q && complete_page == group_page_q);
+  assign group_ready = group_ready_q || group_copy_done;
 
   // A half is free for its first copy write once no ready reader of it is
   // left ahead of the SRAM read. A waiting reader does not count, because it
-  // reads only after a later copy into that half.
+  // reads only after a later copy into that half. The newest group stops
+  // counting once the stream closes, since it has no code beat left to take.
   logic released [2];
 
   always_comb begin
     for (int half = 0; half < 2; half++) begin
       released[half] = !(issue_valid && issue_half == 1'(half))
                     && !(held_valid && held_ready && held_half == 1'(half))
-                    && !(group_ready_q && group_half_q == 1'(half));
+                    && !(group_ready_q && stream_open && group_half_q == 1'(half));
     end
   end
 
@@ -189,8 +212,8 @@ module cbd_page_sequencer (
   assign hold_other = future_valid[!previous_half] && future_page[!previous_half] == start_page;
   assign start_half = hold_previous ? previous_half : !previous_half;
   assign start_miss = !hold_previous && !hold_other;
-  assign start_ready = (!start_miss && !future_queued[start_half])
-                    || (complete && complete_half == start_half && complete_page == start_page);
+  assign start_ready = !start_miss
+                    && (!future_queued[start_half] || (complete && data_slot_q == newest_slot_q[start_half]));
 
   assign lookahead_half = !start_half;
   assign lookahead_needed = start_next_valid
@@ -264,6 +287,16 @@ module cbd_page_sequencer (
     end
   end
 
+  // A repeat copy is the one that its waiting group or beat waits for from now
+  logic group_repeat;
+
+  assign held_repeat = first_valid && !group_start && retry_held;
+  assign repeat_slot = tail_q;
+  assign group_repeat = first_valid && !group_start && !group_ready_q
+                     && first_page == group_page_q && first_half == group_half_q;
+  assign group_wait = group_repeat || group_wait_q;
+  assign group_slot = group_repeat ? tail_q : group_slot_q;
+
   // Library read side
   logic       read_pending;
   logic       read_job_valid;
@@ -442,13 +475,19 @@ module cbd_page_sequencer (
       group_half_q <= 1'b1;
       group_page_q <= '0;
       group_ready_q <= 1'b0;
+      group_wait_q <= 1'b0;
+      group_slot_q <= '0;
     end else if (group_start) begin
       group_seen_q <= 1'b1;
       group_half_q <= start_half;
       group_page_q <= start_page;
       group_ready_q <= start_ready;
+      group_wait_q <= start_miss ? first_valid : future_queued[start_half];
+      group_slot_q <= start_miss ? tail_q : newest_slot_q[start_half];
     end else begin
       group_ready_q <= group_ready;
+      group_wait_q <= group_wait;
+      group_slot_q <= group_slot;
     end
   end
 
diff --git a/rtl/cbd_unpacker.sv b/rtl/cbd_unpacker.sv
index e9b9d98..24d4d60 100644
--- a/rtl/cbd_unpacker.sv
+++ b/rtl/cbd_unpacker.sv
@@ -40,12 +40,18 @@ module cbd_unpacker #(
   output logic [1:0]            start_page,
   output logic [1:0]            start_next_page,
   output logic                  start_next_valid,
+  output logic                  stream_open,
   input  logic                  group_half,
   input  logic [1:0]            group_page,
   input  logic                  group_ready,
+  input  logic                  group_wait,
+  input  logic [1:0]            group_slot,
   input  logic                  complete,
   input  logic                  complete_half,
   input  logic [1:0]            complete_page,
+  input  logic [1:0]            complete_slot,
+  input  logic                  held_repeat,
+  input  logic [1:0]            repeat_slot,
   output logic                  held_valid,
   output logic                  held_half,
   output logic [1:0]            held_page,
@@ -159,6 +165,8 @@ module cbd_unpacker #(
   logic [1:0]             held_page_q;
   logic                   held_last_q;
   logic                   held_ready_q;
+  logic                   held_wait_q;
+  logic [1:0]             held_slot_q;
 
   logic format_error_q;
   logic miss_stall_q;
@@ -179,6 +187,7 @@ module cbd_unpacker #(
   assign start_page = fifo_data[26:25];
   assign start_next_page = fifo_data[28:27];
   assign start_next_valid = fifo_data[29];
+  assign stream_open = pop_state_q.open;
 
   // Issue choice
   logic from_held;
@@ -190,7 +199,9 @@ module cbd_unpacker #(
   logic bypass;
 
   assign from_held = held_count_q != '0;
-  assign held_ready_now = held_ready_q || (complete && complete_half == held_half_q && complete_page == held_page_q);
+  assign held_ready_now = held_ready_q
+                       || (complete && held_wait_q && complete_slot == held_slot_q
+                           && complete_half == held_half_q && complete_page == held_page_q);
   assign candidate_valid = from_held || head_code;
   assign candidate_ready = from_held ? held_ready_now : group_ready;
   assign fire = candidate_valid && candidate_ready && credit_available;
@@ -264,18 +275,26 @@ module cbd_unpacker #(
     if (!rst_n) begin
       held_count_q <= '0;
       held_ready_q <= 1'b0;
+      held_wait_q <= 1'b0;
+      held_slot_q <= '0;
       held_half_q <= 1'b0;
       held_page_q <= '0;
       held_last_q <= 1'b0;
     end else if (take_code) begin
       held_count_q <= held_count_next;
       held_ready_q <= group_ready;
+      held_wait_q <= group_wait;
+      held_slot_q <= group_slot;
       held_half_q <= group_half;
       held_page_q <= group_page;
       held_last_q <= pop_state_q.next_beat == BEAT_B && fifo_last;
     end else begin
       held_count_q <= held_count_next;
       held_ready_q <= held_ready_now;
+      if (held_repeat) begin
+        held_wait_q <= 1'b1;
+        held_slot_q <= repeat_slot;
+      end
     end
   end
 
diff --git a/rtl/utrera_cbd.sv b/rtl/utrera_cbd.sv
index 0fdce05..23569b1 100644
--- a/rtl/utrera_cbd.sv
+++ b/rtl/utrera_cbd.sv
@@ -145,9 +145,15 @@ module utrera_cbd #(
   logic                group_half;
   logic [1:0]          group_page;
   logic                group_ready;
+  logic                group_wait;
+  logic [1:0]          group_slot;
+  logic                stream_open;
   logic                complete;
   logic                complete_half;
   logic [1:0]          complete_page;
+  logic [1:0]          complete_slot;
+  logic                held_repeat;
+  logic [1:0]          repeat_slot;
   logic                held_valid;
   logic                held_half;
   logic [1:0]          held_page;
@@ -188,12 +194,18 @@ module utrera_cbd #(
     .start_page        (start_page),
     .start_next_page   (start_next_page),
     .start_next_valid  (start_next_valid),
+    .stream_open       (stream_open),
     .group_half        (group_half),
     .group_page        (group_page),
     .group_ready       (group_ready),
+    .group_wait        (group_wait),
+    .group_slot        (group_slot),
     .complete          (complete),
     .complete_half     (complete_half),
     .complete_page     (complete_page),
+    .complete_slot     (complete_slot),
+    .held_repeat       (held_repeat),
+    .repeat_slot       (repeat_slot),
     .held_valid        (held_valid),
     .held_half         (held_half),
     .held_page         (held_page),
@@ -234,6 +246,7 @@ module utrera_cbd #(
     .start_page       (start_page),
     .start_next_page  (start_next_page),
     .start_next_valid (start_next_valid),
+    .stream_open      (stream_open),
     .issue_valid      (issue_valid),
     .issue_half       (issue_half),
     .held_valid       (held_valid),
@@ -243,9 +256,14 @@ module utrera_cbd #(
     .group_half       (group_half),
     .group_page       (group_page),
     .group_ready      (group_ready),
+    .group_wait       (group_wait),
+    .group_slot       (group_slot),
     .complete         (complete),
     .complete_half    (complete_half),
     .complete_page    (complete_page),
+    .complete_slot    (complete_slot),
+    .held_repeat      (held_repeat),
+    .repeat_slot      (repeat_slot),
     .fill_pending     (fill_pending),
     .fill_page        (fill_page),
     .fill_write       (fill_write),
