package rlc_model_pkg;

  localparam int unsigned WINDOW_SIZE = 1024;
  localparam int unsigned FULL_LEVEL = 1008;
  localparam int unsigned HOLE_SIZE = 16;
  localparam int unsigned END_OF_PDU = 'hFFFF;
  localparam int unsigned COUNT_LIMIT = 63;

  // register addresses
  localparam int unsigned REG_SN_LENGTH = 'h00;
  localparam int unsigned REG_POLL_PDU = 'h01;
  localparam int unsigned REG_POLL_BYTE = 'h02;
  localparam int unsigned REG_T_POLL_RETRANSMIT = 'h03;
  localparam int unsigned REG_MAX_RETX = 'h04;
  localparam int unsigned REG_TX_NEXT_ACK_LOW = 'h08;
  localparam int unsigned REG_TX_NEXT_ACK_HIGH = 'h09;
  localparam int unsigned REG_TX_NEXT_LOW = 'h0A;
  localparam int unsigned REG_TX_NEXT_HIGH = 'h0B;
  localparam int unsigned REG_STATUS = 'h0C;
  localparam int unsigned REG_COUNTER_FIRST = 'h10;
  localparam int unsigned REG_COUNTER_LAST = 'h1B;

  // counter index, register address less REG_COUNTER_FIRST
  localparam int unsigned STATUS_DISCARDED = 0;
  localparam int unsigned NACK_DROPPED = 1;
  localparam int unsigned SEGMENT_WHOLE = 2;
  localparam int unsigned NACK_STALE = 3;
  localparam int unsigned STATUS_ERROR = 4;
  localparam int unsigned HOLE_FULL = 5;
  localparam int unsigned PDU_DROPPED = 6;
  localparam int unsigned MAX_RETX_REACHED = 7;
  localparam int unsigned RETX_SENT = 8;
  localparam int unsigned RELEASED = 9;
  localparam int unsigned POLL_EXPIRED = 10;
  localparam int unsigned NACK_CLIPPED = 11;
  localparam int unsigned COUNTER_COUNT = 12;

  localparam int unsigned SN_SENT = 0;
  localparam int unsigned SN_NACKED = 1;
  localparam int unsigned SN_ACKED = 2;

  localparam bit [1:0] COMMAND_NACK = 2'b00;
  localparam bit [1:0] COMMAND_ACK = 2'b01;
  localparam bit [1:0] COMMAND_END = 2'b10;
  localparam bit [1:0] COMMAND_RESERVED = 2'b11;

  typedef struct {
    int unsigned sn;
    int unsigned handle;
    int unsigned so_start;
    int unsigned so_end;
    bit          poll;
    bit          segment;
    longint      number;
    bit          optional;
  } descriptor_t;

  typedef struct {
    int unsigned sn;
    int unsigned handle;
  } release_t;

  typedef struct {
    int unsigned sn;
    int unsigned so_start;
    int unsigned so_end;
    longint      number;
  } hole_t;

  typedef struct {
    int unsigned handle;
    int unsigned length;
    int unsigned count;
    int unsigned state;
    longint      latest;
    longint      latest_whole;
  } entry_t;

  typedef struct {
    int unsigned sn;
    int unsigned range;
    bit          segment;
    int unsigned so_start;
    int unsigned so_end;
  } nack_field_t;

  // word formats

  function automatic logic [63:0] nack_word(int unsigned sn, int unsigned range, bit segment,
                                            int unsigned so_start, int unsigned so_end);
    logic [63:0] word;
    word = '0;
    word[17:0] = sn[17:0];
    word[25:18] = range[7:0];
    word[26] = segment;
    if (segment) begin
      word[42:27] = so_start[15:0];
      word[58:43] = so_end[15:0];
    end
    word[63:62] = COMMAND_NACK;
    return word;
  endfunction

  function automatic logic [63:0] ack_word(int unsigned sn);
    logic [63:0] word;
    word = '0;
    word[17:0] = sn[17:0];
    word[63:62] = COMMAND_ACK;
    return word;
  endfunction

  function automatic logic [63:0] end_word(bit error);
    logic [63:0] word;
    word = '0;
    word[0] = error;
    word[63:62] = COMMAND_END;
    return word;
  endfunction

  function automatic logic [63:0] reserved_word(int unsigned payload);
    logic [63:0] word;
    word = '0;
    word[31:0] = payload;
    word[63:62] = COMMAND_RESERVED;
    return word;
  endfunction

  function automatic logic [95:0] pdu_word(int unsigned sn, int unsigned handle, int unsigned length,
                                           bit poll, int unsigned bearer);
    logic [95:0] word;
    word = '0;
    word[17:0] = sn[17:0];
    word[37:18] = handle[19:0];
    word[51:38] = length[13:0];
    word[52] = poll;
    word[95:93] = bearer[2:0];
    return word;
  endfunction

  function automatic logic [95:0] descriptor_word(descriptor_t descriptor, int unsigned bearer);
    logic [95:0] word;
    word = '0;
    word[17:0] = descriptor.sn[17:0];
    word[37:18] = descriptor.handle[19:0];
    word[53:38] = descriptor.so_start[15:0];
    word[69:54] = descriptor.so_end[15:0];
    word[70] = descriptor.poll;
    word[71] = descriptor.segment;
    word[95:93] = bearer[2:0];
    return word;
  endfunction

  function automatic logic [31:0] release_word(int unsigned handle, int unsigned bearer);
    logic [31:0] word;
    word = '0;
    word[19:0] = handle[19:0];
    word[31:29] = bearer[2:0];
    return word;
  endfunction

  function automatic string descriptor_text(logic [95:0] word);
    return $sformatf("sn %0d handle %0d so %0d..%0d poll %0d segment %0d bearer %0d reserved %h",
                     word[17:0], word[37:18], word[53:38], word[69:54], word[70], word[71],
                     word[95:93], word[92:72]);
  endfunction

  function automatic string command_text(logic [63:0] word);
    case (word[63:62])
      COMMAND_NACK: begin
        return $sformatf("NACK sn %0d range %0d segment %0d so %0d..%0d", word[17:0], word[25:18],
                         word[26], word[42:27], word[58:43]);
      end
      COMMAND_ACK: return $sformatf("ACK sn %0d", word[17:0]);
      COMMAND_END: return $sformatf("END error %0d", word[0]);
      default: return "reserved";
    endcase
  endfunction

  // deterministic generator, independent of the simulator's own seed
  class rlc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      if (limit == 0) begin
        return 0;
      end
      value = next() >> 16;
      return int'(value % limit);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // the fields of one STATUS PDU, as the parser hands them to a partition
  class rlc_status;
    int unsigned ack_sn;
    nack_field_t nacks[$];
    bit          cut;

    function new(int unsigned acknowledged);
      ack_sn = acknowledged;
      cut = 0;
    endfunction

    function void add_nack(int unsigned sn, int unsigned range, bit segment,
                           int unsigned so_start, int unsigned so_end);
      nack_field_t field;
      field.sn = sn;
      field.range = range;
      field.segment = segment;
      field.so_start = segment ? so_start : 0;
      field.so_end = segment ? so_end : 0;
      nacks.push_back(field);
    endfunction

    function void add_whole(int unsigned sn, int unsigned range);
      add_nack(sn, range, 0, 0, 0);
    endfunction

    function void commands(ref logic [63:0] words[$]);
      words.push_back(ack_word(ack_sn));
      foreach (nacks[index]) begin
        words.push_back(nack_word(nacks[index].sn, nacks[index].range, nacks[index].segment,
                                  nacks[index].so_start, nacks[index].so_end));
      end
      words.push_back(end_word(cut));
    endfunction
  endclass

  class rlc_window_model;
    int unsigned hole_size;

    int unsigned sn_length;
    int unsigned poll_pdu;
    int unsigned poll_byte;
    int unsigned t_poll_retransmit;
    int unsigned max_retx;
    int unsigned counters[COUNTER_COUNT];
    bit          max_reached;

    int unsigned tx_next_ack;
    int unsigned tx_next;
    entry_t      entries[WINDOW_SIZE];

    descriptor_t expected_retx[$];
    release_t    expected_release[$];
    longint      written;
    longint      done;
    hole_t       holes[$];

    bit          status_open;
    bit          status_good;
    int unsigned ack_sn;
    int unsigned ack_offset;
    int unsigned release_offset;
    bit          have_nack;
    bit          count_held;
    int unsigned previous_last_sn;
    int          highest_kept;
    bit          nacked[WINDOW_SIZE];

    int unsigned     pdu_count;
    longint unsigned byte_count;
    bit              poll_wanted;
    bit              timer_running;
    int unsigned     timer_left;
    int unsigned     poll_sn;
    int unsigned     timer_ack_sn;
    bit              timer_ack_hold;
    bit              timer_ack_waiting;
    int unsigned     timer_ack_next;

    // rollback of a NACK whose retx_done may or may not have been seen
    bit          optional_open;
    entry_t      optional_entry;
    int unsigned optional_sn;
    int unsigned optional_counters[COUNTER_COUNT];
    bit          optional_max_reached;

    function new(int unsigned entries_in_hole_table = HOLE_SIZE);
      hole_size = entries_in_hole_table;
      reset();
    endfunction

    function void reset();
      sn_length = 1;
      poll_pdu = 16;
      poll_byte = 64;
      t_poll_retransmit = 45;
      max_retx = 8;
      foreach (counters[index]) begin
        counters[index] = 0;
      end
      max_reached = 0;
      tx_next_ack = 0;
      tx_next = 0;
      foreach (entries[index]) begin
        entries[index] = '{handle: 0, length: 0, count: 0, state: SN_ACKED, latest: -1, latest_whole: -1};
        nacked[index] = 0;
      end
      expected_retx.delete();
      expected_release.delete();
      written = 0;
      done = 0;
      holes.delete();
      status_open = 0;
      status_good = 0;
      ack_sn = 0;
      ack_offset = 0;
      release_offset = 0;
      have_nack = 0;
      previous_last_sn = 0;
      highest_kept = -1;
      pdu_count = 0;
      byte_count = 0;
      poll_wanted = 0;
      timer_running = 0;
      timer_left = 0;
      poll_sn = 0;
      timer_ack_sn = 0;
      timer_ack_hold = 0;
      timer_ack_waiting = 0;
      timer_ack_next = 0;
      optional_open = 0;
    endfunction

    // sequence number arithmetic

    function int unsigned modulus();
      return sn_length[0] ? 262144 : 4096;
    endfunction

    function int unsigned wrap(longint value);
      return int'(value & (modulus() - 1));
    endfunction

    function bit below(int unsigned first, int unsigned second);
      int unsigned distance;
      distance = wrap(longint'(second) - longint'(first));
      return distance >= 1 && distance <= modulus() / 2;
    endfunction

    function int unsigned occupancy();
      return wrap(longint'(tx_next) - longint'(tx_next_ack));
    endfunction

    function bit full();
      return occupancy() > FULL_LEVEL;
    endfunction

    function bit in_window(int unsigned sn);
      return wrap(longint'(sn) - longint'(tx_next_ack)) < occupancy();
    endfunction

    function int unsigned sn_at(int unsigned offset);
      return wrap(longint'(tx_next_ack) + longint'(offset));
    endfunction

    function bit pending(int unsigned sn);
      longint latest;
      latest = entries[sn % WINDOW_SIZE].latest;
      return latest >= 0 && latest >= done;
    endfunction

    function int unsigned length_of(int unsigned sn);
      return entries[sn % WINDOW_SIZE].length;
    endfunction

    function int unsigned state_of(int unsigned sn);
      return entries[sn % WINDOW_SIZE].state;
    endfunction

    function int unsigned handle_of(int unsigned sn);
      return entries[sn % WINDOW_SIZE].handle;
    endfunction

    function int unsigned count_of(int unsigned sn);
      return entries[sn % WINDOW_SIZE].count;
    endfunction

    function int unsigned active_holes();
      purge_holes();
      return holes.size();
    endfunction

    function void purge_holes();
      for (int index = holes.size() - 1; index >= 0; index--) begin
        if (holes[index].number < done) begin
          holes.delete(index);
        end
      end
    endfunction

    function void count(int unsigned index);
      counters[index] = (counters[index] + 1) & 'hFFFF;
    endfunction

    // new-PDU notifications

    function bit notification(logic [95:0] word);
      int unsigned sn;
      int unsigned length;
      entry_t entry;
      sn = word[17:0];
      length = word[51:38];
      if (sn != tx_next || length == 0 || occupancy() >= WINDOW_SIZE) begin
        count(PDU_DROPPED);
        return 0;
      end
      entry.handle = word[37:18];
      entry.length = length;
      entry.count = 0;
      entry.state = SN_SENT;
      entry.latest = -1;
      entry.latest_whole = -1;
      entries[sn % WINDOW_SIZE] = entry;
      tx_next = wrap(longint'(tx_next) + 1);
      pdu_count = pdu_count + 1;
      byte_count = byte_count + length;
      if (word[52]) begin
        pdu_count = 0;
        byte_count = 0;
        poll_wanted = 0;
        poll_sn = sn;
        timer_running = 1;
        timer_left = t_poll_retransmit;
      end else if ((poll_pdu != 0 && pdu_count >= poll_pdu) ||
                   (poll_byte != 0 && byte_count >= 64'd1024 * poll_byte)) begin
        poll_wanted = 1;
      end
      return 1;
    endfunction

    // commands

    // clip a NACK to the window and ACK_SN; offsets are from TX_Next_Ack and may be negative
    function void clip(logic [63:0] word, output int first, output int last, output int keep_first,
                       output int keep_last);
      int unsigned sn;
      int unsigned range;
      int unsigned distance;
      sn = word[17:0];
      range = word[25:18] == 0 ? 1 : word[25:18];
      distance = wrap(longint'(sn) - longint'(tx_next_ack));
      first = distance >= modulus() / 2 ? int'(distance) - int'(modulus()) : int'(distance);
      last = first + int'(range) - 1;
      keep_first = first < 0 ? 0 : first;
      keep_last = last >= int'(ack_offset) ? int'(ack_offset) - 1 : last;
    endfunction

    function void command(logic [63:0] word);
      case (word[63:62])
        COMMAND_ACK: ack_command(word);
        COMMAND_NACK: nack_command(word);
        COMMAND_END: end_command(word);
        default: ;
      endcase
    endfunction

    function void ack_command(logic [63:0] word);
      int unsigned sn;
      sn = word[17:0];
      status_open = 1;
      have_nack = 0;
      highest_kept = -1;
      release_offset = 0;
      foreach (nacked[index]) begin
        nacked[index] = 0;
      end
      if (wrap(longint'(sn) - longint'(tx_next_ack)) > occupancy()) begin
        status_good = 0;
        count(STATUS_DISCARDED);
        return;
      end
      status_good = 1;
      ack_sn = sn;
      ack_offset = wrap(longint'(sn) - longint'(tx_next_ack));
      if (timer_ack_hold) begin
        timer_ack_waiting = 1;
        timer_ack_next = sn;
      end else begin
        timer_ack(sn);
      end
    endfunction

    // The timer compares the last good ACK_SN with POLL_SN in every cycle. The model gives the ACK to
    // the timer when its command is taken. The ACK takes part only some cycles later, so a test that
    // places a tick near it holds the ACK back and gives it once the ports have settled.
    function bit poll_answered();
      return below(poll_sn, timer_ack_sn);
    endfunction

    function void timer_ack(int unsigned sn);
      timer_ack_sn = sn;
      if (poll_answered()) begin
        timer_running = 0;
      end
    endfunction

    function void release_timer_ack();
      timer_ack_hold = 0;
      if (timer_ack_waiting) begin
        timer_ack_waiting = 0;
        timer_ack(timer_ack_next);
      end
    endfunction

    // a poll retransmission restarts the timer for its own SN, unless a poll PDU has come since
    function void poll_restart(int unsigned sn, bit keep_poll_sn);
      if (!keep_poll_sn) begin
        poll_sn = sn;
      end
      timer_left = t_poll_retransmit;
      timer_running = !poll_answered();
    endfunction

    // offsets that a NACK keeps: clipped to the window and ACK_SN, less the SNs that earlier NACKs of
    // this STATUS named, except the last SN of the previous NACK for a segment NACK of that SN while
    // it is also the highest SN kept so far
    function void kept_offsets(logic [63:0] word, ref int offsets[$], output int first, output int last);
      int keep_first;
      int keep_last;
      int unsigned sn;
      offsets.delete();
      clip(word, first, last, keep_first, keep_last);
      for (int offset = keep_first; offset <= keep_last; offset++) begin
        sn = sn_at(offset);
        if (!nacked[sn % WINDOW_SIZE] ||
            (word[26] && have_nack && offset == first && offset == highest_kept && sn == previous_last_sn)) begin
          offsets.push_back(offset);
        end
      end
    endfunction

    function void nack_command(logic [63:0] word);
      int first;
      int last;
      int offsets[$];
      bit continues;
      if (!status_open || !status_good) begin
        return;
      end
      kept_offsets(word, offsets, first, last);
      continues = word[26] && have_nack && first >= 0 && first == highest_kept && sn_at(first) == previous_last_sn;
      if (offsets.size() != 0 && offsets[$] > highest_kept) begin
        highest_kept = offsets[$];
      end
      have_nack = 1;
      previous_last_sn = wrap(longint'(word[17:0]) + longint'(last - first));
      advance_releases(first < 0 ? 0 : (first > int'(ack_offset) ? ack_offset : first));
      if (offsets.size() == 0) begin
        count(NACK_DROPPED);
        return;
      end
      if (offsets.size() != last - first + 1) begin
        count(NACK_CLIPPED);
      end
      foreach (offsets[index]) begin
        nacked[sn_at(offsets[index]) % WINDOW_SIZE] = 1;
      end
      foreach (offsets[index]) begin
        // a segment of the SN that the previous NACK ended on was counted with that NACK
        count_held = continues && offsets[index] == first;
        nack_sn(word, sn_at(offsets[index]), offsets[index] == first, offsets[index] == last, last == first, 0);
      end
      count_held = 0;
    endfunction

    function void end_command(logic [63:0] word);
      if (!status_open) begin
        return;
      end
      status_open = 0;
      if (!status_good) begin
        return;
      end
      if (word[0]) begin
        count(STATUS_ERROR);
      end else begin
        advance_releases(ack_offset);
      end
      while (tx_next_ack != tx_next && entries[tx_next_ack % WINDOW_SIZE].state == SN_ACKED) begin
        tx_next_ack = wrap(longint'(tx_next_ack) + 1);
      end
    endfunction

    // acknowledge every SN below the given offset that this STATUS has not NACKed
    function void advance_releases(int limit);
      int unsigned sn;
      release_t item;
      while (release_offset < limit) begin
        sn = sn_at(release_offset);
        if (!nacked[sn % WINDOW_SIZE] && entries[sn % WINDOW_SIZE].state != SN_ACKED) begin
          entries[sn % WINDOW_SIZE].state = SN_ACKED;
          item.sn = sn;
          item.handle = entries[sn % WINDOW_SIZE].handle;
          expected_release.push_back(item);
        end
        release_offset++;
      end
    endfunction

    // one SN of a NACK, after clipping
    function void nack_sn(logic [63:0] word, int unsigned sn, bit is_first, bit is_last, bit single,
                          bit poll);
      int unsigned so_start;
      int unsigned so_end;
      int unsigned length;
      bit whole;
      bit bad;
      entry_t entry;
      entry = entries[sn % WINDOW_SIZE];
      if (entry.state == SN_ACKED) begin
        count(NACK_STALE);
        return;
      end
      length = entry.length;
      so_start = 0;
      so_end = END_OF_PDU;
      bad = 0;
      if (word[26]) begin
        if (single) begin
          so_start = word[42:27];
          so_end = word[58:43];
          bad = so_start > so_end || so_start >= length || (so_end != END_OF_PDU && so_end >= length);
        end else if (is_first) begin
          so_start = word[42:27];
          bad = so_start >= length;
        end else if (is_last) begin
          so_end = word[58:43];
          bad = so_end != END_OF_PDU && so_end >= length;
        end
      end
      if (bad) begin
        count(SEGMENT_WHOLE);
        so_start = 0;
        so_end = END_OF_PDU;
      end
      whole = so_start == 0 && so_end == END_OF_PDU;
      purge_holes();

      if (!pending(sn)) begin
        entry.state = SN_NACKED;
        if (entry.count < COUNT_LIMIT && !count_held) begin
          entry.count = entry.count + 1;
          if (entry.count == max_retx) begin
            count(MAX_RETX_REACHED);
            max_reached = 1;
          end
        end
        if (!whole && holes.size() >= hole_size) begin
          count(HOLE_FULL);
          whole = 1;
        end
        entries[sn % WINDOW_SIZE] = entry;
        queue_descriptor(sn, whole ? 0 : so_start, whole ? END_OF_PDU : so_end, poll, !whole);
        return;
      end

      if (whole || entry.latest_whole >= done) begin
        return;
      end
      foreach (holes[index]) begin
        if (holes[index].sn == sn && holes[index].so_start <= so_start && holes[index].so_end >= so_end) begin
          return;
        end
      end
      if (holes.size() >= hole_size) begin
        count(HOLE_FULL);
        return;
      end
      queue_descriptor(sn, so_start, so_end, poll, 1);
    endfunction

    function void queue_descriptor(int unsigned sn, int unsigned so_start, int unsigned so_end, bit poll,
                                   bit segment);
      descriptor_t descriptor;
      hole_t hole;
      descriptor.sn = sn;
      descriptor.handle = entries[sn % WINDOW_SIZE].handle;
      descriptor.so_start = so_start;
      descriptor.so_end = so_end;
      descriptor.poll = poll;
      descriptor.segment = segment;
      descriptor.number = written;
      descriptor.optional = 0;
      expected_retx.push_back(descriptor);
      entries[sn % WINDOW_SIZE].latest = written;
      if (!segment) begin
        entries[sn % WINDOW_SIZE].latest_whole = written;
      end
      if (segment) begin
        hole.sn = sn;
        hole.so_start = so_start;
        hole.so_end = so_end;
        hole.number = written;
        holes.push_back(hole);
      end
      written++;
    endfunction

    // the highest descriptor number whose retx_done the command depends on, -1 for none
    function longint depends_on(logic [63:0] word);
      int first;
      int last;
      int offsets[$];
      longint number;
      int unsigned sn;
      number = -1;
      if (word[63:62] != COMMAND_NACK || !status_open || !status_good) begin
        return number;
      end
      kept_offsets(word, offsets, first, last);
      foreach (offsets[index]) begin
        sn = sn_at(offsets[index]);
        if (entries[sn % WINDOW_SIZE].state != SN_ACKED && entries[sn % WINDOW_SIZE].latest > number) begin
          number = entries[sn % WINDOW_SIZE].latest;
        end
      end
      if (word[26]) begin
        foreach (holes[index]) begin
          if (holes[index].number > number) begin
            number = holes[index].number;
          end
        end
      end
      return number;
    endfunction

    // a whole single-SN NACK whose SN may or may not still be pending at the partition: the model
    // takes it as not pending and marks the descriptor optional until the port shows which it was
    function void command_either(logic [63:0] word);
      int first;
      int last;
      int keep_first;
      int keep_last;
      longint written_before;
      clip(word, first, last, keep_first, keep_last);
      optional_sn = sn_at(keep_first);
      optional_entry = entries[optional_sn % WINDOW_SIZE];
      optional_counters = counters;
      optional_max_reached = max_reached;
      written_before = written;
      command(word);
      if (written > written_before) begin
        expected_retx[expected_retx.size() - 1].optional = 1;
        optional_open = 1;
      end
    endfunction

    // the optional descriptor did not come: undo it, keeping the port counters as they are now
    function void optional_skipped();
      int unsigned sent;
      int unsigned released;
      sent = counters[RETX_SENT];
      released = counters[RELEASED];
      entries[optional_sn % WINDOW_SIZE] = optional_entry;
      counters = optional_counters;
      counters[RETX_SENT] = sent;
      counters[RELEASED] = released;
      max_reached = optional_max_reached;
      written--;
      optional_open = 0;
    endfunction

    function void optional_taken();
      optional_open = 0;
    endfunction

    // retx_done, port transfers and timer base

    function void retx_done();
      done++;
      purge_holes();
    endfunction

    function void retx_sent();
      count(RETX_SENT);
    endfunction

    function void release_sent();
      count(RELEASED);
    endfunction

    // true when the next tick expires the poll timer
    function bit tick_expires();
      return timer_running && timer_left <= 1;
    endfunction

    function void tick();
      int unsigned sn;
      if (!timer_running) begin
        return;
      end
      if (timer_left > 1) begin
        timer_left--;
        return;
      end
      count(POLL_EXPIRED);
      poll_wanted = 1;
      sn = wrap(longint'(tx_next) - 1);
      if (occupancy() != 0 && entries[sn % WINDOW_SIZE].state != SN_ACKED && !pending(sn)) begin
        nack_sn('0, sn, 1, 1, 1, 1);
        poll_restart(sn, 0);
      end else begin
        timer_running = 0;
      end
    endfunction

    // registers

    function logic [15:0] read_register(int unsigned address);
      case (address)
        REG_SN_LENGTH: return 16'(sn_length & 1);
        REG_POLL_PDU: return 16'(poll_pdu);
        REG_POLL_BYTE: return 16'(poll_byte);
        REG_T_POLL_RETRANSMIT: return 16'(t_poll_retransmit);
        REG_MAX_RETX: return 16'(max_retx & 'h3F);
        REG_TX_NEXT_ACK_LOW: return 16'(tx_next_ack & 'hFFFF);
        REG_TX_NEXT_ACK_HIGH: return 16'(tx_next_ack >> 16);
        REG_TX_NEXT_LOW: return 16'(tx_next & 'hFFFF);
        REG_TX_NEXT_HIGH: return 16'(tx_next >> 16);
        REG_STATUS: return {13'b0, full(), max_reached, timer_running};
        default: begin
          if (address >= REG_COUNTER_FIRST && address <= REG_COUNTER_LAST) begin
            return 16'(counters[address - REG_COUNTER_FIRST]);
          end
          return 16'h0000;
        end
      endcase
    endfunction

    function void write_register(int unsigned address, logic [15:0] data);
      case (address)
        REG_SN_LENGTH: begin
          if (occupancy() == 0) begin
            sn_length = data[0];
          end
        end
        REG_POLL_PDU: poll_pdu = data;
        REG_POLL_BYTE: poll_byte = data;
        REG_T_POLL_RETRANSMIT: t_poll_retransmit = data;
        REG_MAX_RETX: max_retx = data[5:0];
        REG_STATUS: begin
          if (data[1]) begin
            max_reached = 0;
          end
        end
        default: begin
          if (address >= REG_COUNTER_FIRST && address <= REG_COUNTER_LAST) begin
            counters[address - REG_COUNTER_FIRST] = 0;
          end
        end
      endcase
    endfunction

    // nothing expected at the ports and no STATUS half done
    function bit idle();
      return expected_retx.size() == 0 && expected_release.size() == 0 && !status_open;
    endfunction
  endclass

endpackage
