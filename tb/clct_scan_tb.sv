// ============================================================================
// clct_scan_tb.sv : scan shift of the placed top-level netlist
// ============================================================================

`timescale 1ns/1ps

module clct_scan_tb;

  localparam real PERIOD = 40.0;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  wire [20:0]  scan_in;
  wire [20:0]  scan_out;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [25:0]  trig_data;
  wire         trig_beat;
  wire [31:0]  rdo_data;
  wire         rdo_valid;
  wire [127:0] anode_out;

  // Both reset ports drive their flops directly in test mode, so they are
  // held inactive for the whole shift.
  clct dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .strip_charge (960'd0),
    .strip_beat   (1'b0),
    .l1a          (1'b0),
    .pclk         (pclk),
    .presetn      (1'b1),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (12'd0),
    .pwdata       (32'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .trig_data    (trig_data),
    .trig_beat    (trig_beat),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (1'b0),
    .anode_in     (128'd0),
    .anode_out    (anode_out),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks shift at 25 MHz. They run in phase here, which is safe
  // because no chain crosses from one to the other.
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) pclk = ~pclk;

  clct_scan_shift #(
    .CHAINS (21),
    .PERIOD (PERIOD)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
