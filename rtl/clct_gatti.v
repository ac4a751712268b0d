// ============================================================================
// clct_gatti.v : three-strip Gatti position of one cluster
// ============================================================================

module clct_gatti (
  input  wire        clk,
  input  wire        clk_beat0,
  input  wire        clk_beat1,
  input  wire        clk_pair,
  input  wire [26:0] cluster,
  output wire [9:0]  middle,
  output wire [37:0] position0,
  output wire [37:0] position1
);

  // cluster:   {valid, strip[3:0], up, down, neighbour[9:0], peak[9:0]}
  // middle:    {valid, pos[8:0]} of beat 1, one stage before position1
  // position0: {valid, pos5[10:2], pos3[9:1], pos[8:0], peak[9:0]} of beat
  //            0, and position1 the same of beat 1; the low bits of pos3 and
  //            pos5 are those of pos
  // strip is the local strip plus 1, so pos = 32 * strip + offset.
  //
  // The last two stages hold each beat in its own register, so that the
  // roads and charges downstream see operands that change once per BX.
  // clk_beat0 ticks while the ratio register holds beat 0 of a pair,
  // clk_beat1 one clock later and clk_pair one clock after that.

  // ------------------------------------------------------------------------
  // Ratio division
  // ------------------------------------------------------------------------

  // One restoring step of floor(32 * neighbour / peak). The remainder stays
  // below the divisor whenever the neighbour is below the peak.
  function [10:0] divide_step;
    input [9:0] remainder;
    input [9:0] divisor;
    reg   [10:0] shifted;
    reg   [9:0]  reduced;
    begin
      shifted = {remainder, 1'b0};
      reduced = shifted[9:0] - divisor;
      if (shifted >= {1'b0, divisor})
        divide_step = {1'b1, reduced};
      else
        divide_step = {1'b0, shifted[9:0]};
    end
  endfunction

  wire        cluster_valid     = cluster[26];
  wire [3:0]  cluster_strip     = cluster[25:22];
  wire        cluster_up        = cluster[21];
  wire        cluster_down      = cluster[20];
  wire [9:0]  cluster_neighbour = cluster[19:10];
  wire [9:0]  cluster_peak      = cluster[9:0];

  wire [10:0] step4 = divide_step(cluster_neighbour, cluster_peak);
  wire [10:0] step3 = divide_step(step4[9:0], cluster_peak);
  wire [10:0] step2 = divide_step(step3[9:0], cluster_peak);

  // ratio register
  reg        ratio_valid;
  reg [3:0]  ratio_strip;
  reg        ratio_up;
  reg        ratio_down;
  reg [9:0]  ratio_peak;
  reg [9:0]  ratio_remainder;
  reg [2:0]  ratio_high;
  reg        ratio_full;

  always @(posedge clk) begin
    ratio_valid     <= cluster_valid;
    ratio_strip     <= cluster_strip;
    ratio_up        <= cluster_up;
    ratio_down      <= cluster_down;
    ratio_peak      <= cluster_peak;
    ratio_remainder <= step2[9:0];
    ratio_high      <= {step4[10], step3[10], step2[10]};
    ratio_full      <= cluster_neighbour == cluster_peak;
  end

  // ------------------------------------------------------------------------
  // Correction table and position
  // ------------------------------------------------------------------------

  function [4:0] correction;
    input [4:0] index;
    begin
      case (index)
        5'd0:    correction = 5'd0;
        5'd1:    correction = 5'd0;
        5'd2:    correction = 5'd0;
        5'd3:    correction = 5'd0;
        5'd4:    correction = 5'd2;
        5'd5:    correction = 5'd3;
        5'd6:    correction = 5'd5;
        5'd7:    correction = 5'd6;
        5'd8:    correction = 5'd7;
        5'd9:    correction = 5'd7;
        5'd10:   correction = 5'd8;
        5'd11:   correction = 5'd9;
        5'd12:   correction = 5'd9;
        5'd13:   correction = 5'd10;
        5'd14:   correction = 5'd11;
        5'd15:   correction = 5'd11;
        5'd16:   correction = 5'd11;
        5'd17:   correction = 5'd12;
        5'd18:   correction = 5'd12;
        5'd19:   correction = 5'd13;
        5'd20:   correction = 5'd13;
        5'd21:   correction = 5'd13;
        5'd22:   correction = 5'd14;
        5'd23:   correction = 5'd14;
        5'd24:   correction = 5'd14;
        5'd25:   correction = 5'd14;
        5'd26:   correction = 5'd15;
        5'd27:   correction = 5'd15;
        5'd28:   correction = 5'd15;
        5'd29:   correction = 5'd15;
        default: correction = 5'd16;
      endcase
    end
  endfunction

  wire [10:0] step1 = divide_step(ratio_remainder, ratio_peak);
  wire        step0 = {step1[9:0], 1'b0} >= {1'b0, ratio_peak};

  // A neighbour equal to the peak gives 32, which is held at 31.
  wire [4:0] ratio_index = ratio_full ? 5'd31 : {ratio_high, step1[10], step0};
  wire [4:0] offset      = correction(ratio_index);

  // Going down by a nonzero offset borrows one strip. A strip that goes down
  // is never strip -1, so the borrow stays inside the strip field.
  wire       borrow      = ratio_down & (offset != 5'd0);
  wire [3:0] pos_strip   = ratio_strip - {3'd0, borrow};
  wire [4:0] pos_fine    = ratio_up ? offset : (ratio_down ? 5'd0 - offset : 5'd0);

  // position registers, one per beat
  wire [8:0] pos_next = {pos_strip, pos_fine};

  reg       middle0_valid;
  reg [8:0] middle0_pos;
  reg [9:0] middle0_peak;
  reg       middle1_valid;
  reg [8:0] middle1_pos;
  reg [9:0] middle1_peak;

  always @(posedge clk_beat0) begin
    middle0_valid <= ratio_valid;
    middle0_pos   <= pos_next;
    middle0_peak  <= ratio_peak;
  end

  always @(posedge clk_beat1) begin
    middle1_valid <= ratio_valid;
    middle1_pos   <= pos_next;
    middle1_peak  <= ratio_peak;
  end

  assign middle = {middle1_valid, middle1_pos};

  // ------------------------------------------------------------------------
  // Scaled positions for the roads and the fit
  // ------------------------------------------------------------------------

  reg        out0_valid;
  reg [8:0]  out0_pos;
  reg [8:0]  out0_pos3;
  reg [8:0]  out0_pos5;
  reg        out1_valid;
  reg [8:0]  out1_pos;
  reg [8:0]  out1_pos3;
  reg [8:0]  out1_pos5;

  always @(posedge clk_beat1) begin
    out0_valid <= middle0_valid;
    out0_pos   <= middle0_pos;
    out0_pos3  <= {1'b0, middle0_pos[8:1]} + middle0_pos;
    out0_pos5  <= {2'b0, middle0_pos[8:2]} + middle0_pos;
  end

  always @(posedge clk_pair) begin
    out1_valid <= middle1_valid;
    out1_pos   <= middle1_pos;
    out1_pos3  <= {1'b0, middle1_pos[8:1]} + middle1_pos;
    out1_pos5  <= {2'b0, middle1_pos[8:2]} + middle1_pos;
  end

  // Each beat's peak is read only in the clock in which its out register
  // first holds the beat, and the middle register still holds it then, so
  // the out registers keep no copy.
  assign position0 = {out0_valid, out0_pos5, out0_pos3, out0_pos, middle0_peak};
  assign position1 = {out1_valid, out1_pos5, out1_pos3, out1_pos, middle1_peak};

endmodule
