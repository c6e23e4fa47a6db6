module pdu_dispatch (
  input  logic             clk,
  input  logic             reset,
  input  logic [95:0]      pdu_data,
  input  logic             pdu_valid,
  output logic             pdu_ready,
  output logic [7:0]       pdu_full,
  output logic [7:0]       pdu_poll,
  output logic [3:0][95:0] column_pdu_data,
  output logic [7:0]       bearer_pdu_valid,
  input  logic [7:0]       bearer_pdu_ready,
  input  logic [7:0]       bearer_pdu_full,
  input  logic [7:0]       bearer_pdu_poll
);

  logic [3:0][52:0] column_fields;
  logic [3:0][2:0]  column_bearer;
  logic [4:1]       column_valid;
  logic [4:1]       column_ready;
  logic [7:0]       full_column;
  logic [7:0]       poll_column;

  // bits 92:53 are reserved and are not carried along the spine
  for (genvar column = 0; column < 4; column++) begin : g_word
    assign column_pdu_data[column] = {column_bearer[column], 40'h0, column_fields[column]};
  end

  // column 3 is the last stage
  assign column_ready[4] = 1'b0;

  // column 0 stage is the port's skid buffer at the west end
  spine_stage #(
    .WIDTH  (53),
    .COLUMN (0)
  ) u_column0 (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (pdu_valid),
    .in_ready    (pdu_ready),
    .in_data     (pdu_data[52:0]),
    .in_bearer   (pdu_data[95:93]),
    .out_data    (column_fields[0]),
    .out_bearer  (column_bearer[0]),
    .south_valid (bearer_pdu_valid[0]),
    .south_ready (bearer_pdu_ready[0]),
    .north_valid (bearer_pdu_valid[4]),
    .north_ready (bearer_pdu_ready[4]),
    .next_valid  (column_valid[1]),
    .next_ready  (column_ready[1])
  );

  for (genvar column = 1; column < 4; column++) begin : g_column
    spine_stage #(
      .WIDTH  (53),
      .COLUMN (column)
    ) u_stage (
      .clk         (clk),
      .reset       (reset),
      .in_valid    (column_valid[column]),
      .in_ready    (column_ready[column]),
      .in_data     (column_fields[column - 1]),
      .in_bearer   (column_bearer[column - 1]),
      .out_data    (column_fields[column]),
      .out_bearer  (column_bearer[column]),
      .south_valid (bearer_pdu_valid[column]),
      .south_ready (bearer_pdu_ready[column]),
      .north_valid (bearer_pdu_valid[column + 4]),
      .north_ready (bearer_pdu_ready[column + 4]),
      .next_valid  (column_valid[column + 1]),
      .next_ready  (column_ready[column + 1])
    );
  end

  // full and poll flags, one stage at the column and one at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      full_column <= '0;
      poll_column <= '0;
      pdu_full <= '0;
      pdu_poll <= '0;
    end else begin
      full_column <= bearer_pdu_full;
      poll_column <= bearer_pdu_poll;
      pdu_full <= full_column;
      pdu_poll <= poll_column;
    end
  end

endmodule
