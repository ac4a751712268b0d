// ============================================================================
// clct_best_select.v : best eligible fit and the segment register
// ============================================================================

module clct_best_select #(
  parameter FIT_ENGINES = 2
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      clk_output,
  input  wire                      first,
  input  wire [7:0]                chi2_cut,
  input  wire                      enable,
  input  wire [1:0]                index,
  input  wire                      truncated,
  input  wire [FIT_ENGINES-1:0]    fit_valid,
  input  wire [8*FIT_ENGINES-1:0]  fit_chi2,
  input  wire [8*FIT_ENGINES-1:0]  fit_position,
  input  wire [8*FIT_ENGINES-1:0]  fit_slope,
  input  wire [2*FIT_ENGINES-1:0]  fit_layers,
  input  wire [FIT_ENGINES-1:0]    fit_position_ok,
  output reg  [25:0]               segment
);

  // first is high while the engines hold the first group of a BX, whose best
  // is kept and compared with the second group one clock later. clk_output
  // ticks once per BX, when the best of both groups is held.

  localparam ITEMS = FIT_ENGINES + 1;

  // best record {eligible, layers[1:0], chi2[7:0], position[7:0], slope[7:0]}
  reg        best_eligible;
  reg [1:0]  best_layers;
  reg [7:0]  best_chi2;
  reg [7:0]  best_position;
  reg [7:0]  best_slope;

  wire [ITEMS-1:0]    item_eligible;
  wire [10*ITEMS-1:0] item_key;
  wire [26*ITEMS-1:0] item_record;
  wire [ITEMS-1:0]    winner;
  wire [26*ITEMS-1:0] chosen;

  genvar e;
  genvar i;
  genvar j;

  // ------------------------------------------------------------------------
  // Eligibility
  // ------------------------------------------------------------------------

  // item 0 is the best of the first group, ranked ahead of the second group
  assign item_eligible[0]   = ~first & best_eligible;
  assign item_key[0 +: 10]  = {best_layers, ~best_chi2};
  assign item_record[0 +: 26] = {best_layers, best_chi2, best_position, best_slope};

  generate
    for (e = 0; e < FIT_ENGINES; e = e + 1) begin : engine
      wire [7:0] chi2 = fit_chi2[8*e +: 8];

      assign item_eligible[e+1]        = fit_valid[e] & fit_position_ok[e] & (chi2 <= chi2_cut);
      assign item_key[10*(e+1) +: 10]  = {fit_layers[2*e +: 2], ~chi2};
      assign item_record[26*(e+1) +: 26] = {fit_layers[2*e +: 2], chi2, fit_position[8*e +: 8], fit_slope[8*e +: 8]};
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Most layers, then smallest chi2, then lowest rank
  // ------------------------------------------------------------------------

  generate
    for (i = 0; i < ITEMS; i = i + 1) begin : item
      wire [ITEMS-1:0] beaten;

      for (j = 0; j < ITEMS; j = j + 1) begin : rival
        if (j < i) begin : ahead
          assign beaten[j] = item_eligible[j] & (item_key[10*j +: 10] >= item_key[10*i +: 10]);
        end else if (j > i) begin : behind
          assign beaten[j] = item_eligible[j] & (item_key[10*j +: 10] > item_key[10*i +: 10]);
        end else begin : self
          assign beaten[j] = 1'b0;
        end
      end

      assign winner[i]             = item_eligible[i] & ~(|beaten);
      assign chosen[26*i +: 26]    = {26{winner[i]}} & item_record[26*i +: 26];
    end
  endgenerate

  reg [25:0] best_next;
  integer    n;

  always @* begin
    best_next = 26'd0;
    for (n = 0; n < ITEMS; n = n + 1)
      best_next = best_next | chosen[26*n +: 26];
  end

  always @(posedge clk) begin
    best_eligible <= |item_eligible;
    best_layers   <= best_next[25:24];
    best_chi2     <= best_next[23:16];
    best_position <= best_next[15:8];
    best_slope    <= best_next[7:0];
  end

  // ------------------------------------------------------------------------
  // Truncation flag and segment
  // ------------------------------------------------------------------------

  // The flag leaves the combination register six clocks before the segment
  // register loads.
  reg [5:0] truncated_delay;

  always @(posedge clk) begin
    truncated_delay <= {truncated_delay[4:0], truncated};
  end

  wire       saturated_high = ~best_slope[7] & (best_slope[6] != 1'b0);
  wire       saturated_low  = best_slope[7] & (best_slope[6] != 1'b1);
  wire [6:0] slope_field    = saturated_high ? 7'h3f : (saturated_low ? 7'h40 : best_slope[6:0]);

  wire [23:0] fields = {index, best_position, slope_field, best_layers, best_chi2[7:3]};

  always @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      segment <= 26'd0;
    end else if (!enable) begin
      segment <= 26'd0;
    end else begin
      segment <= {best_eligible, best_eligible ? fields : 24'd0, truncated_delay[5]};
    end
  end

endmodule
