`timescale 1ps / 1ps

module reset_xsim_tb;

  localparam int CLK_HALF = 625;
  localparam int RING_HALF = 5000;
  localparam int RESET_LENGTH = 40000;
  localparam int CHECK_LENGTH = 1000000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] status_tdata = '0;
  logic [15:0]  status_tkeep = '1;
  logic         status_tlast = 1'b0;
  logic [2:0]   status_tdest = '0;
  logic         status_tvalid = 1'b0;
  logic         status_tready;
  logic [95:0]  pdu_data = '0;
  logic         pdu_valid = 1'b0;
  logic         pdu_ready;
  logic [7:0]   pdu_full;
  logic [7:0]   pdu_poll;
  logic [31:0]  rel_data;
  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic [95:0]  retx_data;
  logic         retx_valid;
  logic         retx_ready = 1'b1;
  logic [15:0]  ring_in = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_out;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  lectoure_rlc dut (.*);

  // ring clock starts 1.7 ns late so that its edges never line up with clk
  always #CLK_HALF clk = ~clk;
  initial begin
    #1700;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  bit checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int control_errors = 0;
  int data_errors = 0;

  task automatic control(input string name, input logic [7:0] value);
    if ((^value) === 1'bx) begin
      control_errors++;
      if (control_errors <= 20) $display("XSIM ERROR %0t ps: control output %s is %b", $time, name, value);
    end
  endtask

  task automatic data(input string name, input logic valid, input logic [127:0] value);
    if (valid === 1'b1 && (^value) === 1'bx) begin
      data_errors++;
      if (data_errors <= 20) $display("XSIM ERROR %0t ps: %s has unknown bits while its valid is high", $time, name);
    end
  endtask

  // outputs come from registers, so the falling edge samples what the next rising edge sees
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      control("status_tready", status_tready);
      control("pdu_ready", pdu_ready);
      control("pdu_full", pdu_full);
      control("pdu_poll", pdu_poll);
      control("rel_valid", rel_valid);
      control("retx_valid", retx_valid);
      control("scan_out", scan_out);
      data("rel_data", rel_valid, rel_data);
      data("retx_data", retx_valid, retx_data);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      control("ring_out_valid", ring_out_valid);
      control("ring_out_sof", ring_out_sof);
      data("ring_out", ring_out_valid, ring_out);
    end
  end

  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    #CHECK_LENGTH;
    checking = 1'b0;
    $display("FIGURE xsim_core_samples lectoure_rlc %0d", core_samples);
    $display("FIGURE xsim_ring_samples lectoure_rlc %0d", ring_samples);
    $display("FIGURE xsim_unknown_control lectoure_rlc %0d", control_errors);
    $display("FIGURE xsim_unknown_data lectoure_rlc %0d", data_errors);
    if (control_errors == 0 && data_errors == 0 && core_samples > 0 && ring_samples > 0) $display("XSIM PASS");
    else $display("XSIM FAIL");
    $finish;
  end

endmodule
