// ============================================================================
// memory_cut.v : latency buffer SRAM as a cut for the proofs
// ============================================================================

// The macro writes only under write_enable, so the write data is compared
// only in those cycles. The read data becomes an input that both copies
// share, which is sound while everything the macro takes is compared.
module clct_sram_512x32 (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [8:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [8:0]  read_address,
  output wire [31:0] read_data
);

  proof_memory u_memory (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_enable ? write_data : 32'd0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule

(* blackbox *)
module proof_memory (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [8:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [8:0]  read_address,
  output wire [31:0] read_data
);
endmodule
