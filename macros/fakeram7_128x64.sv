module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];

  function automatic string reserved_bits(logic [7:0] value);
    string text;
    text = "";
    for (int index = 7; index >= 0; index--) begin
      if (value[index]) begin
        text = {text, text == "" ? "" : " ", $sformatf("%0d", 56 + index)};
      end
    end
    return text;
  endfunction

  // rd_out holds through writes and idle cycles, and a write replaces the word instead of ORing into it
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Every instance is a window bank, whose entry keeps bits 63:56 reserved and written as zero. The
  // clock gate must pass the clock only in cycles that read or write the bank.
  always @(posedge clk) begin
    if (!ce_in) begin
      $error("%m: bank clocked in a cycle with no access (row %0d)", addr_in);
    end
    if (ce_in && we_in && wd_in[63:56] != 8'd0) begin
      $error("%m: row %0d written with reserved bits %s set (63:56 = %b)", addr_in, reserved_bits(wd_in[63:56]),
             wd_in[63:56]);
    end
  end

endmodule
