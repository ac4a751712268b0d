// ============================================================================
// clct_trigger_link.v : trigger link register, two beats per BX
// ============================================================================

module clct_trigger_link (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [25:0] best,
  input  wire [25:0] second,
  input  wire        beat,
  output reg  [25:0] trig_data,
  output reg         trig_beat
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_data <= 26'd0;
      trig_beat <= 1'b0;
    end else begin
      trig_data <= beat ? second : best;
      trig_beat <= beat;
    end
  end

endmodule
