module store_writer_check #(
  parameter int ENTRIES = 14
) (
  input logic               clk,
  input logic               rst_n,
  input logic               post_valid,
  input logic               post_direct,
  input logic [9:0]         post_index,
  input logic [ENTRIES-1:0] post_slot,
  input logic               pdu_write,
  input logic               pdu_direct,
  input logic [9:0]         pdu_index,
  input logic [ENTRIES-1:0] pdu_slot,
  input logic               walker_write,
  input logic [9:0]         walker_index,
  input logic [ENTRIES-1:0] walker_slot,
  input logic [ENTRIES-1:0] buffer_valid,
  input logic [9:0]         buffer_index [ENTRIES]
);

  localparam int PRINTED_ERRORS = 10;

  longint cycle = 0;
  longint checked = 0;
  longint writes = 0;
  longint taken = 0;
  longint merges = 0;
  longint direct = 0;
  longint errors = 0;
  bit     armed = 0;
  string  path = $sformatf("%m");

  function automatic void report(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("CHECK ERROR writers %s cycle %0d (%0.2f ns): %s", path, cycle, $realtime, message);
    end
  endfunction

  // a write that does not go straight to its bank needs exactly one entry, either the held entry
  // of its index or a free one
  function automatic void check_choice(string name, logic [ENTRIES-1:0] slot, logic [9:0] index);
    if (!$onehot(slot)) begin
      report($sformatf("%s write of index %0d chose entries %b", name, index, slot));
      return;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (slot[entry] && buffer_valid[entry]) begin
        merges++;
        if (buffer_index[entry] != index) begin
          report($sformatf("%s write of index %0d merged into entry %0d, which holds index %0d",
                           name, index, entry, buffer_index[entry]));
        end
      end else if (slot[entry]) begin
        taken++;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      armed = 1;
    end else if (armed) begin
      checked++;

      // entry choice of each writer
      if (post_valid && !post_direct) begin
        check_choice("posted", post_slot, post_index);
      end else if (post_slot != '0) begin
        report($sformatf("entries %b chosen for the posted write, which needs none", post_slot));
      end
      if (pdu_write && !pdu_direct) begin
        check_choice("PDU", pdu_slot, pdu_index);
      end else if (pdu_slot != '0) begin
        report($sformatf("entries %b chosen for the PDU write, which needs none", pdu_slot));
      end
      if (walker_write) begin
        check_choice("walker", walker_slot, walker_index);
      end else if (walker_slot != '0) begin
        report($sformatf("entries %b chosen for the walker write, which needs none", walker_slot));
      end
      writes += longint'(post_valid) + longint'(pdu_write) + longint'(walker_write);
      direct += longint'(post_valid && post_direct) + longint'(pdu_write && pdu_direct);

      // one writer per entry
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (int'(post_slot[entry]) + int'(pdu_slot[entry]) + int'(walker_slot[entry]) > 1) begin
          report($sformatf("entry %0d chosen by more than one writer (posted %0d, PDU %0d, walker %0d)",
                           entry, post_slot[entry], pdu_slot[entry], walker_slot[entry]));
        end
      end

      // one entry per index
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (buffer_valid[first] && buffer_valid[second] && buffer_index[first] == buffer_index[second]) begin
            report($sformatf("entries %0d and %0d both hold index %0d", first, second, buffer_index[first]));
          end
        end
      end
    end
  end

  final begin
    $display("CHECK writers %s: %0d cycles, %0d writes, %0d entries taken, %0d merges, %0d direct, %0d errors",
             path, checked, writes, taken, merges, direct, errors);
  end

endmodule
