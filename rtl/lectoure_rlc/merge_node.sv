module merge_node #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             a_valid,
  output logic             a_ready,
  input  logic [WIDTH-1:0] a_data,
  input  logic             b_valid,
  output logic             b_ready,
  input  logic [WIDTH-1:0] b_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic prefer_b;
  logic grant_a;
  logic grant_b;
  logic push_ready;

  // round robin
  assign grant_a = a_valid & (~b_valid | ~prefer_b);
  assign grant_b = b_valid & (~a_valid | prefer_b);
  assign a_ready = grant_a & push_ready;
  assign b_ready = grant_b & push_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_b <= 1'b0;
    end else if (a_ready) begin
      prefer_b <= 1'b1;
    end else if (b_ready) begin
      prefer_b <= 1'b0;
    end
  end

  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (a_valid | b_valid),
    .in_ready  (push_ready),
    .in_data   (grant_b ? b_data : a_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
