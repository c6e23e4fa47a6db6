module reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_reset,
  output logic       bearer_rst_n,
  output logic       ring_reset,
  output logic       core_reset_ring,
  output logic       ring_reset_core
);

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_in_ring_sync;
  logic ring_in_core_sync;
  logic spine_rst_n;

  // each pin reset reaches only synchronizers, one in each domain
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  sync_2ff u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  sync_2ff u_core_to_ring (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_in_ring_sync)
  );

  sync_2ff u_ring_to_core (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_in_core_sync)
  );

  assign core_reset_ring = ~core_in_ring_sync;
  assign ring_reset_core = ~ring_in_core_sync;

  // two stages to the partitions, which register rst_n again
  always_ff @(posedge clk) begin
    core_reset <= ~core_rst_n_sync;
    spine_rst_n <= core_rst_n_sync;
    bearer_rst_n <= spine_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n_sync;
  end

endmodule
