module queue_read_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic [17:0] word_sn,
  input  logic [17:0] tx_next_ack,
  input  logic        sn_long,
  input  logic        direct_valid,
  input  logic [71:0] direct_descriptor,
  input  logic        retx_ready
);

  logic        direct_ok;
  logic        retx_valid;
  logic [95:0] retx_data;
  logic        sent;

  retx_queue queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .word_valid        (word_valid),
    .word              (word),
    .word_sn           (word_sn),
    .tx_next_ack       (tx_next_ack),
    .sn_long           (sn_long),
    .direct_valid      (direct_valid),
    .direct_descriptor (direct_descriptor),
    .direct_ok         (direct_ok),
    .retx_valid        (retx_valid),
    .retx_data         (retx_data),
    .retx_ready        (retx_ready),
    .sent              (sent)
  );

  // every run starts with a reset, after which no read is in flight
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!queue.read_issued);
    end
  end

  // The mutant that holds ren_in at 1 differs only in the macro's read register, which the proof
  // model keeps beside the real one as every_edge_data. The queue reads that register only into
  // read_word, while read_issued is set, so the two agree at every port if the registers agree then.
  always_comb begin
    if (queue.read_issued) begin
      assert (queue.u_queue.u_macro.every_edge_data == queue.macro_data);
    end
  end

endmodule
