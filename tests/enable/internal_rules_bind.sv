// Binds the internal rule monitors into their units, for the macro enable and internal rules check
// (tools/enable.mk)

bind ack_collector retire_order_monitor #(
  .CONTEXTS (CONTEXTS),
  .CTX_BITS (CTX_BITS)
) u_retire_order_monitor (
  .clk                 (clk),
  .reset               (reset),
  .retire_done_valid   (retire_done_valid),
  .retire_done_context (retire_done_context),
  .free_valid          (free_valid),
  .free_context        (free_context)
);

bind ingress_skid payload_skid_monitor #(
  .WIDTH (WIDTH)
) u_payload_skid_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .skid_count (skid_count)
);
