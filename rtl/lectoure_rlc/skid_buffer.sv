module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  assign accept = in_valid & in_ready;
  assign advance = out_ready | ~out_valid;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | accept;
      in_ready <= ~(skid_valid | accept);
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
