// ============================================================================
// clct_sector.v : sector partition of the segment finder
// ============================================================================

module clct_sector #(
  parameter FIT_ENGINES = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [299:0] sec_strip,
  input  wire         sec_beat,
  input  wire [59:0]  sec_threshold,
  input  wire [7:0]   sec_chi2_cut,
  input  wire         sec_enable,
  input  wire [1:0]   sec_index,
  output wire [25:0]  sec_segment,
  input  wire         sec_scan_en,
  input  wire         sec_test_mode,
  // The scan chains are stitched in layout, so the inputs have no reader here.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]   sec_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]   sec_scan_out
);

  wire rst_sync_n;

  genvar j;
  genvar e;

  assign sec_scan_out = 4'd0;

  clct_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (sec_test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  // No reset on the strips: the top holds them at zero charge while it is in
  // reset, and the register must take the first beat after the release.
  reg [299:0] strip;
  reg [59:0]  threshold;
  reg [7:0]   chi2_cut;
  reg         enable;
  reg [1:0]   index;

  always @(posedge clk) begin
    strip <= sec_strip;
  end

  // The configuration registers load only when an input differs from them,
  // which leaves each value as a register on the plain clock would hold it.
  // The inputs change only on an APB write, or never for the index.
  wire config_change = (sec_threshold != threshold) | (sec_chi2_cut != chi2_cut) |
                       (sec_enable != enable) | (sec_index != index);
  wire clk_config;

  clct_clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_change),
    .scan_en   (sec_scan_en),
    .gated_clk (clk_config)
  );

  always @(posedge clk_config) begin
    threshold <= sec_threshold;
    chi2_cut  <= sec_chi2_cut;
    enable    <= sec_enable;
    index     <= sec_index;
  end

  // ------------------------------------------------------------------------
  // Beat tracking
  // ------------------------------------------------------------------------

  // valid[k] and beat[k] describe the data in the register of cycle 3 + k:
  // input, peak, cluster and the first two Gatti registers.
  reg [4:0] valid;
  reg [4:0] beat;

  // bx[k] is high in cycle 8 + k of a BX whose two beats have both been
  // taken since reset: cycle 8 has beat 0 in the last Gatti register and
  // beat 1 one stage behind it.
  reg [9:0] bx;

  // ahead[0] is high in cycle 6 of such a BX, with beat 0 in the Gatti ratio
  // register and beat 1 one stage behind it, and ahead[1] in cycle 7.
  reg [1:0] ahead;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      valid <= 5'd0;
      beat  <= 5'd0;
      bx    <= 10'd0;
      ahead <= 2'd0;
    end else begin
      valid <= {valid[3:0], 1'b1};
      beat  <= {beat[3:0], sec_beat};
      bx    <= {bx[8:0], valid[4] & ~beat[4] & valid[3] & beat[3]};
      ahead <= {ahead[0], valid[2] & ~beat[2] & valid[1] & beat[1]};
    end
  end

  wire clk_beat0;
  wire clk_beat1;
  wire clk_road;
  wire clk_charge;
  wire clk_issue;
  wire clk_output;

  clct_clock_gate u_gate_beat0 (
    .clk       (clk),
    .enable    (ahead[0]),
    .scan_en   (sec_scan_en),
    .gated_clk (clk_beat0)
  );

  clct_clock_gate u_gate_beat1 (
    .clk       (clk),
    .enable    (ahead[1]),
    .scan_en   (sec_scan_en),
    .gated_clk (clk_beat1)
  );

  clct_clock_gate u_gate_road (
    .clk       (clk),
    .enable    (bx[0]),
    .scan_en   (sec_scan_en),
    .gated_clk (clk_road)
  );

  clct_clock_gate u_gate_charge (
    .clk       (clk),
    .enable    (bx[1]),
    .scan_en   (sec_scan_en),
    .gated_clk (clk_charge)
  );

  clct_clock_gate u_gate_issue (
    .clk       (clk),
    .enable    (bx[2]),
    .scan_en   (sec_scan_en),
    .gated_clk (clk_issue)
  );

  clct_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (bx[9]),
    .scan_en   (sec_scan_en),
    .gated_clk (clk_output)
  );

  // ------------------------------------------------------------------------
  // Clusters and positions, one beat of three layers per clock
  // ------------------------------------------------------------------------

  wire [227:0] position0;
  wire [227:0] position1;
  wire [59:0]  middle;

  generate
    for (j = 0; j < 3; j = j + 1) begin : layer
      wire [9:0]   layer_threshold = beat[0] ? threshold[10*(3+j) +: 10] : threshold[10*j +: 10];
      wire [103:0] peaks;
      wire [53:0]  clusters;

      clct_peak_finder u_peak_finder (
        .clk       (clk),
        .charge    (strip[100*j +: 100]),
        .threshold (layer_threshold),
        .peaks     (peaks)
      );

      clct_cluster_select u_cluster_select (
        .clk      (clk),
        .peaks    (peaks),
        .clusters (clusters)
      );

      clct_gatti u_gatti0 (
        .clk       (clk),
        .clk_beat0 (clk_beat0),
        .clk_beat1 (clk_beat1),
        .clk_pair  (clk_road),
        .cluster   (clusters[26:0]),
        .middle    (middle[10*(2*j) +: 10]),
        .position0 (position0[38*(2*j) +: 38]),
        .position1 (position1[38*(2*j) +: 38])
      );

      clct_gatti u_gatti1 (
        .clk       (clk),
        .clk_beat0 (clk_beat0),
        .clk_beat1 (clk_beat1),
        .clk_pair  (clk_road),
        .cluster   (clusters[53:27]),
        .middle    (middle[10*(2*j+1) +: 10]),
        .position0 (position0[38*(2*j+1) +: 38]),
        .position1 (position1[38*(2*j+1) +: 38])
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Layer alignment and combinations, once per BX
  // ------------------------------------------------------------------------

  wire [59:0]  beat0_peak;
  wire [59:0]  beat1_peak;
  wire [107:0] store_pos;
  wire [35:0]  store_pos3;
  wire [35:0]  store_pos5;

  generate
    for (j = 0; j < 6; j = j + 1) begin : beat1_charge
      assign beat1_peak[10*j +: 10] = position1[38*j +: 10];
    end
  endgenerate

  clct_layer_align u_layer_align (
    .clk_beat0  (clk_road),
    .clk_store  (clk_issue),
    .pos0       ({position0[38*5+10 +: 9], position0[38*4+10 +: 9], position0[38*3+10 +: 9],
                  position0[38*2+10 +: 9], position0[38*1+10 +: 9], position0[10 +: 9]}),
    .peak0      ({position0[38*5 +: 10], position0[38*4 +: 10], position0[38*3 +: 10],
                  position0[38*2 +: 10], position0[38*1 +: 10], position0[0 +: 10]}),
    .pos3_0     ({position0[38*3+19 +: 9], position0[38*2+19 +: 9]}),
    .pos5_0     ({position0[38*1+28 +: 9], position0[28 +: 9]}),
    .pos1       ({position1[38*5+10 +: 9], position1[38*4+10 +: 9], position1[38*3+10 +: 9],
                  position1[38*2+10 +: 9], position1[38*1+10 +: 9], position1[10 +: 9]}),
    .pos3_1     ({position1[38*3+19 +: 9], position1[38*2+19 +: 9]}),
    .pos5_1     ({position1[38*5+28 +: 9], position1[38*4+28 +: 9]}),
    .beat0_peak (beat0_peak),
    .store_pos  (store_pos),
    .store_pos3 (store_pos3),
    .store_pos5 (store_pos5)
  );

  wire [24*FIT_ENGINES-1:0] slot_choice;
  wire                      truncated;
  wire [FIT_ENGINES-1:0]    issue;

  clct_enumerator #(
    .FIT_ENGINES (FIT_ENGINES)
  ) u_enumerator (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .clk_road     (clk_road),
    .clk_charge   (clk_charge),
    .clk_issue    (clk_issue),
    .first_issue  (bx[2]),
    .second_issue (bx[3]),
    .position     (position0),
    .middle       (middle),
    .beat0_peak   (beat0_peak),
    .beat1_peak   (beat1_peak),
    .slot_choice  (slot_choice),
    .truncated    (truncated),
    .issue        (issue)
  );

  // ------------------------------------------------------------------------
  // Fit engines
  // ------------------------------------------------------------------------

  wire [FIT_ENGINES-1:0]    fit_valid;
  wire [8*FIT_ENGINES-1:0]  fit_chi2;
  wire [8*FIT_ENGINES-1:0]  fit_position;
  wire [8*FIT_ENGINES-1:0]  fit_slope;
  wire [2*FIT_ENGINES-1:0]  fit_layers;
  wire [FIT_ENGINES-1:0]    fit_position_ok;

  generate
    for (e = 0; e < FIT_ENGINES; e = e + 1) begin : engine
      clct_fit_engine u_fit_engine (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (sec_scan_en),
        .issue         (issue[e]),
        .first_group   (bx[3]),
        .choice_first  (slot_choice[12*e +: 12]),
        .choice_second (slot_choice[12*(FIT_ENGINES+e) +: 12]),
        .store_pos     (store_pos),
        .store_pos3    (store_pos3),
        .store_pos5    (store_pos5),
        .valid         (fit_valid[e]),
        .chi2          (fit_chi2[8*e +: 8]),
        .position      (fit_position[8*e +: 8]),
        .slope         (fit_slope[8*e +: 8]),
        .layers        (fit_layers[2*e +: 2]),
        .position_ok   (fit_position_ok[e])
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Best segment
  // ------------------------------------------------------------------------

  clct_best_select #(
    .FIT_ENGINES (FIT_ENGINES)
  ) u_best_select (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .clk_output      (clk_output),
    .first           (bx[7]),
    .chi2_cut        (chi2_cut),
    .enable          (enable),
    .index           (index),
    .truncated       (truncated),
    .fit_valid       (fit_valid),
    .fit_chi2        (fit_chi2),
    .fit_position    (fit_position),
    .fit_slope       (fit_slope),
    .fit_layers      (fit_layers),
    .fit_position_ok (fit_position_ok),
    .segment         (sec_segment)
  );

endmodule
