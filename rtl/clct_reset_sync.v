// ============================================================================
// clct_reset_sync.v : reset synchronizer with test bypass
// ============================================================================

module clct_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  wire released;

  // release
  clct_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // The reset port drives the flops directly in test mode, so scan can control it.
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
