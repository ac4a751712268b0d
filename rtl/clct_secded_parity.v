// ============================================================================
// clct_secded_parity.v : Hsiao check bits of a 26-bit segment
// ============================================================================

module clct_secded_parity (
  input  wire [25:0] data,
  output wire [5:0]  check
);

  // Each check bit covers the data bits whose column has that bit set.
  assign check[0] = data[0] ^ data[1] ^ data[2] ^ data[4] ^ data[5] ^ data[7] ^ data[10] ^ data[11]
                  ^ data[13] ^ data[16] ^ data[20] ^ data[21] ^ data[22] ^ data[23] ^ data[24];
  assign check[1] = data[0] ^ data[1] ^ data[3] ^ data[4] ^ data[6] ^ data[8] ^ data[10] ^ data[12]
                  ^ data[14] ^ data[17] ^ data[20] ^ data[21] ^ data[22] ^ data[23] ^ data[25];
  assign check[2] = data[0] ^ data[2] ^ data[3] ^ data[5] ^ data[6] ^ data[9] ^ data[11] ^ data[12]
                  ^ data[15] ^ data[18] ^ data[20] ^ data[21] ^ data[22] ^ data[24] ^ data[25];
  assign check[3] = data[1] ^ data[2] ^ data[3] ^ data[7] ^ data[8] ^ data[9] ^ data[13] ^ data[14]
                  ^ data[15] ^ data[19] ^ data[20] ^ data[21] ^ data[23] ^ data[24] ^ data[25];
  assign check[4] = data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8] ^ data[9] ^ data[16] ^ data[17]
                  ^ data[18] ^ data[19] ^ data[20] ^ data[22] ^ data[23] ^ data[24] ^ data[25];
  assign check[5] = data[10] ^ data[11] ^ data[12] ^ data[13] ^ data[14] ^ data[15] ^ data[16] ^ data[17]
                  ^ data[18] ^ data[19] ^ data[21] ^ data[22] ^ data[23] ^ data[24] ^ data[25];

endmodule
