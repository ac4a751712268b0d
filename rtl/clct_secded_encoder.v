// ============================================================================
// clct_secded_encoder.v : SEC-DED write register of one sector
// ============================================================================

module clct_secded_encoder (
  input  wire        clk,
  input  wire [25:0] segment,
  input  wire        inject,
  input  wire [31:0] inject_mask,
  output wire [31:0] word,
  output wire        truncated
);

  wire [5:0] check;
  reg  [31:0] encoded;

  clct_secded_parity u_parity (
    .data  (segment),
    .check (check)
  );

  // write register
  always @(posedge clk) begin
    encoded <= {check, segment};
  end

  // The error mask is applied after the register, so that a word written in
  // the same clock as the ERR_SECTOR write still goes out clean.
  assign word      = inject ? (encoded ^ inject_mask) : encoded;
  assign truncated = encoded[0];

endmodule
