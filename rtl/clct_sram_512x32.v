// ============================================================================
// clct_sram_512x32.v : latency buffer macro, port 0 writes, port 1 reads
// ============================================================================

module clct_sram_512x32 (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [8:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [8:0]  read_address,
  output wire [31:0] read_data
);

  // Port 0 never reads, so its data output is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
