// ============================================================================
// clct_sector_scan_tb.sv : scan shift of the placed sector netlist
// ============================================================================

`timescale 1ns/1ps

module clct_sector_scan_tb;

  localparam real PERIOD = 40.0;

  reg         clk = 1'b0;
  wire [3:0]  scan_in;
  wire [3:0]  scan_out;
  wire [25:0] segment;

  // The reset port drives the flops directly in test mode, so it is held
  // inactive for the whole shift.
  clct_sector dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .sec_strip     (300'd0),
    .sec_beat      (1'b0),
    .sec_threshold (60'd0),
    .sec_chi2_cut  (8'd0),
    .sec_enable    (1'b0),
    .sec_index     (2'd0),
    .sec_segment   (segment),
    .sec_scan_en   (1'b1),
    .sec_test_mode (1'b1),
    .sec_scan_in   (scan_in),
    .sec_scan_out  (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  clct_scan_shift #(
    .CHAINS (4),
    .PERIOD (PERIOD)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
