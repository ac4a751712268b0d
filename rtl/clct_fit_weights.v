// ============================================================================
// clct_fit_weights.v : least-squares weights per layer mask
// ============================================================================

module clct_fit_weights (
  input  wire [5:0]  mask,
  output wire [10:0] a1,
  output wire [9:0]  a2,
  output wire [8:0]  b1,
  output wire [10:0] b2
);

  // a1 and b1 are unsigned, a2 and b2 two's complement, all scaled by 4096.
  // Masks of fewer than four layers never reach an engine.

  reg [40:0] weights;

  always @* begin
    case (mask)
      6'h0f:   weights = {11'd1843,  10'sd410, 9'd410,  11'sd819};
      6'h17:   weights = {11'd1287,  10'sd176, 9'd234,  11'sd351};
      6'h1b:   weights = {11'd1126,  10'sd102, 9'd205,  11'sd205};
      6'h1d:   weights = {11'd1053,   10'sd59, 9'd234,  11'sd117};
      6'h1e:   weights = {11'd1024,    10'sd0, 9'd410,    11'sd0};
      6'h1f:   weights = { 11'd922,  10'sd102, 9'd205,  11'sd205};
      6'h27:   weights = {11'd1097,   10'sd73, 9'd146,  11'sd146};
      6'h2b:   weights = {11'd1041,   10'sd35, 9'd139,   11'sd69};
      6'h2d:   weights = {11'd1024,    10'sd0, 9'd158,    11'sd0};
      6'h2e:   weights = {11'd1053,  -10'sd59, 9'd234, -11'sd117};
      6'h2f:   weights = { 11'd844,   10'sd42, 9'd138,   11'sd83};
      6'h33:   weights = {11'd1024,    10'sd0, 9'd120,    11'sd0};
      6'h35:   weights = {11'd1041,  -10'sd35, 9'd139,  -11'sd69};
      6'h36:   weights = {11'd1126, -10'sd102, 9'd205, -11'sd205};
      6'h37:   weights = { 11'd822,   10'sd12, 9'd119,   11'sd24};
      6'h39:   weights = {11'd1097,  -10'sd73, 9'd146, -11'sd146};
      6'h3a:   weights = {11'd1287, -10'sd176, 9'd234, -11'sd351};
      6'h3b:   weights = { 11'd822,  -10'sd12, 9'd119,  -11'sd24};
      6'h3c:   weights = {11'd1843, -10'sd410, 9'd410, -11'sd819};
      6'h3d:   weights = { 11'd844,  -10'sd42, 9'd138,  -11'sd83};
      6'h3e:   weights = { 11'd922, -10'sd102, 9'd205, -11'sd205};
      6'h3f:   weights = { 11'd683,    10'sd0, 9'd117,    11'sd0};
      default: weights = 41'd0;
    endcase
  end

  assign a1 = weights[40:30];
  assign a2 = weights[29:20];
  assign b1 = weights[19:11];
  assign b2 = weights[10:0];

endmodule
