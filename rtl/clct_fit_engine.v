// ============================================================================
// clct_fit_engine.v : straight-line fit and chi-square of one combination
// ============================================================================

module clct_fit_engine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         issue,
  input  wire         first_group,
  input  wire [11:0]  choice_first,
  input  wire [11:0]  choice_second,
  input  wire [107:0] store_pos,
  input  wire [35:0]  store_pos3,
  input  wire [35:0]  store_pos5,
  output reg          valid,
  output reg  [7:0]   chi2,
  output reg  [7:0]   position,
  output reg  [7:0]   slope,
  output reg  [1:0]   layers,
  output reg          position_ok
);

  // A choice holds {take, which} for every layer, layer L at [2*L +: 2].
  // store_pos3 and store_pos5 lack the low bits, which are those of pos.
  // position is a - 16 and slope is b, both in 1/32 strip. position_ok marks
  // 16 <= a < 272, from the lower edge of local strip 0 to the upper edge of
  // local strip 7.

  reg        sums_valid;
  reg        products_valid;
  reg        residuals_valid;

  wire       clk_sums;
  wire       clk_products;
  wire       clk_residuals;
  wire       clk_squares;

  genvar l;

  // ------------------------------------------------------------------------
  // Stage valid bits and clock gates
  // ------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid      <= 1'b0;
      products_valid  <= 1'b0;
      residuals_valid <= 1'b0;
      valid           <= 1'b0;
    end else begin
      sums_valid      <= issue;
      products_valid  <= sums_valid;
      residuals_valid <= products_valid;
      valid           <= residuals_valid;
    end
  end

  clct_clock_gate u_gate_sums (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (clk_sums)
  );

  clct_clock_gate u_gate_products (
    .clk       (clk),
    .enable    (sums_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_products)
  );

  clct_clock_gate u_gate_residuals (
    .clk       (clk),
    .enable    (products_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_residuals)
  );

  clct_clock_gate u_gate_squares (
    .clk       (clk),
    .enable    (residuals_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_squares)
  );

  // ------------------------------------------------------------------------
  // Positions and sums
  // ------------------------------------------------------------------------

  wire [11:0] choice = first_group ? choice_first : choice_second;
  wire [5:0]  mask;
  wire [53:0] x;

  generate
    for (l = 0; l < 6; l = l + 1) begin : layer
      wire take  = choice[2*l+1];
      wire which = choice[2*l];

      assign mask[l]     = take;
      assign x[9*l +: 9] = take ? (which ? store_pos[9*(2*l+1) +: 9] : store_pos[9*(2*l) +: 9]) : 9'd0;
    end
  endgenerate

  // 3 x of layers 1 and 4, 5 x of layers 0 and 5
  wire [8:0]  x3_first_high  = choice[3]  ? (choice[2]  ? store_pos3[9 +: 9]  : store_pos3[0 +: 9])  : 9'd0;
  wire [8:0]  x3_fourth_high = choice[9]  ? (choice[8]  ? store_pos3[27 +: 9] : store_pos3[18 +: 9]) : 9'd0;
  wire [8:0]  x5_zeroth_high = choice[1]  ? (choice[0]  ? store_pos5[9 +: 9]  : store_pos5[0 +: 9])  : 9'd0;
  wire [8:0]  x5_fifth_high  = choice[11] ? (choice[10] ? store_pos5[27 +: 9] : store_pos5[18 +: 9]) : 9'd0;

  wire [9:0]  x3_first  = {x3_first_high, x[9]};
  wire [9:0]  x3_fourth = {x3_fourth_high, x[36]};
  wire [10:0] x5_zeroth = {x5_zeroth_high, x[1:0]};
  wire [10:0] x5_fifth  = {x5_fifth_high, x[46:45]};

  // u = 2L - 5, so Sux = 5 x5 + 3 x4 + x3 - x2 - 3 x1 - 5 x0
  wire [10:0] sum_x_next  = {2'd0, x[0 +: 9]} + {2'd0, x[9 +: 9]} + {2'd0, x[18 +: 9]} +
                            {2'd0, x[27 +: 9]} + {2'd0, x[36 +: 9]} + {2'd0, x[45 +: 9]};
  wire [12:0] sum_ux_next = {2'd0, x5_fifth} + {3'd0, x3_fourth} + {4'd0, x[27 +: 9]} -
                            {4'd0, x[18 +: 9]} - {3'd0, x3_first} - {2'd0, x5_zeroth};

  reg [53:0] sums_x;
  reg [5:0]  sums_mask;
  reg [10:0] sum_x;
  reg [12:0] sum_ux;

  always @(posedge clk_sums) begin
    sums_x    <= x;
    sums_mask <= mask;
    sum_x     <= sum_x_next;
    sum_ux    <= sum_ux_next;
  end

  // ------------------------------------------------------------------------
  // Weighted sums in carry-save form
  // ------------------------------------------------------------------------

  wire [10:0] weight_a1;
  wire [9:0]  weight_a2;
  wire [8:0]  weight_b1;
  wire [10:0] weight_b2;

  clct_fit_weights u_weights (
    .mask (sums_mask),
    .a1   (weight_a1),
    .a2   (weight_a2),
    .b1   (weight_b1),
    .b2   (weight_b2)
  );

  // a_full + 2048 modulo 2**22 and b_full + 2048 modulo 2**20, so that the
  // bits from 12 up give a and b in 10 and 8 bits
  wire [21:0] a_sum_next;
  wire [20:0] a_carry_next;
  wire [19:0] b_sum_next;
  wire [18:0] b_carry_next;

  clct_fit_product #(
    .WIDTH_X1 (12),
    .WIDTH_W1 (12),
    .WIDTH_X2 (13),
    .WIDTH_W2 (10),
    .WIDTH    (22),
    .OFFSET   (2048)
  ) u_product_a (
    .x1    ({1'b0, sum_x}),
    .w1    ({1'b0, weight_a1}),
    .x2    (sum_ux),
    .w2    (weight_a2),
    .sum   (a_sum_next),
    .carry (a_carry_next)
  );

  clct_fit_product #(
    .WIDTH_X1 (13),
    .WIDTH_W1 (10),
    .WIDTH_X2 (12),
    .WIDTH_W2 (12),
    .WIDTH    (20),
    .OFFSET   (2048)
  ) u_product_b (
    .x1    (sum_ux),
    .w1    ({1'b0, weight_b1}),
    .x2    ({1'b0, sum_x}),
    .w2    ({weight_b2[10], weight_b2}),
    .sum   (b_sum_next),
    .carry (b_carry_next)
  );

  // carries out of the 12 bits below the rounding point
  wire [21:0] a_twice_next = {a_carry_next, 1'b0};
  wire [19:0] b_twice_next = {b_carry_next, 1'b0};
  wire        a_round_next = a_sum_next[11:0] > ~a_twice_next[11:0];
  wire        b_round_next = b_sum_next[11:0] > ~b_twice_next[11:0];

  reg [53:0] products_x;
  reg [5:0]  products_mask;
  reg [9:0]  a_sum;
  reg [9:0]  a_carry;
  reg        a_round;
  reg [7:0]  b_sum;
  reg [7:0]  b_carry;
  reg        b_round;

  always @(posedge clk_products) begin
    products_x    <= sums_x;
    products_mask <= sums_mask;
    a_sum         <= a_sum_next[21:12];
    a_carry       <= a_twice_next[21:12];
    a_round       <= a_round_next;
    b_sum         <= b_sum_next[19:12];
    b_carry       <= b_twice_next[19:12];
    b_round       <= b_round_next;
  end

  // ------------------------------------------------------------------------
  // Intercept, slope and residuals
  // ------------------------------------------------------------------------

  wire [9:0]  intercept = a_sum + a_carry + {9'd0, a_round};
  wire [7:0]  gradient  = b_sum + b_carry + {7'd0, b_round};
  wire [11:0] a_double  = {intercept[9], intercept, 1'b0};
  wire [11:0] b_wide    = {{4{gradient[7]}}, gradient};

  wire [41:0] error;

  // r = 2 x - 2 a - u b in 1/64 strip, exact in 12 bits
  generate
    for (l = 0; l < 6; l = l + 1) begin : residual
      localparam integer U      = 2 * l - 5;
      localparam integer U_SIZE = (U < 0) ? -U : U;

      wire [11:0] twice_x = {2'd0, products_x[9*l +: 9], 1'b0};
      wire [11:0] slope_term;
      wire [11:0] r;

      if (U_SIZE == 5) begin : five
        assign slope_term = {b_wide[9:0], 2'b0} + b_wide;
      end else if (U_SIZE == 3) begin : three
        assign slope_term = {b_wide[10:0], 1'b0} + b_wide;
      end else begin : one
        assign slope_term = b_wide;
      end

      if (U > 0) begin : rising
        assign r = twice_x - a_double - slope_term;
      end else begin : falling
        assign r = twice_x - a_double + slope_term;
      end

      // |r| held at 127; only a small negative r needs its magnitude formed
      wire small_positive = (r[11:7] == 5'b00000) & (r[6:0] != 7'h7f);
      wire small_negative = (r[11:7] == 5'b11111) & (r[6:1] != 6'd0);
      wire [6:0] size     = small_positive ? r[6:0] : (small_negative ? ~r[6:0] + 7'd1 : 7'h7f);

      assign error[7*l +: 7] = products_mask[l] ? size : 7'd0;
    end
  endgenerate

  // four to six layers, so the count modulo 4 is the count minus 4
  wire [1:0] layer_count = {1'b0, products_mask[0]} + {1'b0, products_mask[1]} + {1'b0, products_mask[2]} +
                           {1'b0, products_mask[3]} + {1'b0, products_mask[4]} + {1'b0, products_mask[5]};

  reg [41:0] residual_error;
  reg [9:0]  residual_a;
  reg [7:0]  residual_b;
  reg [1:0]  residual_layers;

  always @(posedge clk_residuals) begin
    residual_error  <= error;
    residual_a      <= intercept;
    residual_b      <= gradient;
    residual_layers <= layer_count;
  end

  // ------------------------------------------------------------------------
  // Chi-square
  // ------------------------------------------------------------------------

  wire [101:0] squares;
  wire [16:0]  square_sum;
  wire [15:0]  square_carry;

  generate
    for (l = 0; l < 6; l = l + 1) begin : square
      wire [6:0]  e       = residual_error[7*l +: 7];
      wire [13:0] product = e * e;

      assign squares[17*l +: 17] = {3'd0, product};
    end
  endgenerate

  clct_csa_tree #(
    .ROWS  (6),
    .WIDTH (17)
  ) u_square_tree (
    .rows  (squares),
    .sum   (square_sum),
    .carry (square_carry)
  );

  // sum of squares >> 6, held at 255
  wire [16:0] square_twice = {square_carry, 1'b0};
  wire        square_round = square_sum[5:0] > ~square_twice[5:0];
  wire [10:0] square_total = square_sum[16:6] + square_twice[16:6] + {10'd0, square_round};

  always @(posedge clk_squares) begin
    chi2        <= (square_total[10:8] != 3'd0) ? 8'hff : square_total[7:0];
    position    <= residual_a[7:0] - 8'd16;
    slope       <= residual_b;
    layers      <= residual_layers;
    position_ok <= ~residual_a[9] & (residual_a[8] ? (residual_a[7:4] == 4'd0) : (residual_a[7:4] != 4'd0));
  end

endmodule
