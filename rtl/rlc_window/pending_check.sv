module pending_check (
  input  logic [13:0] number,
  input  logic [13:0] done_count,
  input  logic [13:0] write_count,
  input  logic        count_wrap,
  output logic        pending
);

  logic from_done;
  logic before_write;

  // pending numbers lie in [done_count, write_count) modulo 2^14
  assign from_done = number >= done_count;
  assign before_write = number < write_count;
  assign pending = count_wrap ? (from_done || before_write) : (from_done && before_write);

endmodule
