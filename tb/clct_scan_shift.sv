// ============================================================================
// clct_scan_shift.sv : scan shift stimulus and check of every chain
// ============================================================================

`timescale 1ns/1ps

module clct_scan_shift #(
  parameter int  CHAINS = 4,
  parameter real PERIOD = 40.0
) (
  input  wire              clk,
  output reg  [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 8192;
  localparam int RUN_MARGIN = 64;
  localparam int REPORTED   = 4;

  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest = 0;
  int failures = 0;

  bit [31:0] lfsr [CHAINS];
  bit [CHAINS-1:0] history [$];

  initial begin
    scan_in = '0;
  end

  // chain lengths
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d (+scan_length_%0d)", chain, chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      errors[chain]  = 0;
      checked[chain] = 0;
      lfsr[chain]    = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
  end

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic bit [31:0] lfsr_step(input bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
  endfunction

  // One shift cycle. Inputs change and outputs are sampled a quarter period
  // before the rising edge, after the falling edge, so that a chain led by
  // falling-edge flops also delays its input by exactly its length.
  task automatic shift(input int kind);
    bit [CHAINS-1:0] bits;
    int cycle;

    @(negedge clk);
    #(PERIOD / 4.0);
    cycle = history.size();

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== history[cycle - length[chain]][chain]) begin
          if (errors[chain] < REPORTED) begin
            $display("SCAN chain %0d cycle %0d: out %b, in of cycle %0d was %b",
                     chain, cycle, scan_out[chain], cycle - length[chain],
                     history[cycle - length[chain]][chain]);
          end
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      case (kind)
        0: begin
          bits[chain] = lfsr[chain][0];
          lfsr[chain] = lfsr_step(lfsr[chain]);
        end
        1: bits[chain] = 1'b1;
        default: bits[chain] = 1'b0;
      endcase
    end
    history.push_back(bits);
    scan_in = bits;
  endtask

  // Random data, a run of ones, a run of zeros, and random data again to
  // bring the zeros out of the longest chain.
  initial begin
    #(PERIOD);
    repeat (2 * longest + RUN_MARGIN) shift(0);
    repeat (longest + RUN_MARGIN) shift(1);
    repeat (longest + RUN_MARGIN) shift(2);
    repeat (longest + RUN_MARGIN) shift(0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d errors %0d",
               chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, history.size());
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
