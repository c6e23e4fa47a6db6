module window_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             advance;

  assign accept = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || accept;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      spare_valid <= spare_valid || accept;
      in_ready <= !(spare_valid || accept);
    end
  end

  // data: each register has a clock gate with its load condition as the enable
  logic out_clk;
  logic spare_clk;

  clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  clock_gate u_spare_clock_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
