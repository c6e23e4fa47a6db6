module retx_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0][95:0] bearer_retx_data,
  input  logic [7:0]       bearer_retx_valid,
  output logic [7:0]       bearer_retx_ready,
  output logic [7:0]       bearer_retx_done,
  output logic [95:0]      retx_data,
  output logic             retx_valid,
  input  logic             retx_ready
);

  localparam int WIDTH = 75;

  logic [3:0][WIDTH-1:0] column_data;
  logic [3:0]            column_valid;
  logic [3:0]            column_ready;
  logic [WIDTH-1:0]      west_data;
  logic                  west_valid;
  logic                  west_ready;
  logic [WIDTH-1:0]      east_data;
  logic                  east_valid;
  logic                  east_ready;
  logic [WIDTH-1:0]      west_column2_data;
  logic                  west_column2_valid;
  logic                  west_column2_ready;
  logic [WIDTH-1:0]      west_column3_data;
  logic                  west_column3_valid;
  logic                  west_column3_ready;
  logic [3:1][7:0]       done_column;
  logic [WIDTH-1:0]      root_data;

  // south and north bearer of each column
  for (genvar column = 0; column < 4; column++) begin : g_column
    merge_node #(
      .WIDTH (WIDTH)
    ) u_node (
      .clk       (clk),
      .reset     (reset),
      .a_valid   (bearer_retx_valid[column]),
      .a_ready   (bearer_retx_ready[column]),
      .a_data    ({3'(column), bearer_retx_data[column][71:0]}),
      .b_valid   (bearer_retx_valid[column + 4]),
      .b_ready   (bearer_retx_ready[column + 4]),
      .b_data    ({3'(column + 4), bearer_retx_data[column + 4][71:0]}),
      .out_valid (column_valid[column]),
      .out_ready (column_ready[column]),
      .out_data  (column_data[column])
    );
  end

  // columns 0 and 1, placed at column 1
  merge_node #(
    .WIDTH (WIDTH)
  ) u_west (
    .clk       (clk),
    .reset     (reset),
    .a_valid   (column_valid[0]),
    .a_ready   (column_ready[0]),
    .a_data    (column_data[0]),
    .b_valid   (column_valid[1]),
    .b_ready   (column_ready[1]),
    .b_data    (column_data[1]),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_data)
  );

  // columns 2 and 3, placed at column 3
  merge_node #(
    .WIDTH (WIDTH)
  ) u_east (
    .clk       (clk),
    .reset     (reset),
    .a_valid   (column_valid[2]),
    .a_ready   (column_ready[2]),
    .a_data    (column_data[2]),
    .b_valid   (column_valid[3]),
    .b_ready   (column_ready[3]),
    .b_data    (column_data[3]),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_data)
  );

  // west half to the east edge
  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_west_column2 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (west_valid),
    .in_ready  (west_ready),
    .in_data   (west_data),
    .out_valid (west_column2_valid),
    .out_ready (west_column2_ready),
    .out_data  (west_column2_data)
  );

  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_west_column3 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (west_column2_valid),
    .in_ready  (west_column2_ready),
    .in_data   (west_column2_data),
    .out_valid (west_column3_valid),
    .out_ready (west_column3_ready),
    .out_data  (west_column3_data)
  );

  // last node at the east edge, its output register drives the pins
  merge_node #(
    .WIDTH (WIDTH)
  ) u_root (
    .clk       (clk),
    .reset     (reset),
    .a_valid   (west_column3_valid),
    .a_ready   (west_column3_ready),
    .a_data    (west_column3_data),
    .b_valid   (east_valid),
    .b_ready   (east_ready),
    .b_data    (east_data),
    .out_valid (retx_valid),
    .out_ready (retx_ready),
    .out_data  (root_data)
  );

  // reserved bits 92:72 are not carried and leave as 0
  assign retx_data = {root_data[WIDTH-1:WIDTH-3], 21'h0, root_data[71:0]};

  // done pulses run west along the spine, registered at columns 3, 2 and 1
  // column 0 shares the column 1 stage, which keeps every bearer within three stages
  always_ff @(posedge clk) begin
    if (reset) begin
      done_column <= '0;
    end else begin
      for (int bearer = 0; bearer < 8; bearer++) begin
        done_column[3][bearer] <= retx_valid & retx_ready & (root_data[WIDTH-1:WIDTH-3] == 3'(bearer));
      end
      done_column[2] <= done_column[3];
      done_column[1] <= done_column[2];
    end
  end

  assign bearer_retx_done[0] = done_column[1][0];
  assign bearer_retx_done[4] = done_column[1][4];

  for (genvar column = 1; column < 4; column++) begin : g_done
    assign bearer_retx_done[column] = done_column[column][column];
    assign bearer_retx_done[column + 4] = done_column[column][column + 4];
  end

endmodule
