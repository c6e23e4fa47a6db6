module lectoure_rlc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [127:0] status_tdata,
  input  logic [15:0]  status_tkeep,
  input  logic         status_tlast,
  input  logic [2:0]   status_tdest,
  input  logic         status_tvalid,
  output logic         status_tready,
  input  logic [95:0]  pdu_data,
  input  logic         pdu_valid,
  output logic         pdu_ready,
  output logic [7:0]   pdu_full,
  output logic [7:0]   pdu_poll,
  output logic [31:0]  rel_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [95:0]  retx_data,
  output logic         retx_valid,
  input  logic         retx_ready,
  input  logic [15:0]  ring_in,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  output logic [15:0]  ring_out,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // retx_valid has no reset, so it stays unknown
  always_ff @(posedge clk) begin
    status_tready <= rst_n;
    pdu_ready <= rst_n;
    pdu_full <= '0;
    pdu_poll <= '0;
    rel_valid <= 1'b0;
    retx_valid <= retx_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= 1'b0;
    ring_out_sof <= 1'b0;
  end

  assign rel_data = 'x;
  assign retx_data = 'x;
  assign ring_out = 'x;
  assign scan_out = '0;

endmodule
