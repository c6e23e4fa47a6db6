module store_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        nack_read,
  input logic [9:0]  nack_index,
  input logic [63:0] nack_entry,
  input logic        grant_a,
  input logic [9:0]  read_a_index,
  input logic [35:0] entry_a,
  input logic        grant_b,
  input logic [9:0]  read_b_index,
  input logic [35:0] entry_b,
  input logic        post_valid,
  input logic [9:0]  post_index,
  input logic [63:0] post_data,
  input logic        pdu_write,
  input logic [9:0]  pdu_index,
  input logic [63:0] pdu_data,
  input logic        walker_write,
  input logic [9:0]  walker_index,
  input logic [63:0] walker_data
);

  localparam int PRINTED_ERRORS = 10;

  // shadow of the window, written in the cycle of each write
  logic [63:0] shadow [1024];
  bit          written [1024];

  longint cycle = 0;
  longint nack_checked = 0;
  longint walker_checked = 0;
  longint unwritten = 0;
  longint errors = 0;
  bit     armed = 0;
  string  path = $sformatf("%m");

  // reads issued in cycle 1, answered in cycle 2
  bit         nack_pending = 0;
  bit         a_pending = 0;
  bit         b_pending = 0;
  logic [9:0] nack_pending_index;
  logic [9:0] a_pending_index;
  logic [9:0] b_pending_index;

  function automatic void report(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("CHECK ERROR reads %s cycle %0d (%0.2f ns): %s", path, cycle, $realtime, message);
    end
  endfunction

  function automatic logic [35:0] walker_fields(input logic [63:0] value);
    return {value[55:40], value[19:0]};
  endfunction

  // The posted write-back and the walker's write of cycle 2 are forwarded to the reads answered in
  // that cycle, the posted one first. A PDU write of cycle 2 is not, and counts from cycle 3 on.
  function automatic bit newest(input logic [9:0] index, output logic [63:0] value);
    value = shadow[index];
    if (post_valid && post_index == index) begin
      value = post_data;
      return 1;
    end
    if (walker_write && walker_index == index) begin
      value = walker_data;
      return 1;
    end
    return written[index];
  endfunction

  logic [63:0] expected;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      armed = 1;
      nack_pending = 0;
      a_pending = 0;
      b_pending = 0;
      for (int index = 0; index < 1024; index++) begin
        written[index] = 0;
      end
    end else if (armed) begin

      // answers of the reads issued in the last cycle
      if (nack_pending) begin
        if (!newest(nack_pending_index, expected)) begin
          unwritten++;
        end else begin
          nack_checked++;
          if (nack_entry !== expected) begin
            report($sformatf("NACK read of index %0d returned %h, newest value %h",
                             nack_pending_index, nack_entry, expected));
          end
        end
      end
      if (a_pending) begin
        if (!newest(a_pending_index, expected)) begin
          unwritten++;
        end else begin
          walker_checked++;
          if (entry_a !== walker_fields(expected)) begin
            report($sformatf("walker read A of index %0d returned %h, newest value %h",
                             a_pending_index, entry_a, walker_fields(expected)));
          end
        end
      end
      if (b_pending) begin
        if (!newest(b_pending_index, expected)) begin
          unwritten++;
        end else begin
          walker_checked++;
          if (entry_b !== walker_fields(expected)) begin
            report($sformatf("walker read B of index %0d returned %h, newest value %h",
                             b_pending_index, entry_b, walker_fields(expected)));
          end
        end
      end

      // writes of this cycle, the posted one last because it wins an entry that two writers share
      if (walker_write) begin
        shadow[walker_index] = walker_data;
        written[walker_index] = 1;
      end
      if (pdu_write) begin
        shadow[pdu_index] = pdu_data;
        written[pdu_index] = 1;
      end
      if (post_valid) begin
        shadow[post_index] = post_data;
        written[post_index] = 1;
      end

      // reads of this cycle
      nack_pending = nack_read;
      nack_pending_index = nack_index;
      a_pending = grant_a;
      a_pending_index = read_a_index;
      b_pending = grant_b;
      b_pending_index = read_b_index;
    end
  end

  final begin
    $display("CHECK reads %s: %0d reads checked (%0d NACK, %0d walker), %0d of unwritten entries, %0d errors",
             path, nack_checked + walker_checked, nack_checked, walker_checked, unwritten, errors);
  end

endmodule
