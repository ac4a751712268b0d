// ============================================================================
// clct_csa_tree.v : carry-save reduction of rows to two
// ============================================================================

module clct_csa_tree #(
  parameter ROWS  = 3,
  parameter WIDTH = 8
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-2:0]      carry
);

  // The carry output holds weights 2 to 2**(WIDTH-1), since its lowest bit is
  // always 0. Sums are modulo 2**WIDTH. ROWS must be 3 or more.

  localparam GROUPS = ROWS / 3;
  localparam REST   = ROWS - 3 * GROUPS;
  localparam NEXT   = 2 * GROUPS + REST;

  genvar g;

  generate
    if (ROWS == 3) begin : last_level
      wire [WIDTH-1:0] a = rows[0 +: WIDTH];
      wire [WIDTH-1:0] b = rows[WIDTH +: WIDTH];
      wire [WIDTH-1:0] c = rows[2*WIDTH +: WIDTH];

      assign sum   = a ^ b ^ c;
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    end else begin : level
      wire [NEXT*WIDTH-1:0] next;

      // full adders
      for (g = 0; g < GROUPS; g = g + 1) begin : compress
        wire [WIDTH-1:0] a = rows[(3*g)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] b = rows[(3*g+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = rows[(3*g+2)*WIDTH +: WIDTH];
        wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign next[(2*g)*WIDTH +: WIDTH]   = a ^ b ^ c;
        assign next[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
      end

      // rows passed down
      for (g = 0; g < REST; g = g + 1) begin : pass
        assign next[(2*GROUPS+g)*WIDTH +: WIDTH] = rows[(3*GROUPS+g)*WIDTH +: WIDTH];
      end

      clct_csa_tree #(
        .ROWS  (NEXT),
        .WIDTH (WIDTH)
      ) u_next (
        .rows  (next),
        .sum   (sum),
        .carry (carry)
      );
    end
  endgenerate

endmodule
