module nack_dispatch (
  input  logic             clk,
  input  logic             reset,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [63:0]      cmd_data,
  input  logic [2:0]       cmd_bearer,
  output logic [3:0][63:0] column_nack_data,
  output logic [7:0]       bearer_nack_valid,
  input  logic [7:0]       bearer_nack_ready
);

  logic       west_valid;
  logic       east_valid;
  logic       column1_ready;
  logic       column2_ready;
  logic       column0_valid;
  logic       column0_ready;
  logic [2:0] column0_bearer;
  logic       column3_valid;
  logic       column3_ready;
  logic [2:0] column3_bearer;

  // split at the centre of the spine, columns 0 and 1 to the west
  assign west_valid = cmd_valid & ~cmd_bearer[1];
  assign east_valid = cmd_valid & cmd_bearer[1];
  assign cmd_ready = cmd_bearer[1] ? column2_ready : column1_ready;

  // west branch
  spine_stage #(
    .WIDTH  (64),
    .COLUMN (1)
  ) u_column1 (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (west_valid),
    .in_ready    (column1_ready),
    .in_data     (cmd_data),
    .in_bearer   (cmd_bearer),
    .out_data    (column_nack_data[1]),
    .out_bearer  (column0_bearer),
    .south_valid (bearer_nack_valid[1]),
    .south_ready (bearer_nack_ready[1]),
    .north_valid (bearer_nack_valid[5]),
    .north_ready (bearer_nack_ready[5]),
    .next_valid  (column0_valid),
    .next_ready  (column0_ready)
  );

  spine_stage #(
    .WIDTH  (64),
    .COLUMN (0)
  ) u_column0 (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (column0_valid),
    .in_ready    (column0_ready),
    .in_data     (column_nack_data[1]),
    .in_bearer   (column0_bearer),
    .out_data    (column_nack_data[0]),
    .out_bearer  (),
    .south_valid (bearer_nack_valid[0]),
    .south_ready (bearer_nack_ready[0]),
    .north_valid (bearer_nack_valid[4]),
    .north_ready (bearer_nack_ready[4]),
    .next_valid  (),
    .next_ready  (1'b0)
  );

  // east branch
  spine_stage #(
    .WIDTH  (64),
    .COLUMN (2)
  ) u_column2 (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (east_valid),
    .in_ready    (column2_ready),
    .in_data     (cmd_data),
    .in_bearer   (cmd_bearer),
    .out_data    (column_nack_data[2]),
    .out_bearer  (column3_bearer),
    .south_valid (bearer_nack_valid[2]),
    .south_ready (bearer_nack_ready[2]),
    .north_valid (bearer_nack_valid[6]),
    .north_ready (bearer_nack_ready[6]),
    .next_valid  (column3_valid),
    .next_ready  (column3_ready)
  );

  spine_stage #(
    .WIDTH  (64),
    .COLUMN (3)
  ) u_column3 (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (column3_valid),
    .in_ready    (column3_ready),
    .in_data     (column_nack_data[2]),
    .in_bearer   (column3_bearer),
    .out_data    (column_nack_data[3]),
    .out_bearer  (),
    .south_valid (bearer_nack_valid[3]),
    .south_ready (bearer_nack_ready[3]),
    .north_valid (bearer_nack_valid[7]),
    .north_ready (bearer_nack_ready[7]),
    .next_valid  (),
    .next_ready  (1'b0)
  );

endmodule
