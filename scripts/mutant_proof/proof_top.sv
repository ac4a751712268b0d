// ============================================================================
// proof_top.sv : reset, scan and free fit values around the sector miter
// ============================================================================

// Each solver step is one clk cycle, the clock gates having become flop
// enables. SCAN_FREE = 0 holds the scan controls low, as in function.
module proof_top #(
  parameter RESET_STEPS = 3,
  parameter SCAN_FREE   = 0
) (
  input wire           clk,
  input wire           rst_n,
  input wire [299:0]   sec_strip,
  input wire           sec_beat,
  input wire [59:0]    sec_threshold,
  input wire [7:0]     sec_chi2_cut,
  input wire           sec_enable,
  input wire [1:0]     sec_index,
  input wire           sec_scan_en,
  input wire           sec_test_mode,
  input wire [3:0]     sec_scan_in,
  input wire [227:0]   position0,
  input wire [59:0]    middle,
  input wire [59:0]    beat0_peak,
  input wire [59:0]    beat1_peak,
  input wire [107:0]   store_pos,
  input wire [35:0]    store_pos3,
  input wire [35:0]    store_pos5,
  input wire [9:0]     abstract_gold_a_sum,
  input wire [9:0]     abstract_gold_a_carry,
  input wire           abstract_gold_a_round,
  input wire [7:0]     abstract_gold_b_sum,
  input wire [7:0]     abstract_gold_b_carry,
  input wire           abstract_gold_b_round,
  input wire [41:0]    abstract_gold_residual_error,
  input wire [7:0]     abstract_gold_chi2,
  input wire [9:0]     abstract_gate_a_sum,
  input wire [9:0]     abstract_gate_a_carry,
  input wire           abstract_gate_a_round,
  input wire [7:0]     abstract_gate_b_sum,
  input wire [7:0]     abstract_gate_b_carry,
  input wire           abstract_gate_b_round,
  input wire [41:0]    abstract_gate_residual_error,
  input wire [7:0]     abstract_gate_chi2
);

  reg [3:0] steps = 4'd0;

  always @($global_clock) begin
    if (steps != 4'hf)
      steps <= steps + 4'd1;
  end

  // ----------------------------------------------------------------------------
  // Both copies
  // ----------------------------------------------------------------------------

  wire [25:0]    gold_sec_segment;
  wire [3:0]     gold_sec_scan_out;
  wire [10:0]    gold_probe_sum_x;
  wire [12:0]    gold_probe_sum_ux;
  wire [5:0]     gold_probe_sums_mask;
  wire [53:0]    gold_probe_products_x;
  wire [5:0]     gold_probe_products_mask;
  wire [9:0]     gold_probe_a_sum;
  wire [9:0]     gold_probe_a_carry;
  wire           gold_probe_a_round;
  wire [7:0]     gold_probe_b_sum;
  wire [7:0]     gold_probe_b_carry;
  wire           gold_probe_b_round;
  wire [41:0]    gold_probe_residual_error;
  wire [25:0]    gate_sec_segment;
  wire [3:0]     gate_sec_scan_out;
  wire [10:0]    gate_probe_sum_x;
  wire [12:0]    gate_probe_sum_ux;
  wire [5:0]     gate_probe_sums_mask;
  wire [53:0]    gate_probe_products_x;
  wire [5:0]     gate_probe_products_mask;
  wire [9:0]     gate_probe_a_sum;
  wire [9:0]     gate_probe_a_carry;
  wire           gate_probe_a_round;
  wire [7:0]     gate_probe_b_sum;
  wire [7:0]     gate_probe_b_carry;
  wire           gate_probe_b_round;
  wire [41:0]    gate_probe_residual_error;

  miter u_miter (
    .in_clk                            (clk),
    .in_rst_n                          (rst_n),
    .in_sec_strip                      (sec_strip),
    .in_sec_beat                       (sec_beat),
    .in_sec_threshold                  (sec_threshold),
    .in_sec_chi2_cut                   (sec_chi2_cut),
    .in_sec_enable                     (sec_enable),
    .in_sec_index                      (sec_index),
    .in_sec_scan_en                    (sec_scan_en),
    .in_sec_test_mode                  (sec_test_mode),
    .in_sec_scan_in                    (sec_scan_in),
    .in_position0                      (position0),
    .in_middle                         (middle),
    .in_beat0_peak                     (beat0_peak),
    .in_beat1_peak                     (beat1_peak),
    .in_store_pos                      (store_pos),
    .in_store_pos3                     (store_pos3),
    .in_store_pos5                     (store_pos5),
    .in_abstract_gold_a_sum            (abstract_gold_a_sum),
    .in_abstract_gold_a_carry          (abstract_gold_a_carry),
    .in_abstract_gold_a_round          (abstract_gold_a_round),
    .in_abstract_gold_b_sum            (abstract_gold_b_sum),
    .in_abstract_gold_b_carry          (abstract_gold_b_carry),
    .in_abstract_gold_b_round          (abstract_gold_b_round),
    .in_abstract_gold_residual_error   (abstract_gold_residual_error),
    .in_abstract_gold_chi2             (abstract_gold_chi2),
    .in_abstract_gate_a_sum            (abstract_gate_a_sum),
    .in_abstract_gate_a_carry          (abstract_gate_a_carry),
    .in_abstract_gate_a_round          (abstract_gate_a_round),
    .in_abstract_gate_b_sum            (abstract_gate_b_sum),
    .in_abstract_gate_b_carry          (abstract_gate_b_carry),
    .in_abstract_gate_b_round          (abstract_gate_b_round),
    .in_abstract_gate_residual_error   (abstract_gate_residual_error),
    .in_abstract_gate_chi2             (abstract_gate_chi2),
    .gold_sec_segment                  (gold_sec_segment),
    .gold_sec_scan_out                 (gold_sec_scan_out),
    .gold_probe_sum_x                  (gold_probe_sum_x),
    .gold_probe_sum_ux                 (gold_probe_sum_ux),
    .gold_probe_sums_mask              (gold_probe_sums_mask),
    .gold_probe_products_x             (gold_probe_products_x),
    .gold_probe_products_mask          (gold_probe_products_mask),
    .gold_probe_a_sum                  (gold_probe_a_sum),
    .gold_probe_a_carry                (gold_probe_a_carry),
    .gold_probe_a_round                (gold_probe_a_round),
    .gold_probe_b_sum                  (gold_probe_b_sum),
    .gold_probe_b_carry                (gold_probe_b_carry),
    .gold_probe_b_round                (gold_probe_b_round),
    .gold_probe_residual_error         (gold_probe_residual_error),
    .gate_sec_segment                  (gate_sec_segment),
    .gate_sec_scan_out                 (gate_sec_scan_out),
    .gate_probe_sum_x                  (gate_probe_sum_x),
    .gate_probe_sum_ux                 (gate_probe_sum_ux),
    .gate_probe_sums_mask              (gate_probe_sums_mask),
    .gate_probe_products_x             (gate_probe_products_x),
    .gate_probe_products_mask          (gate_probe_products_mask),
    .gate_probe_a_sum                  (gate_probe_a_sum),
    .gate_probe_a_carry                (gate_probe_a_carry),
    .gate_probe_a_round                (gate_probe_a_round),
    .gate_probe_b_sum                  (gate_probe_b_sum),
    .gate_probe_b_carry                (gate_probe_b_carry),
    .gate_probe_b_round                (gate_probe_b_round),
    .gate_probe_residual_error         (gate_probe_residual_error),
  );

  // ----------------------------------------------------------------------------
  // Inputs
  // ----------------------------------------------------------------------------

  // Equal register inputs give equal free values, as any function would.
  wire same_sums     = gold_probe_sum_x == gate_probe_sum_x && gold_probe_sum_ux == gate_probe_sum_ux &&
                      gold_probe_sums_mask == gate_probe_sums_mask;
  wire same_products = gold_probe_products_x == gate_probe_products_x &&
                      gold_probe_products_mask == gate_probe_products_mask &&
                      gold_probe_a_sum == gate_probe_a_sum && gold_probe_a_carry == gate_probe_a_carry &&
                      gold_probe_a_round == gate_probe_a_round && gold_probe_b_sum == gate_probe_b_sum &&
                      gold_probe_b_carry == gate_probe_b_carry && gold_probe_b_round == gate_probe_b_round;
  wire same_errors   = gold_probe_residual_error == gate_probe_residual_error;

  always @* begin
    if (steps < RESET_STEPS)
      assume (!rst_n);
    if (!SCAN_FREE)
      assume (!sec_scan_en && !sec_test_mode);
    if (same_sums)
      assume (abstract_gold_a_sum == abstract_gate_a_sum && abstract_gold_a_carry == abstract_gate_a_carry &&
              abstract_gold_a_round == abstract_gate_a_round && abstract_gold_b_sum == abstract_gate_b_sum &&
              abstract_gold_b_carry == abstract_gate_b_carry && abstract_gold_b_round == abstract_gate_b_round);
    if (same_products)
      assume (abstract_gold_residual_error == abstract_gate_residual_error);
    if (same_errors)
      assume (abstract_gold_chi2 == abstract_gate_chi2);
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  always @* begin
    assert (gold_sec_segment == gate_sec_segment);
    assert (gold_sec_scan_out == gate_sec_scan_out);
  end

endmodule
