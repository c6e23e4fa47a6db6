`timescale 1ns / 1ps

package status_pdu_pkg;

  typedef enum int {
    STATUS_GOOD,
    STATUS_BAD_FORMAT,
    STATUS_SHORT
  } status_outcome_t;

  typedef struct {
    bit [17:0] sn;
    bit        segment;
    bit [15:0] so_start;
    bit [15:0] so_end;
    bit        has_range;
    bit [7:0]  range;
  } nack_field_t;

  // command words as the partition receives them
  function automatic bit [63:0] ack_command(bit [17:0] ack_sn);
    bit [63:0] word;
    word = '0;
    word[63:62] = 2'b01;
    word[17:0] = ack_sn;
    return word;
  endfunction

  function automatic bit [63:0] end_command(bit error);
    bit [63:0] word;
    word = '0;
    word[63:62] = 2'b10;
    word[0] = error;
    return word;
  endfunction

  function automatic bit [63:0] nack_command(nack_field_t field);
    bit [63:0] word;
    word = '0;
    word[17:0] = field.sn;
    if (field.has_range) begin
      word[25:18] = field.range;
    end
    if (field.segment) begin
      word[26] = 1'b1;
      word[42:27] = field.so_start;
      word[58:43] = field.so_end;
    end
    return word;
  endfunction

  class status_pdu;
    int unsigned bearer;
    bit          long_sn;
    bit          dc;
    bit [2:0]    cpt;
    bit [17:0]   ack_sn;
    nack_field_t nacks[$];
    // a set flag leaves E1 at 1 after the last NACK, which the parser must report as an error
    bit          extend_last;
    int unsigned padding;
    byte unsigned pad_value;
    // bytes kept after the cut, or -1 for the whole PDU
    int          cut;
    byte unsigned bytes[$];

    function new(int unsigned bearer_in = 0, bit long_sn_in = 1);
      bearer = bearer_in;
      long_sn = long_sn_in;
      dc = 0;
      cpt = 0;
      ack_sn = 0;
      extend_last = 0;
      padding = 0;
      pad_value = 0;
      cut = -1;
    endfunction

    function void add_nack(bit [17:0] sn, bit segment = 0, bit [15:0] so_start = 0,
                           bit [15:0] so_end = 16'hFFFF, bit has_range = 0, bit [7:0] range = 0);
      nack_field_t field;
      field.sn = sn;
      field.segment = segment;
      field.so_start = segment ? so_start : 16'h0;
      field.so_end = segment ? so_end : 16'h0;
      field.has_range = has_range;
      field.range = has_range ? range : 8'h0;
      nacks.push_back(field);
    endfunction

    local bit bit_stream[$];

    local function void put(int width, bit [31:0] value);
      for (int i = width - 1; i >= 0; i--) begin
        bit_stream.push_back(value[i]);
      end
    endfunction

    function void encode();
      int sn_bits;
      byte unsigned value;
      sn_bits = long_sn ? 18 : 12;
      bit_stream.delete();
      bytes.delete();

      put(1, dc);
      put(3, cpt);
      put(sn_bits, ack_sn);
      put(1, (nacks.size() != 0) || extend_last);
      put(long_sn ? 1 : 7, 0);

      foreach (nacks[i]) begin
        bit more;
        more = (i + 1 < nacks.size()) || extend_last;
        put(sn_bits, nacks[i].sn);
        put(1, more);
        put(1, nacks[i].segment);
        put(1, nacks[i].has_range);
        put(long_sn ? 3 : 1, 0);
        if (nacks[i].segment) begin
          put(16, nacks[i].so_start);
          put(16, nacks[i].so_end);
        end
        if (nacks[i].has_range) begin
          put(8, nacks[i].range);
        end
      end

      for (int i = 0; i < bit_stream.size(); i += 8) begin
        value = 0;
        for (int j = 0; j < 8; j++) begin
          value = {value[6:0], bit_stream[i + j]};
        end
        bytes.push_back(value);
      end
      repeat (padding) begin
        bytes.push_back(pad_value);
      end
      if (cut >= 1 && cut < bytes.size()) begin
        while (bytes.size() > cut) begin
          void'(bytes.pop_back());
        end
      end
    endfunction
  endclass

  // Parser expectation, decoded from the bytes alone: what the bearer's partition must receive
  class status_expectation;
    status_outcome_t outcome;
    bit              error;
    bit [63:0]       commands[$];

    local byte unsigned data[$];
    local int position;

    local function bit [31:0] take(int width);
      bit [31:0] value;
      value = 0;
      for (int i = 0; i < width; i++) begin
        value = {value[30:0], data[position / 8][7 - position % 8]};
        position++;
      end
      return value;
    endfunction

    function void decode(const ref byte unsigned pdu[$], input bit long_sn);
      int sn_bits;
      int total_bits;
      int group_bits;
      bit more;
      bit [31:0] ack_sn;
      data = pdu;
      position = 0;
      commands.delete();
      error = 0;
      sn_bits = long_sn ? 18 : 12;
      total_bits = 8 * data.size();

      if (take(1) != 0 || take(3) != 0) begin
        outcome = STATUS_BAD_FORMAT;
        return;
      end
      if (total_bits < 4 + sn_bits) begin
        outcome = STATUS_SHORT;
        return;
      end
      outcome = STATUS_GOOD;
      ack_sn = take(sn_bits);
      commands.push_back(ack_command(ack_sn[17:0]));

      // a cut inside E1 and R still delivers the ACK
      if (position + (long_sn ? 2 : 8) > total_bits) begin
        error = 1;
        commands.push_back(end_command(error));
        return;
      end
      more = take(1);
      void'(take(long_sn ? 1 : 7));

      while (more) begin
        nack_field_t field;
        bit next;
        group_bits = long_sn ? 24 : 16;
        if (position + group_bits > total_bits) begin
          error = 1;
          break;
        end
        field.sn = take(sn_bits);
        next = take(1);
        field.segment = take(1);
        field.has_range = take(1);
        void'(take(long_sn ? 3 : 1));
        group_bits = (field.segment ? 32 : 0) + (field.has_range ? 8 : 0);
        if (position + group_bits > total_bits) begin
          error = 1;
          break;
        end
        field.so_start = field.segment ? take(16) : 0;
        field.so_end = field.segment ? take(16) : 0;
        field.range = field.has_range ? take(8) : 0;
        commands.push_back(nack_command(field));
        more = next;
      end
      commands.push_back(end_command(error));
    endfunction
  endclass

endpackage
