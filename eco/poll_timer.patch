diff --git a/rtl/rlc_window/poll_timer.sv b/rtl/rlc_window/poll_timer.sv
index 9f9abe4..8d46090 100644
--- a/rtl/rlc_window/poll_timer.sv
+++ b/rtl/rlc_window/poll_timer.sv
@@ -13,12 +13,15 @@ module poll_timer (
   input  logic [13:0] pdu_length,
   input  logic        pdu_poll_bit,
   input  logic [17:0] pdu_sn,
-  input  logic        ack_stop,
+  input  logic        sn_long,
+  input  logic [17:0] ack_sn,
+  input  logic        poll_inject,
   input  logic        poll_restart,
+  input  logic [17:0] restart_sn,
 
   output logic        pdu_poll,
   output logic [17:0] poll_sn,
-  output logic        running,
+  output logic        active,
   output logic        expired
 );
 
@@ -29,11 +32,30 @@ module poll_timer (
   logic        pdu_reached;
   logic        byte_reached;
   logic        expire;
+  logic        running;
+  logic        poll_newer;
+  logic [17:0] ack_diff;
+  logic        answered;
 
   assign byte_sum = {1'b0, byte_count} + {13'd0, pdu_length};
   assign pdu_reached = poll_pdu != 16'd0 && pdu_count >= poll_pdu;
   assign byte_reached = poll_byte != 16'd0 && byte_count >= {poll_byte, 10'd0};
-  assign expire = running && tick && remaining <= 16'd1;
+
+  // The last good ACK_SN above POLL_SN (the distance in [1, half the SN range]) answers the poll.
+  // Compared every cycle, this stops the timer whatever the order of the ACK, the expiry and a poll
+  // retransmission's restart: the timer reads as stopped from the cycle after the later of the ACK
+  // taking effect and the restart, and cannot expire again.
+  assign ack_diff = ack_sn - poll_sn;
+  always_comb begin
+    if (sn_long) begin
+      answered = ack_diff != 18'd0 && (!ack_diff[17] || ack_diff[16:0] == 17'd0);
+    end else begin
+      answered = ack_diff[11:0] != 12'd0 && (!ack_diff[11] || ack_diff[10:0] == 11'd0);
+    end
+  end
+
+  assign active = running && !answered;
+  assign expire = active && tick && remaining <= 16'd1;
 
   // PDU and byte counters since the last poll
   always_ff @(posedge clk) begin
@@ -61,6 +83,18 @@ module poll_timer (
     end
   end
 
+  // a notification with the poll bit since the last poll retransmission entered the pipeline has a
+  // higher SN than the retransmitted one, and stays POLL_SN when the retransmission restarts the timer
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      poll_newer <= 1'b0;
+    end else if (pdu_taken && pdu_poll_bit) begin
+      poll_newer <= 1'b1;
+    end else if (poll_inject) begin
+      poll_newer <= 1'b0;
+    end
+  end
+
   // t-PollRetransmit
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -77,7 +111,10 @@ module poll_timer (
       end else if (poll_restart) begin
         running <= 1'b1;
         remaining <= t_poll_retransmit;
-      end else if (ack_stop || expire) begin
+        if (!poll_newer) begin
+          poll_sn <= restart_sn;
+        end
+      end else if (answered || expire) begin
         running <= 1'b0;
       end else if (running && tick) begin
         remaining <= remaining - 16'd1;
diff --git a/rtl/rlc_window/rlc_window.sv b/rtl/rlc_window/rlc_window.sv
index 041fffd..34b73df 100644
--- a/rtl/rlc_window/rlc_window.sv
+++ b/rtl/rlc_window/rlc_window.sv
@@ -106,7 +106,8 @@ module rlc_window (
   logic [13:0] pdu_length;
   logic        pdu_poll_bit;
   logic [17:0] pdu_sn;
-  logic        ack_stop;
+  logic [17:0] ack_sn;
+  logic        poll_inject;
   logic        poll_restart;
   logic [13:0] done_count;
   logic [13:0] write_count;
@@ -200,14 +201,13 @@ module rlc_window (
     .pdu_full               (pdu_full),
     .sn_long                (sn_long),
     .max_retx               (max_retx),
-    .poll_sn                (poll_sn),
-    .poll_running           (poll_running),
     .poll_expired           (poll_expired),
     .pdu_taken              (pdu_taken),
     .pdu_length             (pdu_length),
     .pdu_poll_bit           (pdu_poll_bit),
     .pdu_sn                 (pdu_sn),
-    .ack_stop               (ack_stop),
+    .ack_sn                 (ack_sn),
+    .poll_inject            (poll_inject),
     .poll_restart           (poll_restart),
     .retx_done              (retx_done_q),
     .done_count             (done_count),
@@ -392,11 +392,14 @@ module rlc_window (
     .pdu_length        (pdu_length),
     .pdu_poll_bit      (pdu_poll_bit),
     .pdu_sn            (pdu_sn),
-    .ack_stop          (ack_stop),
+    .sn_long           (sn_long),
+    .ack_sn            (ack_sn),
+    .poll_inject       (poll_inject),
     .poll_restart      (poll_restart),
+    .restart_sn        (queue_sn),
     .pdu_poll          (pdu_poll),
     .poll_sn           (poll_sn),
-    .running           (poll_running),
+    .active            (poll_running),
     .expired           (poll_expired)
   );
 
diff --git a/rtl/rlc_window/update_pipe.sv b/rtl/rlc_window/update_pipe.sv
index 84bf290..e215dc0 100644
--- a/rtl/rlc_window/update_pipe.sv
+++ b/rtl/rlc_window/update_pipe.sv
@@ -19,14 +19,13 @@ module update_pipe (
   input  logic [5:0]  max_retx,
 
   // poll timer
-  input  logic [17:0] poll_sn,
-  input  logic        poll_running,
   input  logic        poll_expired,
   output logic        pdu_taken,
   output logic [13:0] pdu_length,
   output logic        pdu_poll_bit,
   output logic [17:0] pdu_sn,
-  output logic        ack_stop,
+  output logic [17:0] ack_sn,
+  output logic        poll_inject,
   output logic        poll_restart,
 
   // descriptor numbers
@@ -221,7 +220,6 @@ module update_pipe (
   logic [17:0] d1_last_sn;
   logic        d1_same_last;
   logic [17:0] d1_base;
-  logic [17:0] d1_poll_diff;
   logic        d1_segment;
   logic        d1_multi;
   logic [15:0] d1_so_start;
@@ -272,7 +270,6 @@ module update_pipe (
       d1_last_sn <= cmd_last_sn;
       d1_same_last <= cmd_sn == last_source;
       d1_base <= base_select;
-      d1_poll_diff <= (cmd_sn - poll_sn) & sn_mask;
       d1_segment <= cmd_data[26];
       d1_multi <= cmd_range > 8'd1;
       d1_so_start <= cmd_data[42:27];
@@ -299,7 +296,6 @@ module update_pipe (
   logic        nack_keep;
   logic        d1_process;
   logic        ack_good;
-  logic        poll_passed;
   logic [10:0] keep_first;
   logic [10:0] keep_last;
   logic [10:0] limit_pos;
@@ -307,7 +303,6 @@ module update_pipe (
   run_t        nack_run;
   run_t        poll_run;
   logic        poll_request;
-  logic        poll_inject;
   logic        dec_push;
   run_t        dec_run;
   logic        status_end;
@@ -342,15 +337,6 @@ module update_pipe (
 
   assign ack_good = d1_off[17:11] == 7'd0 && d1_off[10:0] <= ack_limit;
 
-  // ACK_SN above POLL_SN: the distance lies in [1, half the SN range]
-  always_comb begin
-    if (sn_long) begin
-      poll_passed = d1_poll_diff != 18'd0 && (!d1_poll_diff[17] || d1_poll_diff[16:0] == 17'd0);
-    end else begin
-      poll_passed = d1_poll_diff[11:0] != 12'd0 && (!d1_poll_diff[11] || d1_poll_diff[10:0] == 11'd0);
-    end
-  end
-
   always_comb begin
     if (!prev_valid || prev_pos[11]) begin
       limit_pos = 11'd0;
@@ -1050,16 +1036,18 @@ module update_pipe (
 
   // poll timer and counter events
 
-  // POLL_SN was read when the ACK entered cycle 0b, so a poll PDU taken since then keeps its timer
-  logic poll_taken;
-  logic poll_taken_q;
-
-  assign poll_taken = p_take && pdu_poll_bit;
+  // the last good ACK_SN, from the cycle in which its STATUS leaves the wait for the previous one;
+  // the poll timer compares it with POLL_SN in every cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ack_sn <= 18'd0;
+    end else if (walk_start) begin
+      ack_sn <= d1_sn;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ack_stop <= 1'b0;
-      poll_taken_q <= 1'b0;
       poll_restart <= 1'b0;
       event_status_discarded <= 1'b0;
       event_nack_dropped <= 1'b0;
@@ -1071,8 +1059,6 @@ module update_pipe (
       event_max_retx <= 1'b0;
       event_nack_clipped <= 1'b0;
     end else begin
-      ack_stop <= walk_start && poll_running && poll_passed && !poll_taken && !poll_taken_q;
-      poll_taken_q <= poll_taken;
       poll_restart <= is_poll && fresh;
       event_status_discarded <= d1_process && d1_ack && !ack_good;
       event_nack_dropped <= d1_process && d1_nack && nack_drop;
