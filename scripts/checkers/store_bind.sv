// The credit count and the reservations live in update_pipe, a sibling of the store, and are
// reached upwards through u_update of the enclosing rlc_window.
bind window_store store_writer_check #(
  .ENTRIES (ENTRIES)
) u_writer_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .post_valid   (post_valid),
  .post_direct  (post_direct),
  .post_index   (post_index),
  .post_slot    (post_slot),
  .pdu_write    (pdu_write),
  .pdu_direct   (pdu_direct),
  .pdu_index    (pdu_index),
  .pdu_slot     (pdu_slot),
  .walker_write (walker_write),
  .walker_index (walker_index),
  .walker_slot  (walker_slot),
  .buffer_valid (buffer_valid),
  .buffer_index (buffer_index)
);

bind window_store store_credit_check #(
  .ENTRIES (ENTRIES)
) u_credit_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .credits      (u_update.store_credits),
  .stage2_valid (u_update.s2_valid),
  .stage3_valid (u_update.s3_valid),
  .stage4_valid (u_update.p4_valid),
  .tokens       (u_update.tokens),
  .walker_write (walker_write),
  .buffer_valid (buffer_valid)
);

bind window_store store_read_check u_read_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .nack_read    (nack_read),
  .nack_index   (nack_index),
  .nack_entry   (nack_entry),
  .grant_a      (grant_a),
  .read_a_index (read_a_index),
  .entry_a      (entry_a),
  .grant_b      (grant_b),
  .read_b_index (read_b_index),
  .entry_b      (entry_b),
  .post_valid   (post_valid),
  .post_index   (post_index),
  .post_data    (post_data),
  .pdu_write    (pdu_write),
  .pdu_index    (pdu_index),
  .pdu_data     (pdu_data),
  .walker_write (walker_write),
  .walker_index (walker_index),
  .walker_data  (walker_data)
);
