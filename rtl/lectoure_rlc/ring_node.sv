module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [15:0] ring_in,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [15:0] ring_out,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic        request_start,
  output logic        request_write,
  output logic [3:0]  request_target,
  output logic [5:0]  request_address,
  output logic [15:0] request_wdata,
  input  logic        request_idle,
  input  logic        response_done,
  input  logic        response_error,
  input  logic [15:0] response_rdata
);

  localparam logic [7:0] NODE_ID = 8'h01;

  logic [15:0]      word;
  logic             word_valid;
  logic             word_sof;
  logic             frame_open;
  logic             frame_ours;
  logic [1:0]       frame_index;
  logic             header_write;
  logic [15:0]      address_word;
  logic             header_ours;
  logic             take;
  logic             pass;
  logic             frame_complete;
  logic             bad_request;
  logic             node_idle;
  logic             waiting;
  logic             response_pending;
  logic [1:0]       response_index;
  logic             response_write;
  logic             response_failed;
  logic [15:0]      response_address;
  logic [15:0]      response_wdata;
  logic [15:0]      response_data;
  logic             sending;
  logic             start_response;
  logic [3:0][16:0] fifo_entry;
  logic [16:0]      fifo_head;
  logic [1:0]       fifo_read;
  logic [1:0]       fifo_write;
  logic [2:0]       fifo_count;
  logic             fifo_empty;
  logic             fifo_push;
  logic             fifo_pop;

  // input capture
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      word_valid <= 1'b0;
      word_sof <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
      word_sof <= ring_in_sof;
    end
    word <= ring_in;
  end

  // frame tracking
  assign header_ours = ~word[15] & (word[7:0] == NODE_ID);
  assign take = word_valid & (word_sof ? header_ours : (frame_open & frame_ours));
  assign pass = word_valid & ~take;
  assign frame_complete = word_valid & ~word_sof & frame_open & frame_ours & (frame_index == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_open <= 1'b0;
      frame_ours <= 1'b0;
      frame_index <= 2'd0;
    end else if (!word_valid) begin
      frame_open <= 1'b0;
    end else if (word_sof) begin
      frame_open <= 1'b1;
      frame_ours <= header_ours;
      frame_index <= 2'd1;
    end else if (frame_open) begin
      frame_open <= (frame_index != 2'd2);
      frame_index <= frame_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_valid && word_sof) begin
      header_write <= word[14];
    end
    if (word_valid && !word_sof && frame_open && frame_index == 2'd1) begin
      address_word <= word;
    end
  end

  // request to the core, or an error answered here
  assign bad_request = (address_word[9:6] > 4'd8) | ((address_word[9:6] != 4'd8) & (address_word[5:0] > 6'h1B));
  assign node_idle = request_idle & ~waiting & ~response_pending & ~sending;

  assign request_start = frame_complete & node_idle & ~bad_request;
  assign request_write = header_write;
  assign request_target = address_word[9:6];
  assign request_address = address_word[5:0];
  assign request_wdata = word;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
    end else if (request_start) begin
      waiting <= 1'b1;
    end else if (response_done) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_complete && node_idle) begin
      response_write <= header_write;
      response_address <= address_word;
      response_wdata <= word;
      response_failed <= bad_request;
      response_data <= 16'h0000;
    end else if (response_done) begin
      response_failed <= response_error;
      if (response_error) begin
        response_data <= 16'h0000;
      end else if (response_write) begin
        response_data <= response_wdata;
      end else begin
        response_data <= response_rdata;
      end
    end
  end

  // output, passing words first
  assign sending = (response_index != 2'd0);
  assign fifo_empty = (fifo_count == 3'd0);
  assign fifo_head = fifo_entry[fifo_read];
  assign start_response = response_pending & ~sending & fifo_empty & ~pass;
  assign fifo_push = pass & (sending | ~fifo_empty);
  assign fifo_pop = ~sending & ~fifo_empty;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      response_pending <= 1'b0;
      response_index <= 2'd0;
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
    end else begin
      if ((frame_complete && node_idle && bad_request) || response_done) begin
        response_pending <= 1'b1;
      end else if (start_response) begin
        response_pending <= 1'b0;
      end

      if (sending) begin
        ring_out_valid <= 1'b1;
        ring_out_sof <= 1'b0;
        response_index <= (response_index == 2'd2) ? 2'd0 : response_index + 2'd1;
      end else if (!fifo_empty) begin
        ring_out_valid <= 1'b1;
        ring_out_sof <= fifo_head[16];
      end else if (pass) begin
        ring_out_valid <= 1'b1;
        ring_out_sof <= word_sof;
      end else if (start_response) begin
        ring_out_valid <= 1'b1;
        ring_out_sof <= 1'b1;
        response_index <= 2'd1;
      end else begin
        ring_out_valid <= 1'b0;
        ring_out_sof <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (sending) begin
      ring_out <= (response_index == 2'd1) ? response_address : response_data;
    end else if (!fifo_empty) begin
      ring_out <= fifo_head[15:0];
    end else if (pass) begin
      ring_out <= word;
    end else begin
      ring_out <= {1'b1, response_write, response_failed, 5'b00000, NODE_ID};
    end
  end

  // passing words that arrive while a response is sent wait here
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= {word_sof, word};
    end
  end

endmodule
