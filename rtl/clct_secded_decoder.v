// ============================================================================
// clct_secded_decoder.v : SEC-DED check and correction of one word
// ============================================================================

module clct_secded_decoder (
  input  wire [31:0] word,
  output wire [25:0] data,
  output wire [1:0]  status
);

  localparam [155:0] COLUMNS = {
    6'h3e, 6'h3d, 6'h3b, 6'h37, 6'h2f, 6'h1f,
    6'h38, 6'h34, 6'h32, 6'h31, 6'h2c, 6'h2a, 6'h29, 6'h26, 6'h25, 6'h23,
    6'h1c, 6'h1a, 6'h19, 6'h16, 6'h15, 6'h13, 6'h0e, 6'h0d, 6'h0b, 6'h07
  };

  wire [5:0]  recomputed;
  wire [5:0]  syndrome;
  wire [25:0] flip;

  clct_secded_parity u_parity (
    .data  (word[25:0]),
    .check (recomputed)
  );

  assign syndrome = word[31:26] ^ recomputed;

  // data bit correction
  genvar i;
  generate
    for (i = 0; i < 26; i = i + 1) begin : g_flip
      assign flip[i] = (syndrome == COLUMNS[6*i +: 6]);
    end
  endgenerate

  assign data = word[25:0] ^ flip;

  // Every odd-weight syndrome is the column of one data or check bit, so odd
  // parity alone marks a correctable word.
  assign status = (syndrome == 6'd0) ? 2'd0 : ((^syndrome) ? 2'd1 : 2'd2);

endmodule
