`timescale 1ns / 1ps

package window_scoreboard_pkg;

  import rlc_model_pkg::*;

  localparam int unsigned HOLE_ENTRIES = 16;

  // one bearer's reference model, fed from the top's ports
  class window_scoreboard;
    int unsigned     bearer;
    rlc_window_model model;
    // notifications held at the partition input while its window holds 1,024 SNs
    logic [95:0]     waiting[$];
    int unsigned     notifications_taken;
    // set only where a run lets the poll timer expire; elsewhere a poll retransmission is a fault
    bit              timer_may_expire;

    function new(int unsigned bearer_in);
      bearer = bearer_in;
      model = new(HOLE_ENTRIES);
      notifications_taken = 0;
      timer_may_expire = 0;
    endfunction

    function void reset();
      model.reset();
      waiting.delete();
      notifications_taken = 0;
    endfunction

    function void admit_waiting();
      while (waiting.size() != 0 && model.occupancy() < WINDOW_SIZE) begin
        if (model.notification(waiting.pop_front())) begin
          notifications_taken++;
        end
      end
    endfunction

    // returns 1 when the notification's handle enters the window, now or once there is room
    function bit notification(logic [95:0] word);
      bit taken;
      if (waiting.size() != 0 || model.occupancy() >= WINDOW_SIZE) begin
        taken = word[51:38] != 0 && word[17:0] == model.wrap(longint'(model.tx_next) + waiting.size());
        waiting.push_back(word);
        return taken;
      end
      taken = model.notification(word);
      if (taken) begin
        notifications_taken++;
      end
      return taken;
    endfunction

    function void command(logic [63:0] word);
      model.command(word);
      admit_waiting();
    endfunction

    // compares a descriptor accepted at the top's port and returns what differs
    function string descriptor(logic [95:0] word);
      logic [95:0] expected;
      if (timer_may_expire && model.expected_retx.size() == 0 && model.timer_running && word[70]) begin
        poll_timer_expired();
      end
      while (model.expected_retx.size() != 0 && model.expected_retx[0].optional
             && descriptor_word(model.expected_retx[0], bearer) != word) begin
        void'(model.expected_retx.pop_front());
        model.optional_skipped();
      end
      if (model.expected_retx.size() == 0) begin
        return $sformatf("unexpected descriptor (%s)", descriptor_text(word));
      end
      expected = descriptor_word(model.expected_retx[0], bearer);
      if (model.expected_retx[0].optional) begin
        model.optional_taken();
      end
      void'(model.expected_retx.pop_front());
      model.retx_done();
      model.retx_sent();
      if (expected != word) begin
        return $sformatf("expected %s, seen %s", descriptor_text(expected), descriptor_text(word));
      end
      return "";
    endfunction

    function string release_word(logic [31:0] word);
      release_t expected;
      if (model.expected_release.size() == 0) begin
        return "unexpected release";
      end
      expected = model.expected_release.pop_front();
      model.release_sent();
      admit_waiting();
      if (rlc_model_pkg::release_word(expected.handle, bearer) != word) begin
        return $sformatf("expected handle %h of SN %0d, seen handle %h", expected.handle, expected.sn, word[19:0]);
      end
      return "";
    endfunction

    function bit handle_queued(logic [19:0] handle);
      foreach (model.expected_retx[index]) begin
        if (!model.expected_retx[index].optional && model.expected_retx[index].handle == handle) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit settled();
      return model.expected_retx.size() == 0 && model.expected_release.size() == 0 && waiting.size() == 0;
    endfunction

    function string describe_due();
      string text;
      text = $sformatf("%0d descriptors, %0d releases, %0d waiting notifications", model.expected_retx.size(),
                       model.expected_release.size(), waiting.size());
      if (model.expected_retx.size() != 0) begin
        text = {text, ", next ", descriptor_text(descriptor_word(model.expected_retx[0], bearer))};
      end
      if (model.expected_release.size() != 0) begin
        text = {text, $sformatf(", next release SN %0d handle %h", model.expected_release[0].sn,
                                model.expected_release[0].handle)};
      end
      return text;
    endfunction

    // the timer's expiry, applied when the port or a register shows it
    function void poll_timer_expired();
      while (model.timer_running && !model.tick_expires()) begin
        model.tick();
      end
      if (model.timer_running) begin
        model.tick();
      end
    endfunction

    function bit [17:0] tx_next();
      return model.tx_next;
    endfunction

    function bit [17:0] tx_next_ack();
      return model.tx_next_ack;
    endfunction

    function int unsigned occupancy();
      return model.occupancy();
    endfunction

    function bit full();
      return model.full();
    endfunction

    function bit poll();
      return model.poll_wanted;
    endfunction

    function bit long_sn();
      return model.sn_length[0];
    endfunction

    function bit sn_busy(bit [17:0] sn);
      return model.in_window(sn) && model.pending(sn);
    endfunction

    function int unsigned pdu_length(bit [17:0] sn);
      return model.in_window(sn) ? model.length_of(sn) : 0;
    endfunction

    function int unsigned accepted_notifications();
      return notifications_taken;
    endfunction

    function logic [15:0] read_register(bit [5:0] address);
      return model.read_register(address);
    endfunction

    function void write_register(bit [5:0] address, logic [15:0] data);
      model.write_register(address, data);
    endfunction
  endclass

endpackage
