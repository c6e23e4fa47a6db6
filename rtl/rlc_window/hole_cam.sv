module hole_cam #(
  parameter int HOLE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // cycle 1
  input  logic        lookup,
  input  logic [9:0]  lookup_index,
  input  logic [15:0] lookup_start,
  input  logic [15:0] lookup_end,

  // cycle 3
  output logic        covered,
  output logic        reserved,
  input  logic        commit,
  input  logic [13:0] number,

  // sent descriptors
  input  logic        retx_done,
  input  logic [13:0] done_count
);

  function automatic int id_width(input int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width++;
    end
    return width;
  endfunction

  localparam int ID_BITS = id_width(HOLE_ENTRIES);

  logic [HOLE_ENTRIES-1:0] hole_valid;
  logic [9:0]              hole_index [HOLE_ENTRIES];
  logic [15:0]             hole_start [HOLE_ENTRIES];
  logic [15:0]             hole_end [HOLE_ENTRIES];
  logic [13:0]             hole_number [HOLE_ENTRIES];

  // lookups in cycles 2 and 3
  logic               s2_lookup;
  logic [9:0]         s2_index;
  logic [15:0]        s2_start;
  logic [15:0]        s2_end;
  logic [HOLE_ENTRIES-1:0] s2_hit;
  logic [HOLE_ENTRIES-1:0] s2_seen;
  logic               s2_seen_ahead1;
  logic               s2_seen_ahead2;
  logic               s2_hit_ahead1;
  logic               s2_hit_ahead2;
  logic               s3_lookup;
  logic [HOLE_ENTRIES-1:0] s3_hit;
  logic [HOLE_ENTRIES-1:0] s3_seen;
  logic               s3_seen_ahead1;
  logic               s3_seen_ahead2;
  logic               s3_hit_ahead1;
  logic               s3_hit_ahead2;
  logic               s3_first_found;
  logic               s3_second_found;
  logic [ID_BITS-1:0] s3_first_id;
  logic [ID_BITS-1:0] s3_second_id;
  logic [ID_BITS-1:0] last_id;
  logic [9:0]         s3_index;
  logic [15:0]        s3_start;
  logic [15:0]        s3_end;
  logic               commit_ago1;
  logic               commit_ago2;

  // cycle 1: compare every entry and the two lookups ahead

  logic [HOLE_ENTRIES-1:0] entry_hit;
  logic [HOLE_ENTRIES-1:0] entry_seen;
  logic                    ahead1_seen;
  logic                    ahead2_seen;
  logic                    ahead1_hit;
  logic                    ahead2_hit;

  always_comb begin
    for (int entry = 0; entry < HOLE_ENTRIES; entry++) begin
      entry_seen[entry] = hole_valid[entry] && hole_index[entry] == lookup_index;
      entry_hit[entry] = entry_seen[entry] && hole_start[entry] <= lookup_start && lookup_end <= hole_end[entry];
    end
  end

  assign ahead1_seen = s2_lookup && s2_index == lookup_index;
  assign ahead2_seen = s3_lookup && s3_index == lookup_index;
  assign ahead1_hit = ahead1_seen && s2_start <= lookup_start && lookup_end <= s2_end;
  assign ahead2_hit = ahead2_seen && s3_start <= lookup_start && lookup_end <= s3_end;

  // cycle 2: the two lowest free entries; the lookup one ahead may still take the first of them

  logic                    first_found;
  logic                    second_found;
  logic [ID_BITS-1:0]      first_id;
  logic [ID_BITS-1:0]      second_id;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_id = '0;
    second_id = '0;
    for (int entry = 0; entry < HOLE_ENTRIES; entry++) begin
      if (!hole_valid[entry]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_id = ID_BITS'(entry);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_id = ID_BITS'(entry);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lookup <= 1'b0;
      s3_lookup <= 1'b0;
      commit_ago1 <= 1'b0;
      commit_ago2 <= 1'b0;
    end else begin
      s2_lookup <= lookup;
      s3_lookup <= s2_lookup;
      commit_ago1 <= commit;
      commit_ago2 <= commit_ago1;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= lookup_index;
    s2_start <= lookup_start;
    s2_end <= lookup_end;
    s2_hit <= entry_hit;
    s2_seen <= entry_seen;
    s2_seen_ahead1 <= ahead1_seen;
    s2_seen_ahead2 <= ahead2_seen;
    s2_hit_ahead1 <= ahead1_hit;
    s2_hit_ahead2 <= ahead2_hit;
    s3_index <= s2_index;
    s3_start <= s2_start;
    s3_end <= s2_end;
    s3_hit <= s2_hit;
    s3_seen <= s2_seen;
    s3_seen_ahead1 <= s2_seen_ahead1;
    s3_seen_ahead2 <= s2_seen_ahead2;
    s3_hit_ahead1 <= s2_hit_ahead1;
    s3_hit_ahead2 <= s2_hit_ahead2;
    s3_first_found <= first_found;
    s3_second_found <= second_found;
    s3_first_id <= first_id;
    s3_second_id <= second_id;
  end

  // cycle 3: a lookup ahead counts only if it took its entry
  //
  // A pending SN holds either one whole-PDU descriptor or segment descriptors only, each with an
  // entry here. A pending SN without an entry therefore waits for a whole PDU, which covers any range.

  logic               any_seen;
  logic               first_taken;
  logic               settle_found;
  logic [ID_BITS-1:0] settle_id;

  // an entry is taken only by a lookup that commits, so a covered range leaves the table as it was
  assign first_taken = commit_ago1 && last_id == s3_first_id;
  assign settle_found = first_taken ? s3_second_found : s3_first_found;
  assign settle_id = first_taken ? s3_second_id : s3_first_id;

  always_ff @(posedge clk) begin
    last_id <= settle_id;
  end

  // The lookup keeps which entries it saw, and an entry whose descriptor has been sent since then
  // no longer counts, as the pending state that cycle 3 reads no longer holds it. No entry is taken
  // again before cycle 3, since only lookups at or behind this one choose from the entries freed.
  assign any_seen = (s3_seen & hole_valid) != '0 || (s3_seen_ahead1 && commit_ago1) ||
                    (s3_seen_ahead2 && commit_ago2);
  assign covered = !any_seen || (s3_hit & hole_valid) != '0 || (s3_hit_ahead1 && commit_ago1) ||
                   (s3_hit_ahead2 && commit_ago2);
  assign reserved = s3_lookup && settle_found;

  // entries

  for (genvar entry = 0; entry < HOLE_ENTRIES; entry++) begin : g_entry
    logic settle;
    logic sent;

    assign settle = s3_lookup && settle_found && settle_id == ID_BITS'(entry);
    assign sent = retx_done && hole_number[entry] == done_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hole_valid[entry] <= 1'b0;
      end else begin
        if (settle && commit) begin
          hole_valid[entry] <= 1'b1;
        end else if (sent) begin
          hole_valid[entry] <= 1'b0;
        end
      end
    end

    logic entry_clk;

    clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (settle && commit),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [9:0]  index_q;
    logic [15:0] start_q;
    logic [15:0] end_q;
    logic [13:0] number_q;

    always_ff @(posedge entry_clk) begin
      index_q <= s3_index;
      start_q <= s3_start;
      end_q <= s3_end;
      number_q <= number;
    end

    assign hole_index[entry] = index_q;
    assign hole_start[entry] = start_q;
    assign hole_end[entry] = end_q;
    assign hole_number[entry] = number_q;
  end

endmodule
