module status_parser (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] status_tdata,
  input  logic [15:0]  status_tkeep,
  input  logic         status_tlast,
  input  logic [2:0]   status_tdest,
  input  logic         status_tvalid,
  output logic         status_tready,
  input  logic [7:0]   sn_length,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data,
  output logic [2:0]   cmd_bearer,
  output logic         format_event,
  output logic         truncated_event
);

  localparam int BEAT_WIDTH = 148;

  localparam logic [1:0] COMMAND_NACK = 2'b00;
  localparam logic [1:0] COMMAND_ACK = 2'b01;
  localparam logic [1:0] COMMAND_END = 2'b10;

  typedef enum logic [1:0] {
    PHASE_ACK,
    PHASE_NACK,
    PHASE_END,
    PHASE_SKIP
  } phase_t;

  logic [BEAT_WIDTH-1:0]      beat;
  logic                       accept;
  logic                       port_valid;
  logic [BEAT_WIDTH-1:0]      port_beat;
  logic                       skid_valid;
  logic [BEAT_WIDTH-1:0]      skid_beat;
  logic                       port_advance;

  logic                       load;
  logic [1:0][BEAT_WIDTH-1:0] slot_data;
  logic [1:0]                 slot_valid;
  logic [1:0]                 slot_valid_next;
  logic                       read_slot;
  logic                       write_slot;

  logic                       head_valid;
  logic [BEAT_WIDTH-1:0]      head_beat;
  logic [127:0]               head_data;
  logic [15:0]                head_keep;
  logic                       head_last;
  logic [2:0]                 head_dest;
  logic                       tail_valid;
  logic [BEAT_WIDTH-1:0]      tail_beat;
  logic [127:0]               tail_data;
  logic [15:0]                tail_keep;
  logic                       tail_last;

  logic [31:0][7:0]           window;
  logic [31:0]                avail;
  logic                       known_end;

  logic [15:0]                group_ok;
  logic [15:0][4:0]           group_end;
  logic [15:0]                group_more;
  logic [7:0][7:0]            group;

  phase_t                     phase;
  logic [3:0]                 offset;
  logic                       sn18;
  logic [2:0]                 bearer;
  logic                       end_error;
  logic                       last_taken;

  phase_t                     phase_next;
  logic [3:0]                 offset_next;
  logic                       sn18_next;
  logic [2:0]                 bearer_next;
  logic                       end_error_next;
  logic                       last_taken_next;
  logic                       consume;
  logic                       emit;
  logic                       emit_ready;
  logic [63:0]                emit_data;
  logic                       format_hit;
  logic                       truncated_hit;

  logic                       head_sn18;
  logic                       format_bad;
  logic                       ack_sn_ok;
  logic                       ack_more;
  logic [17:0]                ack_sn;
  logic [63:0]                ack_command;
  logic [63:0]                nack_command;
  logic [63:0]                end_command;

  logic                       selected_ok;
  logic [4:0]                 selected_end;
  logic                       selected_more;

  // port skid buffer next to the pins
  // status_tready is set from the buffer's own flops and the slot flags only,
  // to keep status_tvalid and the consume decision off it. While the buffer is
  // stalled, ready therefore drops for a cycle after each cycle it was high.
  assign beat = {status_tdest, status_tlast, status_tkeep, status_tdata};
  assign accept = status_tvalid & status_tready;
  assign port_advance = ~port_valid | ~&slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      status_tready <= 1'b0;
    end else if (port_advance) begin
      port_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      status_tready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | accept;
      status_tready <= ~skid_valid & ~status_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (port_advance) begin
      port_beat <= skid_valid ? skid_beat : beat;
    end
    if (status_tready) begin
      skid_beat <= beat;
    end
  end

  // two-beat byte window
  // beats stay in their slot and only the read slot flips on consume,
  // which keeps the late consume decision off the beat flops
  assign load = port_valid & ~&slot_valid;

  always_comb begin
    slot_valid_next = slot_valid;
    if (consume) begin
      slot_valid_next[read_slot] = 1'b0;
    end
    if (load) begin
      slot_valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      read_slot <= read_slot ^ consume;
      write_slot <= write_slot ^ load;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!slot_valid[slot]) begin
        slot_data[slot] <= port_beat;
      end
    end
  end

  assign head_valid = slot_valid[read_slot];
  assign tail_valid = slot_valid[~read_slot];
  assign head_beat = slot_data[read_slot];
  assign tail_beat = slot_data[~read_slot];
  assign {head_dest, head_last, head_keep, head_data} = head_beat;
  assign {tail_last, tail_keep, tail_data} = tail_beat[BEAT_WIDTH-4:0];

  // keep is read on the last beat only, earlier beats are full
  assign window = {tail_data, head_data};
  assign avail[15:0] = head_valid ? (head_last ? head_keep : 16'hFFFF) : 16'h0000;
  assign avail[31:16] = (head_valid & ~head_last & tail_valid) ? (tail_last ? tail_keep : 16'hFFFF) : 16'h0000;
  assign known_end = head_valid & (head_last | (tail_valid & tail_last));

  // length of the NACK group that would start at each byte
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic [7:0] header;
      logic       more;
      logic       segment;
      logic       range;
      logic       header_ok;
      logic [4:0] length;
      logic [4:0] last_byte;

      if (sn18) begin
        header = window[position + 2];
        more = header[5];
        segment = header[4];
        range = header[3];
        header_ok = avail[position + 2];
      end else begin
        header = window[position + 1];
        more = header[3];
        segment = header[2];
        range = header[1];
        header_ok = avail[position + 1];
      end

      length = (sn18 ? 5'd3 : 5'd2) + (segment ? 5'd4 : 5'd0) + (range ? 5'd1 : 5'd0);
      last_byte = 5'(position) + length - 5'd1;
      group_end[position] = 5'(position) + length;
      group_ok[position] = header_ok & avail[last_byte];
      group_more[position] = more;
    end
  end

  assign selected_ok = group_ok[offset];
  assign selected_end = group_end[offset];
  assign selected_more = group_more[offset];

  // bytes of the group at the offset
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      group[index] = window[5'(offset) + 5'(index)];
    end
  end

  always_comb begin
    logic [17:0] sn;
    logic        segment;
    logic        range_present;
    logic [15:0] so_start;
    logic [15:0] so_end;
    logic [7:0]  range;

    if (sn18) begin
      sn = {group[0], group[1], group[2][7:6]};
      segment = group[2][4];
      range_present = group[2][3];
      so_start = {group[3], group[4]};
      so_end = {group[5], group[6]};
      range = group[2][4] ? group[7] : group[3];
    end else begin
      sn = {6'b000000, group[0], group[1][7:4]};
      segment = group[1][2];
      range_present = group[1][1];
      so_start = {group[2], group[3]};
      so_end = {group[4], group[5]};
      range = group[1][2] ? group[6] : group[2];
    end

    nack_command = {COMMAND_NACK, 3'b000, segment ? so_end : 16'h0000, segment ? so_start : 16'h0000, segment, range_present ? range : 8'h00, sn};
  end

  // first group, always at byte 0 of the first beat
  assign head_sn18 = sn_length[head_dest];
  assign format_bad = window[0][7] | (window[0][6:4] != 3'b000);
  assign ack_sn_ok = head_sn18 ? avail[2] : avail[1];
  assign ack_more = head_sn18 ? window[2][1] : window[2][7];
  assign ack_sn = head_sn18 ? {window[0][3:0], window[1], window[2][7:2]} : {6'b000000, window[0][3:0], window[1]};
  assign ack_command = {COMMAND_ACK, 44'h0, ack_sn};
  assign end_command = {COMMAND_END, 61'h0, end_error};

  // one group or one command per cycle
  always_comb begin
    phase_next = phase;
    offset_next = offset;
    sn18_next = sn18;
    bearer_next = bearer;
    end_error_next = end_error;
    last_taken_next = last_taken;
    consume = 1'b0;
    emit = 1'b0;
    emit_data = end_command;
    format_hit = 1'b0;
    truncated_hit = 1'b0;

    case (phase)
      PHASE_ACK: begin
        if (head_valid) begin
          if (format_bad) begin
            format_hit = 1'b1;
            consume = 1'b1;
            phase_next = phase_t'(head_last ? PHASE_ACK : PHASE_SKIP);
          end else if (!ack_sn_ok) begin
            truncated_hit = 1'b1;
            consume = 1'b1;
            phase_next = phase_t'(head_last ? PHASE_ACK : PHASE_SKIP);
          end else if (emit_ready) begin
            emit = 1'b1;
            emit_data = ack_command;
            bearer_next = head_dest;
            sn18_next = head_sn18;
            if (!avail[2]) begin
              consume = 1'b1;
              last_taken_next = 1'b1;
              end_error_next = 1'b1;
              phase_next = PHASE_END;
            end else begin
              offset_next = 4'd3;
              last_taken_next = 1'b0;
              end_error_next = 1'b0;
              phase_next = phase_t'(ack_more ? PHASE_NACK : PHASE_END);
            end
          end
        end
      end

      PHASE_NACK: begin
        if (selected_ok) begin
          if (emit_ready) begin
            emit = 1'b1;
            emit_data = nack_command;
            offset_next = selected_end[3:0];
            consume = selected_end[4];
            if (selected_end[4] && head_last) begin
              last_taken_next = 1'b1;
              end_error_next = selected_more;
              phase_next = PHASE_END;
            end else begin
              end_error_next = 1'b0;
              phase_next = phase_t'(selected_more ? PHASE_NACK : PHASE_END);
            end
          end
        end else if (known_end) begin
          if (emit_ready) begin
            emit = 1'b1;
            emit_data = {COMMAND_END, 61'h0, 1'b1};
            truncated_hit = 1'b1;
            consume = 1'b1;
            offset_next = 4'd0;
            phase_next = phase_t'(head_last ? PHASE_ACK : PHASE_SKIP);
          end
        end
      end

      PHASE_END: begin
        if (emit_ready) begin
          emit = 1'b1;
          truncated_hit = end_error;
          offset_next = 4'd0;
          if (last_taken) begin
            phase_next = PHASE_ACK;
          end else if (head_valid) begin
            consume = 1'b1;
            phase_next = phase_t'(head_last ? PHASE_ACK : PHASE_SKIP);
          end else begin
            phase_next = PHASE_SKIP;
          end
        end
      end

      PHASE_SKIP: begin
        offset_next = 4'd0;
        if (head_valid) begin
          consume = 1'b1;
          if (head_last) begin
            phase_next = PHASE_ACK;
          end
        end
      end

      default: phase_next = PHASE_ACK;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_ACK;
      offset <= 4'd0;
      sn18 <= 1'b0;
      bearer <= 3'd0;
      end_error <= 1'b0;
      last_taken <= 1'b0;
      format_event <= 1'b0;
      truncated_event <= 1'b0;
    end else begin
      phase <= phase_next;
      offset <= offset_next;
      sn18 <= sn18_next;
      bearer <= bearer_next;
      end_error <= end_error_next;
      last_taken <= last_taken_next;
      format_event <= format_hit;
      truncated_event <= truncated_hit;
    end
  end

  // command buffer
  skid_buffer #(
    .WIDTH (67)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (emit),
    .in_ready  (emit_ready),
    .in_data   ({phase == PHASE_ACK ? head_dest : bearer, emit_data}),
    .out_valid (cmd_valid),
    .out_ready (cmd_ready),
    .out_data  ({cmd_bearer, cmd_data})
  );

endmodule
