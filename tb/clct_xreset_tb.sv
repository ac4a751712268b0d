// ============================================================================
// clct_xreset_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module clct_xreset_tb;

  localparam real CLK_PERIOD  = 12.475;
  localparam real PCLK_PERIOD = 50.0;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [959:0] strip_charge = '0;
  reg          strip_beat = 1'b0;
  reg          l1a = 1'b0;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [11:0]  paddr = '0;
  reg  [31:0]  pwdata = '0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [25:0]  trig_data;
  wire         trig_beat;
  wire [31:0]  rdo_data;
  wire         rdo_valid;
  reg          rdo_ready = 1'b1;
  reg  [127:0] anode_in = '0;
  wire [127:0] anode_out;
  wire [20:0]  scan_out;

  int errors = 0;
  int checked = 0;

  clct dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .strip_charge (strip_charge),
    .strip_beat   (strip_beat),
    .l1a          (l1a),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .trig_data    (trig_data),
    .trig_beat    (trig_beat),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (rdo_ready),
    .anode_in     (anode_in),
    .anode_out    (anode_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (21'd0),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // strip beats
  always @(posedge clk) begin
    strip_beat <= ~strip_beat;
  end

  // control outputs known once reset has acted
  reg checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({trig_data, trig_beat, rdo_valid})) begin
        errors++;
        $error("unknown trigger or readout control at %0t: trig %h beat %b rdo_valid %b", $time, trig_data, trig_beat, rdo_valid);
      end
      if (rdo_valid && $isunknown(rdo_data)) begin
        errors++;
        $error("unknown readout word at %0t: %h", $time, rdo_data);
      end
    end
  end

  // words of the accept before the reset
  int no_data_words = 0;

  always @(posedge clk) begin
    if (checking && rdo_valid && rdo_ready) begin
      if (rdo_data[29:28] == 2'd3 && rdo_data[25:0] == 26'd0) begin
        no_data_words++;
      end else begin
        errors++;
        $error("readout word %h where a no-data word is due", rdo_data);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({pready, pslverr, prdata})) begin
      errors++;
      $error("unknown APB output at %0t: pready %b pslverr %b prdata %h", $time, pready, pslverr, prdata);
    end
  end

  // APB read of one register
  task automatic apb_read(input [11:0] address, output [31:0] data);
    @(posedge pclk);
    psel    <= 1'b1;
    pwrite  <= 1'b0;
    paddr   <= address;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    data = prdata;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  reg [31:0] value;

  initial begin
    repeat (8) @(posedge clk);
    presetn <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // an accept reaching back before the reset: four no-data words
    repeat (40) @(posedge clk);
    @(posedge clk iff strip_beat == 1'b1);
    l1a <= 1'b1;
    @(posedge clk);
    l1a <= 1'b0;
    repeat (60) @(posedge clk);

    // status and counters
    for (int address = 12'h040; address <= 12'h04C; address += 4) begin
      apb_read(address[11:0], value);
      if ($isunknown(value)) begin
        errors++;
        $error("counter at %h reads %h", address, value);
      end
    end
    apb_read(12'h018, value);
    if ($isunknown(value)) begin
      errors++;
      $error("APB_STATUS reads %h", value);
    end

    if (no_data_words != 4) begin
      errors++;
      $error("%0d no-data words for one accept, 4 due", no_data_words);
    end

    if (errors == 0 && checked > 100) begin
      $display("XRESET PASS: %0d clk cycles checked", checked);
    end else begin
      $error("XRESET FAIL: %0d errors in %0d cycles", errors, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("XRESET FAIL: watchdog");
    $finish;
  end

endmodule
