// ============================================================================
// proof_top.sv : revision 2 and gated sector, operands compared
// ============================================================================

module proof_top (
  input wire         clk,
  input wire         rst_n,
  input wire [299:0] sec_strip,
  input wire         sec_beat,
  input wire [59:0]  sec_threshold,
  input wire [7:0]   sec_chi2_cut,
  input wire         sec_enable,
  input wire [1:0]   sec_index,
  input wire [3:0]   sec_scan_in,
  input wire [53:0]  clusters0,
  input wire [53:0]  clusters1,
  input wire [53:0]  clusters2
);

  wire [9:0]   gold_bx;
  wire [227:0] gold_position;
  wire [59:0]  gold_middle;
  wire [59:0]  gold_beat0_peak;
  wire [107:0] gold_store_pos;
  wire [35:0]  gold_store_pos3;
  wire [35:0]  gold_store_pos5;
  wire [59:0]  gold_threshold;
  wire [7:0]   gold_chi2_cut;
  wire         gold_enable;
  wire [1:0]   gold_index;

  wire [9:0]   gate_bx;
  wire [227:0] gate_position0;
  wire [59:0]  gate_middle;
  wire [59:0]  gate_beat0_peak;
  wire [59:0]  gate_beat1_peak;
  wire [107:0] gate_store_pos;
  wire [35:0]  gate_store_pos3;
  wire [35:0]  gate_store_pos5;
  wire [59:0]  gate_threshold;
  wire [7:0]   gate_chi2_cut;
  wire         gate_enable;
  wire [1:0]   gate_index;

  integer c;

  // ----------------------------------------------------------------------------
  // Both copies in function mode
  // ----------------------------------------------------------------------------

  gold u_gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .sec_strip            (sec_strip),
    .sec_beat             (sec_beat),
    .sec_threshold        (sec_threshold),
    .sec_chi2_cut         (sec_chi2_cut),
    .sec_enable           (sec_enable),
    .sec_index            (sec_index),
    .sec_scan_en          (1'b0),
    .sec_test_mode        (1'b0),
    .sec_scan_in          (sec_scan_in),
    .\layer[0].clusters   (clusters0),
    .\layer[1].clusters   (clusters1),
    .\layer[2].clusters   (clusters2),
    .bx                   (gold_bx),
    .position             (gold_position),
    .middle               (gold_middle),
    .beat0_peak           (gold_beat0_peak),
    .store_pos            (gold_store_pos),
    .store_pos3           (gold_store_pos3),
    .store_pos5           (gold_store_pos5),
    .threshold            (gold_threshold),
    .chi2_cut             (gold_chi2_cut),
    .enable               (gold_enable),
    .index                (gold_index)
  );

  gate u_gate (
    .clk                  (clk),
    .rst_n                (rst_n),
    .sec_strip            (sec_strip),
    .sec_beat             (sec_beat),
    .sec_threshold        (sec_threshold),
    .sec_chi2_cut         (sec_chi2_cut),
    .sec_enable           (sec_enable),
    .sec_index            (sec_index),
    .sec_scan_en          (1'b0),
    .sec_test_mode        (1'b0),
    .sec_scan_in          (sec_scan_in),
    .\layer[0].clusters   (clusters0),
    .\layer[1].clusters   (clusters1),
    .\layer[2].clusters   (clusters2),
    .bx                   (gate_bx),
    .position0            (gate_position0),
    .middle               (gate_middle),
    .beat0_peak           (gate_beat0_peak),
    .beat1_peak           (gate_beat1_peak),
    .store_pos            (gate_store_pos),
    .store_pos3           (gate_store_pos3),
    .store_pos5           (gate_store_pos5),
    .threshold            (gate_threshold),
    .chi2_cut             (gate_chi2_cut),
    .enable               (gate_enable),
    .index                (gate_index)
  );

  // ----------------------------------------------------------------------------
  // Registers every clock, operands in their load clocks
  // ----------------------------------------------------------------------------

  // bx[0] loads seed_valid and seed_road from the beat 0 records (all but
  // the peak) and middle; bx[1] loads candidate and charge from both beats'
  // peaks and the registers that bx[0] loaded.
  always @* begin
    assert (gold_bx == gate_bx);
    assert (gold_store_pos == gate_store_pos);
    assert (gold_store_pos3 == gate_store_pos3);
    assert (gold_store_pos5 == gate_store_pos5);
    assert (gold_threshold == gate_threshold);
    assert (gold_chi2_cut == gate_chi2_cut);
    assert (gold_enable == gate_enable);
    assert (gold_index == gate_index);

    for (c = 0; c < 6; c = c + 1) begin
      if (gold_bx[0])
        assert (gold_position[38*c+10 +: 28] == gate_position0[38*c+10 +: 28]);
      if (gold_bx[1])
        assert (gold_position[38*c +: 10] == gate_beat1_peak[10*c +: 10]);
    end

    if (gold_bx[0])
      assert (gold_middle == gate_middle);
    if (gold_bx[1])
      assert (gold_beat0_peak == gate_beat0_peak);
  end

endmodule
