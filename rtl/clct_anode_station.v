// ============================================================================
// clct_anode_station.v : 128-bit anode bus register station
// ============================================================================

module clct_anode_station (
  input  wire         clk,
  input  wire [127:0] bus_in,
  output reg  [127:0] bus_out
);

  // No reset, so the bus keeps its latency through a reset of either domain.
  always @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
