`timescale 1ns / 1ps

package ring_frame_pkg;

  typedef struct {
    bit [15:0] header;
    bit [15:0] address;
    bit [15:0] data;
  } ring_frame_t;

endpackage

module ring_master
  import ring_frame_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] ring_in,
  output logic        ring_in_valid,
  output logic        ring_in_sof,
  input  logic [15:0] ring_out,
  input  logic        ring_out_valid,
  input  logic        ring_out_sof
);

  localparam bit [7:0] NODE = 8'h01;

  typedef struct {
    bit        valid;
    bit        sof;
    bit [15:0] word;
    bit        passing;
  } slot_t;

  int unsigned errors;
  int unsigned cycle;
  ring_frame_t      responses[$];
  int unsigned passed_words;

  // The specification gives one ring_clk cycle from arrival to departure. Whether the arrival is
  // counted at the input register or at the pin is not stated, so the first passing word fixes the
  // latency at 1 or 2 edges, and every later word must keep it.
  int          latency;
  bit          checking;
  bit          quiet_required;

  // With this set, a passing word may leave up to two cycles late behind a response of this node,
  // so words are matched in order instead of at a fixed slot. Passing frames must then not carry
  // this node's response header.
  bit          delayed_passing;
  slot_t       passing_words[$];
  int unsigned passing_arrival[$];

  slot_t       history[0:7];
  int unsigned input_index;
  bit          input_forwarded;

  ring_frame_t      partial;
  int          partial_count;

  bit trace;

  initial begin
    trace = $test$plusargs("ring_trace");
    errors = 0;
    cycle = 0;
    passed_words = 0;
    latency = 0;
    checking = 1;
    quiet_required = 0;
    delayed_passing = 0;
    input_index = 0;
    input_forwarded = 0;
    partial_count = 0;
    drive_serial = 0;
    ring_in = 0;
    ring_in_valid = 0;
    ring_in_sof = 0;
    for (int i = 0; i < 8; i++) begin
      history[i] = '{0, 0, 0, 0};
    end
  end

  function automatic bit is_request(bit [15:0] header);
    return !header[15] && header[7:0] == NODE;
  endfunction

  function void fail(string text);
    errors++;
    $display("ERROR ring cycle %0d: %s", cycle, text);
  endfunction

  // input classification and output check
  always @(posedge ring_clk) begin
    slot_t current;
    cycle++;

    current.valid = ring_in_valid;
    current.sof = ring_in_sof;
    current.word = ring_in;
    current.passing = 0;
    if (ring_in_valid) begin
      if (ring_in_sof) begin
        input_index = 0;
        input_forwarded = !is_request(ring_in);
      end
      else begin
        input_index++;
      end
      current.passing = input_forwarded;
    end
    if (trace) begin
      $display("ring %0d in %0d %0d %h out %0d %0d %h checking %0d latency %0d frame %0d", cycle, ring_in_valid,
               ring_in_sof, ring_in, ring_out_valid, ring_out_sof, ring_out, checking, latency, partial_count);
    end
    for (int i = 7; i > 0; i--) begin
      history[i] = history[i - 1];
    end
    history[0] = current;

    if (quiet_required && ring_out_valid) begin
      fail("ring_out_valid high while the ring node is in reset");
    end

    if (checking && latency == 0 && ring_out_valid) begin
      if (history[1].passing && history[1].word == ring_out && history[1].sof == ring_out_sof) begin
        latency = 1;
      end
      else if (history[2].passing && history[2].word == ring_out && history[2].sof == ring_out_sof) begin
        latency = 2;
      end
    end

    if (delayed_passing) begin
      match_delayed(current);
    end
    else begin
      match_fixed();
    end
  end

  function void match_delayed(slot_t current);
    if (current.passing) begin
      passing_words.push_back(current);
      passing_arrival.push_back(cycle);
    end
    if (ring_out_valid) begin
      if (partial_count == 1) begin
        partial.address = ring_out;
        partial_count = 2;
      end
      else if (partial_count == 2) begin
        partial.data = ring_out;
        partial_count = 0;
        responses.push_back(partial);
      end
      else if (ring_out_sof && ring_out[15] && ring_out[7:0] == NODE) begin
        partial.header = ring_out;
        partial_count = 1;
      end
      else if (passing_words.size() != 0 && passing_words[0].word == ring_out && passing_words[0].sof == ring_out_sof
               && cycle - passing_arrival[0] >= latency) begin
        passed_words++;
        void'(passing_words.pop_front());
        void'(passing_arrival.pop_front());
      end
      else if (checking) begin
        fail($sformatf("ring_out word %h sof %0d is neither a response word nor the next passing word (%0d waiting)",
                       ring_out, ring_out_sof, passing_words.size()));
      end
    end
    else if (partial_count != 0) begin
      if (checking) begin
        fail("response frame with a gap");
      end
      partial_count = 0;
    end
    if (passing_words.size() != 0 && cycle - passing_arrival[0] >= latency + 2) begin
      if (checking) begin
        fail($sformatf("passing word %h sof %0d not on ring_out %0d cycles after it arrived", passing_words[0].word,
                       passing_words[0].sof, cycle - passing_arrival[0]));
      end
      void'(passing_words.pop_front());
      void'(passing_arrival.pop_front());
    end
  endfunction

  function void match_fixed();
    slot_t expected;
    bit    response_slot;
    response_slot = 1;
    if (latency != 0 && history[latency].passing) begin
      expected = history[latency];
      response_slot = 0;
      if (checking) begin
        passed_words++;
        if (!ring_out_valid || ring_out != expected.word || ring_out_sof != expected.sof) begin
          fail($sformatf("passing word %h sof %0d left as valid %0d word %h sof %0d",
                         expected.word, expected.sof, ring_out_valid, ring_out, ring_out_sof));
        end
        if (partial_count != 0) begin
          fail("response frame broken by a passing word");
        end
      end
      partial_count = 0;
    end

    if (response_slot) begin
      if (ring_out_valid) begin
        if (ring_out_sof) begin
          if (partial_count != 0 && checking) begin
            fail("new frame on ring_out before the last one was complete");
          end
          partial.header = ring_out;
          partial_count = 1;
        end
        else if (partial_count == 0) begin
          if (checking) begin
            fail($sformatf("ring_out word %h outside any frame", ring_out));
          end
        end
        else if (partial_count == 1) begin
          partial.address = ring_out;
          partial_count = 2;
        end
        else begin
          partial.data = ring_out;
          partial_count = 0;
          responses.push_back(partial);
        end
      end
      else if (partial_count != 0) begin
        if (checking) begin
          fail("response frame with a gap");
        end
        partial_count = 0;
      end
    end
  endfunction

  // forgets every word in flight, as a ring reset does
  function void flush();
    for (int i = 0; i < 8; i++) begin
      history[i] = '{0, 0, 0, 0};
    end
    partial_count = 0;
    input_forwarded = 0;
    responses.delete();
    passing_words.delete();
    passing_arrival.delete();
  endfunction

  // words change on the falling edge, clear of the edge on which the node samples them
  int unsigned drive_serial;

  task automatic put_word(bit [15:0] word, bit sof);
    @(negedge ring_clk);
    ring_in = word;
    ring_in_valid = 1;
    ring_in_sof = sof;
    drive_serial++;
  endtask

  // drops valid after the last word unless the caller has driven another one by then
  task automatic end_words();
    int unsigned serial;
    serial = drive_serial;
    fork
      begin
        @(negedge ring_clk);
        if (drive_serial == serial) begin
          ring_in_valid = 0;
          ring_in_sof = 0;
        end
      end
    join_none
  endtask

  task automatic idle(int unsigned cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in = $urandom;
      ring_in_valid = 0;
      ring_in_sof = 0;
      drive_serial++;
    end
  endtask

  task automatic send_frame(ring_frame_t frame);
    put_word(frame.header, 1);
    put_word(frame.address, 0);
    put_word(frame.data, 0);
    end_words();
  endtask

  function automatic ring_frame_t request_frame(bit write, bit [3:0] target, bit [5:0] address, bit [15:0] data);
    ring_frame_t frame;
    frame.header = {1'b0, write, 6'b0, NODE};
    frame.address = {6'b0, target, address};
    frame.data = write ? data : 16'h0;
    return frame;
  endfunction

  // The caller starts on a ring_clk edge and leaves the ring idle after the request, so the
  // response always finds a free slot.
  task automatic wait_response(output bit found, output ring_frame_t response, input int unsigned timeout = 200);
    found = 0;
    for (int i = 0; i < timeout && !found; i++) begin
      if (responses.size() != 0) begin
        response = responses.pop_front();
        found = 1;
      end
      else begin
        idle(1);
      end
    end
  endtask

  // for requests that a reset may cut: no response is not an error here
  task automatic try_access(bit write, bit [3:0] target, bit [5:0] address, bit [15:0] data, int unsigned timeout,
                            output bit found, output ring_frame_t response);
    ring_frame_t request;
    request = request_frame(write, target, address, data);
    send_frame(request);
    wait_response(found, response, timeout);
    if (found) begin
      check_response(request, response);
    end
  endtask

  task automatic access(bit write, bit [3:0] target, bit [5:0] address, bit [15:0] data,
                        output bit error, output bit [15:0] read_data);
    ring_frame_t request;
    ring_frame_t response;
    bit found;
    request = request_frame(write, target, address, data);
    send_frame(request);
    wait_response(found, response);
    error = 1;
    read_data = 0;
    if (!found) begin
      fail($sformatf("no response to %s of target %0d address %h", write ? "write" : "read", target, address));
      return;
    end
    check_response(request, response);
    error = response.header[13];
    read_data = response.data;
  endtask

  function void check_response(ring_frame_t request, ring_frame_t response);
    bit error;
    error = response.header[13];
    if (response.header[15] != 1 || response.header[14] != request.header[14] || response.header[12:8] != 0
        || response.header[7:0] != NODE) begin
      fail($sformatf("response header %h to request header %h", response.header, request.header));
    end
    if (response.address != request.address) begin
      fail($sformatf("response address %h to request address %h", response.address, request.address));
    end
    if (error && response.data != 0) begin
      fail($sformatf("error response carries data %h", response.data));
    end
    if (!error && request.header[14] && response.data != request.data) begin
      fail($sformatf("write response data %h, written %h", response.data, request.data));
    end
  endfunction

  task automatic read(bit [3:0] target, bit [5:0] address, output bit [15:0] data);
    bit error;
    access(0, target, address, 0, error, data);
    if (error) begin
      fail($sformatf("error response to read of target %0d address %h", target, address));
    end
  endtask

  task automatic write(bit [3:0] target, bit [5:0] address, bit [15:0] data);
    bit error;
    bit [15:0] echo;
    access(1, target, address, data, error, echo);
    if (error) begin
      fail($sformatf("error response to write of target %0d address %h", target, address));
    end
  endtask

  task automatic expect_read(bit [3:0] target, bit [5:0] address, bit [15:0] expected, string name);
    bit [15:0] data;
    read(target, address, data);
    if (data != expected) begin
      fail($sformatf("%s (target %0d address %h) read %h, expected %h", name, target, address, data, expected));
    end
  endtask

  task automatic expect_error(bit write, bit [3:0] target, bit [5:0] address);
    bit error;
    bit [15:0] data;
    access(write, target, address, 16'hA5C3, error, data);
    if (!error) begin
      fail($sformatf("no error response to %s of target %0d address %h", write ? "write" : "read", target, address));
    end
  endtask

endmodule
