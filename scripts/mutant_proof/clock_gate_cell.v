// ============================================================================
// clock_gate_cell.v : ports of the kit's scan clock gate
// ============================================================================

// Read as a black box; gate_enables.py turns its flops into enabled flops.
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);
endmodule
