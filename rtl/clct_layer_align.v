// ============================================================================
// clct_layer_align.v : cluster data of one BX held for the fit
// ============================================================================

module clct_layer_align (
  input  wire         clk_beat0,
  input  wire         clk_store,
  input  wire [53:0]  pos0,
  input  wire [59:0]  peak0,
  input  wire [17:0]  pos3_0,
  input  wire [17:0]  pos5_0,
  input  wire [53:0]  pos1,
  input  wire [17:0]  pos3_1,
  input  wire [17:0]  pos5_1,
  output wire [59:0]  beat0_peak,
  output reg  [107:0] store_pos,
  output reg  [35:0]  store_pos3,
  output reg  [35:0]  store_pos5
);

  // The inputs come from the last Gatti registers, cluster k of beat layer j
  // at record 2*j + k: pos and peak of all six clusters of beat 0, pos of
  // beat 1, pos3[9:1] of beat layer 1 and pos5[10:2] of beat layer 0 in beat
  // 0 and of beat layer 2 in beat 1. clk_beat0 ticks when beat 0 is there
  // and clk_store two clocks later.
  // store_pos: cluster k of layer L at [9*(2*L+k) +: 9].
  // store_pos3: layers 1 and 4, store_pos5: layers 0 and 5, cluster k of the
  // m-th of the two layers at [9*(2*m+k) +: 9], without the low bits of pos.
  //
  // The beat 1 register of the Gatti stage loads in the clock after beat 0
  // and holds until the next BX's beat 1 arrives, which is after clk_store,
  // so beat 1 is stored from it directly.

  reg [53:0] beat0_pos;
  reg [59:0] beat0_charge;
  reg [17:0] beat0_pos3;
  reg [17:0] beat0_pos5;

  // beat 0 layers
  always @(posedge clk_beat0) begin
    beat0_pos    <= pos0;
    beat0_charge <= peak0;
    beat0_pos3   <= pos3_0;
    beat0_pos5   <= pos5_0;
  end

  assign beat0_peak = beat0_charge;

  // all six layers for the fit engines
  always @(posedge clk_store) begin
    store_pos  <= {pos1, beat0_pos};
    store_pos3 <= {pos3_1, beat0_pos3};
    store_pos5 <= {pos5_1, beat0_pos5};
  end

endmodule
