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
diff --git a/tb/model/rlc_model_pkg.sv b/tb/model/rlc_model_pkg.sv
index 0d16366..3db3dd3 100644
--- a/tb/model/rlc_model_pkg.sv
+++ b/tb/model/rlc_model_pkg.sv
@@ -284,6 +284,10 @@ package rlc_model_pkg;
     bit              timer_running;
     int unsigned     timer_left;
     int unsigned     poll_sn;
+    int unsigned     timer_ack_sn;
+    bit              timer_ack_hold;
+    bit              timer_ack_waiting;
+    int unsigned     timer_ack_next;
 
     // rollback of a NACK whose retx_done may or may not have been seen
     bit          optional_open;
@@ -331,6 +335,10 @@ package rlc_model_pkg;
       timer_running = 0;
       timer_left = 0;
       poll_sn = 0;
+      timer_ack_sn = 0;
+      timer_ack_hold = 0;
+      timer_ack_waiting = 0;
+      timer_ack_next = 0;
       optional_open = 0;
     endfunction
 
@@ -484,11 +492,45 @@ package rlc_model_pkg;
       status_good = 1;
       ack_sn = sn;
       ack_offset = wrap(longint'(sn) - longint'(tx_next_ack));
-      if (timer_running && below(poll_sn, sn)) begin
+      if (timer_ack_hold) begin
+        timer_ack_waiting = 1;
+        timer_ack_next = sn;
+      end else begin
+        timer_ack(sn);
+      end
+    endfunction
+
+    // The timer compares the last good ACK_SN with POLL_SN in every cycle. The model gives the ACK to
+    // the timer when its command is taken. The ACK takes part only some cycles later, so a test that
+    // places a tick near it holds the ACK back and gives it once the ports have settled.
+    function bit poll_answered();
+      return below(poll_sn, timer_ack_sn);
+    endfunction
+
+    function void timer_ack(int unsigned sn);
+      timer_ack_sn = sn;
+      if (poll_answered()) begin
         timer_running = 0;
       end
     endfunction
 
+    function void release_timer_ack();
+      timer_ack_hold = 0;
+      if (timer_ack_waiting) begin
+        timer_ack_waiting = 0;
+        timer_ack(timer_ack_next);
+      end
+    endfunction
+
+    // a poll retransmission restarts the timer for its own SN, unless a poll PDU has come since
+    function void poll_restart(int unsigned sn, bit keep_poll_sn);
+      if (!keep_poll_sn) begin
+        poll_sn = sn;
+      end
+      timer_left = t_poll_retransmit;
+      timer_running = !poll_answered();
+    endfunction
+
     // offsets that a NACK keeps: clipped to the window and ACK_SN, less the SNs that earlier NACKs of
     // this STATUS named, except the last SN of the previous NACK for a segment NACK of that SN
     function void kept_offsets(logic [63:0] word, ref int offsets[$], output int first, output int last);
@@ -771,7 +813,7 @@ package rlc_model_pkg;
       sn = wrap(longint'(tx_next) - 1);
       if (occupancy() != 0 && entries[sn % WINDOW_SIZE].state != SN_ACKED && !pending(sn)) begin
         nack_sn('0, sn, 1, 1, 1, 1);
-        timer_left = t_poll_retransmit;
+        poll_restart(sn, 0);
       end else begin
         timer_running = 0;
       end
diff --git a/tb/rlc_window_tb.sv b/tb/rlc_window_tb.sv
index 66f236a..f7ff235 100644
--- a/tb/rlc_window_tb.sv
+++ b/tb/rlc_window_tb.sv
@@ -8,6 +8,10 @@ module rlc_window_tb;
   localparam int ERROR_LIMIT = 20;
   localparam int LATENCY_LIMIT = 7;
   localparam int RESET_RECOVERY = 16;
+  localparam int POLL_CANCEL_FIRST = -8;
+  localparam int POLL_CANCEL_LAST = 16;
+  localparam int POLL_RACE_FIRST = -8;
+  localparam int POLL_RACE_LAST = 12;
 
   logic        clk = 0;
   logic        rst_n = 0;
@@ -156,6 +160,7 @@ module rlc_window_tb;
   bit          either_next = 0;
   bit          poll_either = 0;
   bit          poll_came = 0;
+  bit          poll_newer = 0;
   longint      poll_cycle = 0;
   int          model_done_ahead = 0;
   bit          reset_active = 1;
@@ -210,6 +215,25 @@ module rlc_window_tb;
   longint      tick_cycle = -1;
   bit          tick_direct = 0;
 
+  // a chosen tick whose expiry is decided by pdu_poll rising, for an ACK that races it
+  bit          tick_watch = 0;
+  longint      expiry_watch_until = -1;
+  bit          expiry_seen = 0;
+
+  // STATUS read in every free access slot, bit 0 kept with the cycle that it reflects
+  bit          status_watch = 0;
+  longint      status_cycles[$];
+  bit          status_running[$];
+
+  // poll race rounds
+  int unsigned race_sn = 0;
+  int unsigned race_handle = 0;
+  longint      race_release_cycle = -1;
+  longint      race_tick = -1;
+  longint      race_ack_cycle = -1;
+  bit          race_dropped = 0;
+  int          race_run_on = 0;
+
   // reporting
 
   bit          finished = 0;
@@ -318,6 +342,7 @@ module rlc_window_tb;
     model.optional_open = 1;
     generated = model.written;
     poll_either = 1;
+    poll_newer = 0;
     poll_cycle = cycle;
     optional_total++;
   endfunction
@@ -390,6 +415,9 @@ module rlc_window_tb;
     sync_generated();
     command_total++;
     last_command_cycle = cycle;
+    if (word[63:62] == COMMAND_ACK) begin
+      race_ack_cycle = cycle;
+    end
     busy_until = (busy_until > cycle ? busy_until : cycle) + 2 * sns + 2;
     if (word[63:62] == COMMAND_END) begin
       last_end_cycle = cycle;
@@ -416,6 +444,8 @@ module rlc_window_tb;
     taken = model.notification(word);
     if (!taken) begin
       pdu_refused++;
+    end else if (word[52] && poll_either) begin
+      poll_newer = 1;
     end
     pdu_total++;
     last_pdu_cycle = cycle;
@@ -495,8 +525,7 @@ module rlc_window_tb;
       fail($sformatf("poll retransmission of SN %0d while a descriptor carrying its handle is pending", head.sn));
     end
     owed[head.handle] = owed.exists(head.handle) ? owed[head.handle] + 1 : 1;
-    model.timer_running = 1;
-    model.timer_left = model.t_poll_retransmit;
+    model.poll_restart(head.sn, poll_newer);
   endfunction
 
   function automatic void observe_release(logic [31:0] word);
@@ -513,6 +542,9 @@ module rlc_window_tb;
       fail($sformatf("handle %0d released twice", handle));
     end
     released[handle] = 1;
+    if (handle == race_handle) begin
+      race_release_cycle = cycle;
+    end
     if (model.expected_release.size() == 0) begin
       fail($sformatf("release of handle %0d with none expected", handle));
       return;
@@ -556,7 +588,13 @@ module rlc_window_tb;
       void'(pulse_times.pop_front());
     end
     if (fire_tick) begin
-      if (tick_direct) begin
+      if (tick_direct && tick_watch) begin
+        if (pdu_poll || model.poll_wanted) begin
+          fail("watched tick while pdu_poll is already set");
+        end
+        expiry_watch_until = cycle + 6;
+        expiry_seen = 0;
+      end else if (tick_direct) begin
         tick_either();
       end else begin
         model.tick();
@@ -606,6 +644,10 @@ module rlc_window_tb;
       end else begin
         read_data = cfg_rdata;
         reads_answered++;
+        if (status_watch && response.address == REG_STATUS) begin
+          status_cycles.push_back(cycle - 1);
+          status_running.push_back(cfg_rdata[0]);
+        end
         if (response.check && cfg_rdata !== response.expected) begin
           fail($sformatf("register %h reads %h, expected %h", response.address, cfg_rdata, response.expected));
         end
@@ -640,6 +682,20 @@ module rlc_window_tb;
         end
       end
 
+      // a watched tick expired the timer exactly when pdu_poll rises
+      if (expiry_watch_until >= 0) begin
+        if (pdu_poll) begin
+          expiry_watch_until = -1;
+          expiry_seen = 1;
+          if (!model.timer_running) begin
+            fail("poll expiry after the ACK above POLL_SN was given to the timer");
+          end
+          tick_either();
+        end else if (cycle >= expiry_watch_until) begin
+          expiry_watch_until = -1;
+        end
+      end
+
       // pdu_poll follows the model within four cycles
       for (int index = 5; index > 0; index--) begin
         poll_history[index] = poll_history[index - 1];
@@ -848,6 +904,14 @@ module rlc_window_tb;
 
     // register accesses
     cfg_valid = 0;
+    if (status_watch && accesses.size() == 0 && !reset_active) begin
+      access_t access;
+      access.write = 0;
+      access.address = REG_STATUS;
+      access.data = 0;
+      access.check = 0;
+      accesses.push_back(access);
+    end
     if (accesses.size() > 0 && !reset_active) begin
       access_t access;
       access = accesses.pop_front();
@@ -1566,95 +1630,227 @@ module rlc_window_tb;
     wait_settled(3000);
   endtask
 
-  // poll retransmission against the release of the last SN
+  // poll expiry against an acknowledgement of the last SN
 
-  // SN X is alone in the window with the poll bit, and the timer has one tick left. A tick one cycle
-  // ahead of ACK_SN = X + 1 queues a poll of X whose restart lands after the ACK has taken effect, so
-  // the timer runs on while the release of X waits for the poll's retx_done. That pulse is held, then
-  // given, and a second expiring tick is placed offset cycles from it. The sweep moves the second
-  // poll from before the pulse, through the walker's release of X, to after the release has left.
-  task automatic test_pollrace();
-    longint pulse_cycle;
+  // The window holds four SNs, with the poll bit on the last or on the second. The expiring tick is
+  // given at a fixed cycle and the ACK command offset cycles from it, so the ACK takes effect before
+  // the expiry, between the expiry and the retransmission's restart, in the cycle of the restart or
+  // after it, and the walker's release of the last SN moves across the expiry's claim. The model gives
+  // the ACK to the timer once the round has settled, and pdu_poll shows whether the tick expired the
+  // timer.
+  task automatic poll_race_round(int ack_shift, bit poll_on_last, int offset, int sns = 4);
+    int unsigned base;
     longint skipped_before;
-    bit timer_on;
-    int running;
-    int second_retx;
-    int second_dropped;
-    int offsets;
+    int fall;
+
+    for (int index = 0; index < sns; index++) begin
+      add_pdu(100, index == (poll_on_last ? sns - 1 : 1));
+    end
+    wait_pdus();
+    wait_settled();
+    base = model.tx_next_ack;
+    race_sn = sn_after(base, sns - 1);
+    race_handle = model.handle_of(race_sn);
+    race_release_cycle = -1;
+    race_ack_cycle = -1;
+
+    poll_came = 0;
+    expiry_seen = 0;
+    skipped_before = optional_skipped;
+    status_cycles.delete();
+    status_running.delete();
+    model.timer_ack_hold = 1;
+    command_pause = 1;
+    send(status_for(sn_after(race_sn, 1 + ack_shift)));
+    status_watch = 1;
+    tick_watch = 1;
+    race_tick = cycle + 8 + (offset < 0 ? -offset : 0);
+    tick_cycle = race_tick;
+    while (cycle < race_tick + offset - 1) begin
+      step();
+    end
+    command_pause = 0;
+    while (tick_cycle >= 0 || expiry_watch_until >= 0 || nack_valid || commands.size() > 0 ||
+           cycle < race_tick + 48) begin
+      step();
+    end
+    status_watch = 0;
+    tick_watch = 0;
+    wait_optional();
+    wait_settled();
+    model.release_timer_ack();
+    race_dropped = optional_skipped > skipped_before;
+
+    // cycles that STATUS bit 0 read 1 after it fell at the expiry
+    race_run_on = 0;
+    fall = -1;
+    foreach (status_cycles[index]) begin
+      if (status_cycles[index] >= race_tick && fall < 0 && !status_running[index]) begin
+        fall = index;
+      end else if (fall >= 0 && status_running[index]) begin
+        race_run_on++;
+      end
+    end
+    if (verbose) begin
+      note($sformatf("offset %0d: ACK %0d after the tick, expired %0d, retransmitted %0d, dropped %0d, run-on %0d, release %0d after the tick",
+                     offset, race_ack_cycle - race_tick, expiry_seen, poll_came, race_dropped, race_run_on,
+                     race_release_cycle < 0 ? -999 : race_release_cycle - race_tick));
+    end
+  endtask
 
+  task automatic poll_race_setup();
     write_register(REG_T_POLL_RETRANSMIT, 1);
     write_register(REG_POLL_PDU, 0);
     write_register(REG_POLL_BYTE, 0);
     write_register(REG_MAX_RETX, 63);
     wait_accesses();
     ack_all();
-    running = 0;
-    second_retx = 0;
-    second_dropped = 0;
-    offsets = 0;
-    for (int offset = -4; offset <= 30; offset++) begin
-      add_pdu(100, 1);
-      wait_pdus();
-      wait_settled();
+  endtask
 
-      // first expiry, then the STATUS in the next cycle
-      poll_came = 0;
-      pulse_hold = 1;
-      command_pause = 1;
-      send(status_for(model.tx_next));
-      tick_cycle = cycle + 1;
-      step();
-      command_pause = 0;
-      wait_commands();
-      wait_optional();
+  // A good ACK_SN above the retransmitted SN cancels the restart in every order. The timer does not
+  // run on once the ACK has taken effect, expires at most once, and further ticks expire nothing. An
+  // ACK that takes effect after the restart leaves STATUS bit 0 set for one more cycle with each step
+  // of the sweep.
+  task automatic test_pollcancel();
+    int unsigned expired;
+    int after;
+    int level;
+    int expiries;
+    int previous_run_on;
+
+    poll_race_setup();
+    after = 0;
+    level = 0;
+    expiries = 0;
+    previous_run_on = 0;
+    for (int offset = POLL_CANCEL_FIRST; offset <= POLL_CANCEL_LAST; offset++) begin
+      expired = model.counters[POLL_EXPIRED];
+      poll_race_round(0, 1, offset);
+      if (expiry_seen) begin
+        expiries++;
+      end
+      if (race_run_on > 0) begin
+        after++;
+      end else if (expiry_seen && poll_came) begin
+        level++;
+      end
+      if (race_run_on > 0 && previous_run_on > 0 && race_run_on != previous_run_on + 1) begin
+        fail($sformatf("timer ran on for %0d cycles at offset %0d and %0d at the offset before", race_run_on,
+                       offset, previous_run_on));
+      end
+      previous_run_on = race_run_on;
+      expect_value($sformatf("pdu_poll at offset %0d", offset), pdu_poll, expiry_seen);
       sample_register(REG_STATUS);
-      timer_on = read_data[0];
-      if (timer_on && !poll_came) begin
-        fail($sformatf("timer running after an expiry that retransmitted nothing, offset %0d", offset));
-      end
-      model.timer_running = timer_on;
-      model.timer_left = model.t_poll_retransmit;
-      if (timer_on) begin
-        running++;
-      end
-
-      // second expiry around the poll's retx_done
-      poll_came = 0;
-      skipped_before = optional_skipped;
-      pulse_cycle = cycle + 8;
-      tick_cycle = pulse_cycle + offset;
-      while (cycle < pulse_cycle - 1) begin
-        step();
+      if (read_data[0]) begin
+        fail($sformatf("timer runs on behind an ACK_SN above the retransmitted SN, offset %0d", offset));
       end
-      pulse_hold = 0;
-      while (tick_cycle >= 0) begin
-        step();
+      repeat (3) begin
+        tick_once();
       end
-      wait_optional();
-      wait_settled();
-      if (timer_on) begin
-        if (poll_came) begin
-          second_retx++;
-        end else if (optional_skipped > skipped_before) begin
-          second_dropped++;
+      sample_register(REG_COUNTER_FIRST + POLL_EXPIRED);
+      if (read_data != 16'(expired + expiry_seen)) begin
+        fail($sformatf("POLL_EXPIRED is %0d after further ticks at offset %0d, expected %0d", read_data, offset,
+                       expired + expiry_seen));
+      end
+      expect_value($sformatf("pdu_poll after further ticks at offset %0d", offset), pdu_poll, expiry_seen);
+      check_registers();
+      ack_all();
+    end
+    note($sformatf("poll cancel: %0d offsets, %0d expiries, ACK after the restart at %0d, retransmitted with no run-on at %0d",
+                   POLL_CANCEL_LAST - POLL_CANCEL_FIRST + 1, expiries, after, level));
+    if (after == 0 || level == 0) begin
+      fail("the sweep did not place the ACK on both sides of the restart");
+    end
+    summary = $sformatf("%s, poll cancel at %0d offsets: %0d expired, %0d ACK after the restart, %0d not after", summary,
+                        POLL_CANCEL_LAST - POLL_CANCEL_FIRST + 1, expiries, after, level);
+  endtask
+
+  // An ACK_SN at or below the retransmitted SN leaves the restart standing, with that SN as POLL_SN, so
+  // the timer runs and expires again. The third pass polls the second SN and acknowledges up to the
+  // last, which passes the first POLL_SN but not the retransmitted one.
+  task automatic test_pollstands();
+    int unsigned count;
+    int unsigned expired;
+    int shifts[3] = '{-1, -2, -1};
+    int stood;
+
+    poll_race_setup();
+    stood = 0;
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int offset = POLL_CANCEL_FIRST; offset <= POLL_CANCEL_LAST; offset++) begin
+        poll_race_round(shifts[pass], pass != 2, offset);
+        if (!expiry_seen) begin
+          if (pass != 2) begin
+            fail($sformatf("no expiry at offset %0d, pass %0d, although the ACK_SN does not pass POLL_SN",
+                           offset, pass));
+          end
+        end else begin
+          if (!poll_came) begin
+            fail($sformatf("no poll retransmission of SN %0d at offset %0d, pass %0d", race_sn, offset, pass));
+          end
+          sample_register(REG_STATUS);
+          if (!read_data[0]) begin
+            fail($sformatf("restart cancelled by an ACK_SN at or below the retransmitted SN, offset %0d, pass %0d",
+                           offset, pass));
+            model.timer_running = 0;
+            ack_all();
+            continue;
+          end
+          count = model.count_of(race_sn);
+          expired = model.counters[POLL_EXPIRED];
+          tick_once();
+          wait_settled();
+          expect_value($sformatf("POLL_EXPIRED after the next tick, offset %0d", offset),
+                       model.counters[POLL_EXPIRED], expired + 1);
+          expect_value($sformatf("poll retransmissions of SN %0d, offset %0d", race_sn, offset),
+                       model.count_of(race_sn), count + 1);
+          stood++;
         end
+        check_registers();
+        ack_all();
       end
-      if (verbose) begin
-        note($sformatf("offset %0d: timer %0d after the STATUS, second poll retransmitted %0d", offset, timer_on,
-                       poll_came));
+    end
+    summary = $sformatf("%s, poll restart stood at %0d of %0d offsets", summary, stood,
+                        3 * (POLL_CANCEL_LAST - POLL_CANCEL_FIRST + 1));
+  endtask
+
+  // A poll retransmission claimed near the walker's release of the last SN must not retransmit the
+  // released handle. The SN is alone in the window, and the ACK command moves from before the expiring
+  // tick to after it, so the expiry goes from cancelled by the ACK, through the cycle in which the ACK
+  // takes effect, to a retransmission whose restart the ACK then cancels. A retransmission is accepted
+  // only while the handle has not been released at the port.
+  task automatic test_pollrace();
+    int retransmitted;
+    int dropped;
+    int unexpired;
+    int nearest;
+
+    poll_race_setup();
+    retransmitted = 0;
+    dropped = 0;
+    unexpired = 0;
+    nearest = 1000;
+    for (int offset = POLL_RACE_FIRST; offset <= POLL_RACE_LAST; offset++) begin
+      poll_race_round(0, 1, offset, 1);
+      if (poll_came) begin
+        retransmitted++;
+      end else if (expiry_seen) begin
+        dropped++;
+      end else begin
+        unexpired++;
+      end
+      if (expiry_seen && race_release_cycle - race_tick < nearest) begin
+        nearest = race_release_cycle - race_tick;
       end
       check_registers();
-      offsets++;
     end
-    note($sformatf("poll against release: timer ran on at %0d of %0d offsets, second poll retransmitted at %0d and dropped at %0d",
-                   running, offsets, second_retx, second_dropped));
-    if (running == 0) begin
-      fail("the timer never ran on behind the STATUS, so no second poll met a release");
+    note($sformatf("poll against release: %0d offsets, %0d retransmitted, %0d dropped, %0d not expired, nearest release %0d cycles after an expiring tick",
+                   POLL_RACE_LAST - POLL_RACE_FIRST + 1, retransmitted, dropped, unexpired, nearest));
+    if (retransmitted == 0 || unexpired == 0) begin
+      fail("the expiry never crossed the ACK that releases the last SN");
     end
-    summary = $sformatf("%s, poll against release at %0d offsets: %0d retransmitted, %0d dropped", summary,
-                        running, second_retx, second_dropped);
-    ack_all();
-    check_registers();
+    summary = $sformatf("%s, poll against release at %0d offsets: %0d retransmitted, %0d dropped, %0d not expired",
+                        summary, POLL_RACE_LAST - POLL_RACE_FIRST + 1, retransmitted, dropped, unexpired);
   endtask
 
   // the poll descriptor comes, or lapses once the ports have been quiet for 64 cycles after the tick
@@ -2599,8 +2795,10 @@ module rlc_window_tb;
     test_poll();
     check_registers();
 
-    // the bench allows 12 runs, so the poll race case ends this one
+    // the bench allows 12 runs, so the poll timer cases end this one
     ack_all();
+    test_pollcancel();
+    test_pollstands();
     test_pollrace();
   endtask
 
@@ -3200,6 +3398,8 @@ module rlc_window_tb;
       "marks": test_marks();
       "freed": test_freed();
       "pollrace": test_pollrace();
+      "pollcancel": test_pollcancel();
+      "pollstands": test_pollstands();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
