module spine_stage #(
  parameter int WIDTH  = 64,
  parameter int COLUMN = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [2:0]       in_bearer,
  output logic [WIDTH-1:0] out_data,
  output logic [2:0]       out_bearer,
  output logic             south_valid,
  input  logic             south_ready,
  output logic             north_valid,
  input  logic             north_ready,
  output logic             next_valid,
  input  logic             next_ready
);

  localparam logic [2:0] SOUTH = 3'(COLUMN);
  localparam logic [2:0] NORTH = 3'(COLUMN + 4);

  logic             head_valid;
  logic             head_ready;
  logic             head_south;
  logic             head_north;

  // route is decoded on entry so the stage outputs are a flop and one gate
  skid_buffer #(
    .WIDTH (WIDTH + 5)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_bearer == SOUTH, in_bearer == NORTH, in_bearer, in_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_south, head_north, out_bearer, out_data})
  );

  assign south_valid = head_valid & head_south;
  assign north_valid = head_valid & head_north;
  assign next_valid = head_valid & ~head_south & ~head_north;

  assign head_ready = (south_valid & south_ready) | (north_valid & north_ready) | (next_valid & next_ready);

endmodule
