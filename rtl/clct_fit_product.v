// ============================================================================
// clct_fit_product.v : sum of two products in carry-save form
// ============================================================================

module clct_fit_product #(
  parameter WIDTH_X1 = 12,
  parameter WIDTH_W1 = 12,
  parameter WIDTH_X2 = 13,
  parameter WIDTH_W2 = 10,
  parameter WIDTH    = 22,
  parameter OFFSET   = 2048
) (
  input  wire [WIDTH_X1-1:0] x1,
  input  wire [WIDTH_W1-1:0] w1,
  input  wire [WIDTH_X2-1:0] x2,
  input  wire [WIDTH_W2-1:0] w2,
  output wire [WIDTH-1:0]    sum,
  output wire [WIDTH-2:0]    carry
);

  // sum + 2 * carry = x1 * w1 + x2 * w2 + OFFSET modulo 2**WIDTH, all operands
  // two's complement. The multipliers are radix-4 Booth recoded, so their
  // widths must be even and give different digit counts. WIDTH must exceed
  // both multiplicand widths.

  localparam DIGITS1 = WIDTH_W1 / 2;
  localparam DIGITS2 = WIDTH_W2 / 2;
  localparam ROWS    = DIGITS1 + DIGITS2 + 2;

  // Each partial product row carries its inverted sign bit, and the constant
  // row takes back the weight of those bits (2**X times 1 + 4 + 16 + ...).
  localparam integer SIGNS1   = (1 << WIDTH_X1) * (((1 << (2 * DIGITS1)) - 1) / 3);
  localparam integer SIGNS2   = (1 << WIDTH_X2) * (((1 << (2 * DIGITS2)) - 1) / 3);
  localparam integer BALANCE  = OFFSET - SIGNS1 - SIGNS2;
  localparam [WIDTH-1:0] CONSTANT = BALANCE[WIDTH-1:0];

  wire [ROWS*WIDTH-1:0] rows;

  genvar j;
  genvar n;

  // x1 times w1
  generate
    for (j = 0; j < DIGITS1; j = j + 1) begin : first
      wire low;
      wire one;
      wire two;
      wire negative;

      if (j == 0) begin : lsb
        assign low = 1'b0;
      end else begin : inner
        assign low = w1[2*j-1];
      end

      assign negative = w1[2*j+1];
      assign one      = w1[2*j] ^ low;
      assign two      = (w1[2*j+1] & ~w1[2*j] & ~low) | (~w1[2*j+1] & w1[2*j] & low);

      for (n = 0; n < WIDTH; n = n + 1) begin : place
        if (n == 2*j) begin : bottom
          assign rows[j*WIDTH+n] = (one & x1[0]) ^ negative;
        end else if (n > 2*j && n < 2*j + WIDTH_X1) begin : body
          assign rows[j*WIDTH+n] = ((one & x1[n-2*j]) | (two & x1[n-2*j-1])) ^ negative;
        end else if (n == 2*j + WIDTH_X1) begin : sign
          assign rows[j*WIDTH+n] = ~(((one | two) & x1[WIDTH_X1-1]) ^ negative);
        end else if (j > 0 && n == 2*j - 2) begin : carry_in
          assign rows[j*WIDTH+n] = low;
        end else begin : empty
          assign rows[j*WIDTH+n] = 1'b0;
        end
      end
    end
  endgenerate

  // x2 times w2
  generate
    for (j = 0; j < DIGITS2; j = j + 1) begin : second
      wire low;
      wire one;
      wire two;
      wire negative;

      if (j == 0) begin : lsb
        assign low = 1'b0;
      end else begin : inner
        assign low = w2[2*j-1];
      end

      assign negative = w2[2*j+1];
      assign one      = w2[2*j] ^ low;
      assign two      = (w2[2*j+1] & ~w2[2*j] & ~low) | (~w2[2*j+1] & w2[2*j] & low);

      for (n = 0; n < WIDTH; n = n + 1) begin : place
        if (n == 2*j) begin : bottom
          assign rows[(DIGITS1+j)*WIDTH+n] = (one & x2[0]) ^ negative;
        end else if (n > 2*j && n < 2*j + WIDTH_X2) begin : body
          assign rows[(DIGITS1+j)*WIDTH+n] = ((one & x2[n-2*j]) | (two & x2[n-2*j-1])) ^ negative;
        end else if (n == 2*j + WIDTH_X2) begin : sign
          assign rows[(DIGITS1+j)*WIDTH+n] = ~(((one | two) & x2[WIDTH_X2-1]) ^ negative);
        end else if (j > 0 && n == 2*j - 2) begin : carry_in
          assign rows[(DIGITS1+j)*WIDTH+n] = low;
        end else begin : empty
          assign rows[(DIGITS1+j)*WIDTH+n] = 1'b0;
        end
      end
    end
  endgenerate

  // negation of the top digits
  generate
    for (n = 0; n < WIDTH; n = n + 1) begin : top_negation
      if (n == 2*DIGITS1 - 2) begin : first_top
        assign rows[(DIGITS1+DIGITS2)*WIDTH+n] = w1[WIDTH_W1-1];
      end else if (n == 2*DIGITS2 - 2) begin : second_top
        assign rows[(DIGITS1+DIGITS2)*WIDTH+n] = w2[WIDTH_W2-1];
      end else begin : empty
        assign rows[(DIGITS1+DIGITS2)*WIDTH+n] = 1'b0;
      end
    end
  endgenerate

  assign rows[(ROWS-1)*WIDTH +: WIDTH] = CONSTANT;

  clct_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
