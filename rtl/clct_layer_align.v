// ============================================================================
// clct_layer_align.v : cluster data of one BX held for the fit
// ============================================================================

module clct_layer_align (
  input  wire         clk_beat0,
  input  wire         clk_beat1,
  input  wire         clk_store,
  input  wire [53:0]  pos,
  input  wire [59:0]  peak,
  input  wire [17:0]  pos3,
  input  wire [35:0]  pos5,
  output wire [59:0]  beat0_peak,
  output reg  [107:0] store_pos,
  output reg  [35:0]  store_pos3,
  output reg  [35:0]  store_pos5
);

  // The inputs come from the last Gatti register, cluster k of beat layer j
  // at record 2*j + k: pos and peak of all six clusters, pos3[9:1] of beat
  // layer 1 and pos5[10:2] of beat layers 0 and 2. clk_beat0 ticks when beat
  // 0 is there, clk_beat1 one clock later and clk_store one clock after that.
  // store_pos: cluster k of layer L at [9*(2*L+k) +: 9].
  // store_pos3: layers 1 and 4, store_pos5: layers 0 and 5, cluster k of the
  // m-th of the two layers at [9*(2*m+k) +: 9], without the low bits of pos.

  reg [53:0] beat0_pos;
  reg [59:0] beat0_charge;
  reg [17:0] beat0_pos3;
  reg [17:0] beat0_pos5;
  reg [53:0] beat1_pos;
  reg [17:0] beat1_pos3;
  reg [17:0] beat1_pos5;

  // beat 0 layers
  always @(posedge clk_beat0) begin
    beat0_pos    <= pos;
    beat0_charge <= peak;
    beat0_pos3   <= pos3;
    beat0_pos5   <= pos5[17:0];
  end

  // beat 1 layers
  always @(posedge clk_beat1) begin
    beat1_pos  <= pos;
    beat1_pos3 <= pos3;
    beat1_pos5 <= pos5[35:18];
  end

  assign beat0_peak = beat0_charge;

  // all six layers for the fit engines
  always @(posedge clk_store) begin
    store_pos  <= {beat1_pos, beat0_pos};
    store_pos3 <= {beat1_pos3, beat0_pos3};
    store_pos5 <= {beat1_pos5, beat0_pos5};
  end

endmodule
