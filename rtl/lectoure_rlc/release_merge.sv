module release_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0][31:0] bearer_rel_data,
  input  logic [7:0]       bearer_rel_valid,
  output logic [7:0]       bearer_rel_ready,
  output logic [31:0]      rel_data,
  output logic             rel_valid,
  input  logic             rel_ready
);

  localparam int WIDTH = 20;

  // each node puts the bearer bit of its own grant above the data it passes on (north,
  // odd column, east half) because synthesis removes registers that hold constant
  // bearer bits, and the netlist then no longer matches the rtl register for register
  logic [3:0][WIDTH:0]   column_data;
  logic [3:0]            column_valid;
  logic [3:0]            column_ready;
  logic [WIDTH+1:0]      west_data;
  logic                  west_valid;
  logic                  west_ready;
  logic [WIDTH+1:0]      east_data;
  logic                  east_valid;
  logic                  east_ready;
  logic [WIDTH+1:0]      east_column1_data;
  logic                  east_column1_valid;
  logic                  east_column1_ready;
  logic [WIDTH+1:0]      east_column0_data;
  logic                  east_column0_valid;
  logic                  east_column0_ready;
  logic [WIDTH+2:0]      root_data;

  // south and north bearer of each column
  for (genvar column = 0; column < 4; column++) begin : g_column
    merge_node #(
      .WIDTH (WIDTH + 1)
    ) u_node (
      .clk       (clk),
      .reset     (reset),
      .a_valid   (bearer_rel_valid[column]),
      .a_ready   (bearer_rel_ready[column]),
      .a_data    ({1'b0, bearer_rel_data[column][WIDTH-1:0]}),
      .b_valid   (bearer_rel_valid[column + 4]),
      .b_ready   (bearer_rel_ready[column + 4]),
      .b_data    ({1'b1, bearer_rel_data[column + 4][WIDTH-1:0]}),
      .out_valid (column_valid[column]),
      .out_ready (column_ready[column]),
      .out_data  (column_data[column])
    );
  end

  // columns 0 and 1, placed at column 0
  merge_node #(
    .WIDTH (WIDTH + 2)
  ) u_west (
    .clk       (clk),
    .reset     (reset),
    .a_valid   (column_valid[0]),
    .a_ready   (column_ready[0]),
    .a_data    ({1'b0, column_data[0]}),
    .b_valid   (column_valid[1]),
    .b_ready   (column_ready[1]),
    .b_data    ({1'b1, column_data[1]}),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_data)
  );

  // columns 2 and 3, placed at column 2
  merge_node #(
    .WIDTH (WIDTH + 2)
  ) u_east (
    .clk       (clk),
    .reset     (reset),
    .a_valid   (column_valid[2]),
    .a_ready   (column_ready[2]),
    .a_data    ({1'b0, column_data[2]}),
    .b_valid   (column_valid[3]),
    .b_ready   (column_ready[3]),
    .b_data    ({1'b1, column_data[3]}),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_data)
  );

  // east half to the west edge
  skid_buffer #(
    .WIDTH (WIDTH + 2)
  ) u_east_column1 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (east_valid),
    .in_ready  (east_ready),
    .in_data   (east_data),
    .out_valid (east_column1_valid),
    .out_ready (east_column1_ready),
    .out_data  (east_column1_data)
  );

  skid_buffer #(
    .WIDTH (WIDTH + 2)
  ) u_east_column0 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (east_column1_valid),
    .in_ready  (east_column1_ready),
    .in_data   (east_column1_data),
    .out_valid (east_column0_valid),
    .out_ready (east_column0_ready),
    .out_data  (east_column0_data)
  );

  // last node at the west edge, its output register drives the pins
  merge_node #(
    .WIDTH (WIDTH + 3)
  ) u_root (
    .clk       (clk),
    .reset     (reset),
    .a_valid   (west_valid),
    .a_ready   (west_ready),
    .a_data    ({1'b0, west_data}),
    .b_valid   (east_column0_valid),
    .b_ready   (east_column0_ready),
    .b_data    ({1'b1, east_column0_data}),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  (root_data)
  );

  // bearer from the north, east half and odd column bits, reserved bits 28:20 as 0
  assign rel_data = {root_data[WIDTH], root_data[WIDTH+2:WIDTH+1], 9'h0, root_data[WIDTH-1:0]};

endmodule
