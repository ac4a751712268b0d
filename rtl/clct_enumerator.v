// ============================================================================
// clct_enumerator.v : seeds, roads and ranked combinations of one BX
// ============================================================================

module clct_enumerator #(
  parameter FIT_ENGINES = 2
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        clk_road,
  input  wire                        clk_charge,
  input  wire                        clk_issue,
  input  wire                        first_issue,
  input  wire                        second_issue,
  input  wire [227:0]                position,
  input  wire [59:0]                 middle,
  input  wire [59:0]                 beat0_peak,
  input  wire [59:0]                 beat1_peak,
  output reg  [24*FIT_ENGINES-1:0]   slot_choice,
  output reg                         truncated,
  output reg  [FIT_ENGINES-1:0]      issue
);

  // position: Gatti records {valid, pos5[10:2], pos3[9:1], pos, peak} of
  // beat 0 in the last Gatti register while clk_road ticks.
  // middle: records {valid, pos} of beat 1 one Gatti stage earlier while
  // clk_road ticks. beat0_peak and beat1_peak: peak charges of both beats
  // while clk_charge ticks.
  // A choice holds {take, which} for every layer, layer L at [2*L +: 2].
  // Seed s pairs cluster i = s/2 % 2 of layer A with cluster j = s % 2 of
  // layer B, (A, B) being (2, 3), (1, 4) and (0, 5) for s/4 = 0, 1, 2.

  localparam SLOTS = 2 * FIT_ENGINES;

  reg [FIT_ENGINES-1:0] second_valid;

  function [12:0] scaled;
    input [8:0]  pos;
    input [9:0]  pos3;
    input [10:0] pos5;
    input integer factor;
    begin
      case (factor)
        1:       scaled = {4'd0, pos};
        2:       scaled = {3'd0, pos, 1'b0};
        3:       scaled = {3'd0, pos3};
        4:       scaled = {2'd0, pos, 2'b0};
        5:       scaled = {2'd0, pos5};
        default: scaled = 13'd0;
      endcase
    end
  endfunction

  function [3:0] count_ones;
    input [11:0] bits;
    integer n;
    begin
      count_ones = 4'd0;
      for (n = 0; n < 12; n = n + 1)
        count_ones = count_ones + {3'd0, bits[n]};
    end
  endfunction

  // cluster k of layer L is cluster 2*L + k
  wire [11:0]  cluster_valid;
  wire [107:0] cluster_pos;
  wire [119:0] cluster_pos3;
  wire [131:0] cluster_pos5;
  wire [5:0]   cluster_order_greater;
  wire [5:0]   cluster_order_less;

  genvar c;
  genvar s;
  genvar t;
  genvar m;
  genvar r;

  // ------------------------------------------------------------------------
  // Clusters of the BX
  // ------------------------------------------------------------------------

  generate
    for (c = 0; c < 6; c = c + 1) begin : early
      wire [8:0] pos = position[38*c+10 +: 9];

      assign cluster_valid[c]          = position[38*c+37];
      assign cluster_pos[9*c +: 9]     = pos;
      assign cluster_pos3[10*c +: 10]  = {position[38*c+19 +: 9], pos[0]};
      assign cluster_pos5[11*c +: 11]  = {position[38*c+28 +: 9], pos[1:0]};
    end

    for (c = 0; c < 6; c = c + 1) begin : late
      wire [8:0] pos = middle[10*c +: 9];

      assign cluster_valid[6+c]            = middle[10*c+9];
      assign cluster_pos[9*(6+c) +: 9]     = pos;
      assign cluster_pos3[10*(6+c) +: 10]  = {1'b0, pos} + {pos, 1'b0};
      assign cluster_pos5[11*(6+c) +: 11]  = {2'b0, pos} + {pos, 2'b0};
    end

    for (c = 0; c < 6; c = c + 1) begin : order
      assign cluster_order_greater[c] = cluster_pos[9*(2*c) +: 9] > cluster_pos[9*(2*c+1) +: 9];
      assign cluster_order_less[c]    = cluster_pos[9*(2*c) +: 9] < cluster_pos[9*(2*c+1) +: 9];
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Roads
  // ------------------------------------------------------------------------

  reg [11:0] seed_valid;
  reg [95:0] seed_road;

  // Distances are scaled by d = B - A. Of two clusters in the road the one
  // with the smaller |D| is taken, cluster 0 on a tie. With both in the road
  // |D0| <= |D1| follows from the sign of D0 + D1 and the order of the two
  // positions, since D0 - D1 = d * (pos0 - pos1).
  generate
    for (s = 0; s < 12; s = s + 1) begin : road
      localparam integer PAIR  = s / 4;
      localparam integer FIRST = 2 - PAIR;
      localparam integer LAST  = 3 + PAIR;
      localparam integer SCALE = 2 * PAIR + 1;
      localparam integer SEED_A = 2 * FIRST + (s / 2) % 2;
      localparam integer SEED_B = 2 * LAST + s % 2;
      localparam [12:0] LIMIT  = (PAIR == 0) ? 13'd24 : ((PAIR == 1) ? 13'd72 : 13'd120);
      localparam [12:0] LOWER  = 13'd0 - LIMIT;

      wire [7:0] choice;

      for (m = 0; m < 4; m = m + 1) begin : layer
        localparam integer LAYER = (m < FIRST) ? m : ((m < FIRST + 2 * PAIR) ? m + 1 : m + 2);
        localparam integer ALPHA = LAST - LAYER;
        localparam integer BETA  = LAYER - FIRST;
        localparam integer ALPHA_SIZE = (ALPHA < 0) ? -ALPHA : ALPHA;
        localparam integer BETA_SIZE  = (BETA < 0) ? -BETA : BETA;

        wire [12:0] term_a = scaled(cluster_pos[9*SEED_A +: 9], cluster_pos3[10*SEED_A +: 10],
                                    cluster_pos5[11*SEED_A +: 11], ALPHA_SIZE);
        wire [12:0] term_b = scaled(cluster_pos[9*SEED_B +: 9], cluster_pos3[10*SEED_B +: 10],
                                    cluster_pos5[11*SEED_B +: 11], BETA_SIZE);
        wire [12:0] prediction = ((ALPHA < 0) ? 13'd0 - term_a : term_a) + ((BETA < 0) ? 13'd0 - term_b : term_b);
        wire [1:0]  in_road;
        wire [15:0] near;

        for (c = 0; c < 2; c = c + 1) begin : cluster
          wire [12:0] distance = scaled(cluster_pos[9*(2*LAYER+c) +: 9], cluster_pos3[10*(2*LAYER+c) +: 10],
                                        cluster_pos5[11*(2*LAYER+c) +: 11], SCALE) - prediction;

          assign in_road[c]       = cluster_valid[2*LAYER+c] & ($signed(distance) >= $signed(LOWER)) & ($signed(distance) <= $signed(LIMIT));
          assign near[8*c +: 8]  = distance[7:0];
        end

        wire [8:0] balance = {near[7], near[7:0]} + {near[15], near[15:8]};
        wire       closer  = (~cluster_order_greater[LAYER] & ~cluster_order_less[LAYER]) |
                             (cluster_order_greater[LAYER] & (balance[8] | (balance == 9'd0))) |
                             (cluster_order_less[LAYER] & ~balance[8]);
        wire       first_taken = in_road[0] & (~in_road[1] | closer);

        assign choice[2*m+1] = in_road[0] | in_road[1];
        assign choice[2*m]   = in_road[1] & ~first_taken;
      end

      always @(posedge clk_road) begin
        seed_valid[s]       <= cluster_valid[SEED_A] & cluster_valid[SEED_B];
        seed_road[8*s +: 8] <= choice;
      end
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Candidates and charges
  // ------------------------------------------------------------------------

  wire [143:0] seed_choice;
  wire [11:0]  candidate_next;
  wire [155:0] charge_next;

  reg  [11:0]  candidate;
  reg  [155:0] charge;

  // Full choice of a seed from its road, with both seed layers taken. The
  // road register loads once per BX, so it still holds the roads while the
  // candidates are ranked.
  generate
    for (s = 0; s < 12; s = s + 1) begin : full
      localparam integer PAIR  = s / 4;
      localparam integer FIRST = 2 - PAIR;
      localparam integer LAST  = 3 + PAIR;

      for (m = 0; m < 6; m = m + 1) begin : layer
        localparam integer SLOT = (m < FIRST) ? m : ((m > LAST) ? m - 2 : m - 1);

        if (m == FIRST) begin : seed_first
          assign seed_choice[12*s+2*m +: 2] = {1'b1, ((s / 2) % 2 == 1) ? 1'b1 : 1'b0};
        end else if (m == LAST) begin : seed_last
          assign seed_choice[12*s+2*m +: 2] = {1'b1, (s % 2 == 1) ? 1'b1 : 1'b0};
        end else begin : other
          assign seed_choice[12*s+2*m +: 2] = seed_road[8*s+2*SLOT +: 2];
        end
      end
    end
  endgenerate

  generate
    for (s = 0; s < 12; s = s + 1) begin : candidate_seed
      wire [11:0] choice = seed_choice[12*s +: 12];
      wire [11:0] same;
      wire [2:0]  others = {2'd0, seed_road[8*s+1]} + {2'd0, seed_road[8*s+3]} +
                           {2'd0, seed_road[8*s+5]} + {2'd0, seed_road[8*s+7]};
      wire [12:0] total;
      wire [77:0] taken;

      // seeds of a lower pair with the same combination
      for (t = 0; t < 12; t = t + 1) begin : rival
        if (t / 4 < s / 4) begin : lower
          assign same[t] = seed_valid[t] & (seed_choice[12*t +: 12] == choice);
        end else begin : other
          assign same[t] = 1'b0;
        end
      end

      for (m = 0; m < 6; m = m + 1) begin : layer
        wire [9:0] peak0;
        wire [9:0] peak1;

        if (m < 3) begin : early
          assign peak0 = beat0_peak[10*(2*m) +: 10];
          assign peak1 = beat0_peak[10*(2*m+1) +: 10];
        end else begin : late
          assign peak0 = beat1_peak[10*(2*(m-3)) +: 10];
          assign peak1 = beat1_peak[10*(2*(m-3)+1) +: 10];
        end

        assign taken[13*m +: 13] = choice[2*m+1] ? {3'd0, choice[2*m] ? peak1 : peak0} : 13'd0;
      end

      assign total = taken[0 +: 13] + taken[13 +: 13] + taken[26 +: 13] +
                     taken[39 +: 13] + taken[52 +: 13] + taken[65 +: 13];

      assign candidate_next[s]       = seed_valid[s] & (others >= 3'd2) & ~(|same);
      assign charge_next[13*s +: 13] = total;
    end
  endgenerate

  always @(posedge clk_charge) begin
    candidate <= candidate_next;
    charge    <= charge_next;
  end

  // ------------------------------------------------------------------------
  // Ranking and issue
  // ------------------------------------------------------------------------

  wire [SLOTS-1:0]    valid_next;
  wire [12*SLOTS-1:0] choice_next;
  wire [47:0]         rank;

  // Larger charge first, the lower seed on a tie. One comparison serves each
  // pair of seeds: precedes[12*t+s] is high when seed t goes before seed s.
  wire [143:0] precedes;

  generate
    for (s = 0; s < 12; s = s + 1) begin : pair_row
      for (t = 0; t < 12; t = t + 1) begin : pair_column
        if (t < s) begin : compare
          assign precedes[12*t+s] = charge[13*t +: 13] >= charge[13*s +: 13];
        end else if (t > s) begin : mirror
          assign precedes[12*t+s] = ~precedes[12*s+t];
        end else begin : self
          assign precedes[12*t+s] = 1'b0;
        end
      end
    end

    for (s = 0; s < 12; s = s + 1) begin : ranking
      wire [11:0] ahead;

      for (t = 0; t < 12; t = t + 1) begin : rival
        assign ahead[t] = candidate[t] & precedes[12*t+s];
      end

      assign rank[4*s +: 4] = count_ones(ahead);
    end

    for (r = 0; r < SLOTS; r = r + 1) begin : slot
      wire [11:0]  pick;
      wire [143:0] picked;

      for (s = 0; s < 12; s = s + 1) begin : seed
        assign pick[s]             = candidate[s] & (rank[4*s +: 4] == r);
        assign picked[12*s +: 12]  = {12{pick[s]}} & seed_choice[12*s +: 12];
      end

      assign valid_next[r]         = |pick;
      assign choice_next[12*r +: 12] = picked[0 +: 12]   | picked[12 +: 12]  | picked[24 +: 12]  |
                                       picked[36 +: 12]  | picked[48 +: 12]  | picked[60 +: 12]  |
                                       picked[72 +: 12]  | picked[84 +: 12]  | picked[96 +: 12]  |
                                       picked[108 +: 12] | picked[120 +: 12] | picked[132 +: 12];
    end
  endgenerate

  // ranks are distinct, so a rank past the last slot means more candidates
  wire [11:0] overflow;

  generate
    for (s = 0; s < 12; s = s + 1) begin : beyond
      assign overflow[s] = candidate[s] & (rank[4*s +: 4] == SLOTS[3:0]);
    end
  endgenerate

  always @(posedge clk_issue) begin
    second_valid <= valid_next[SLOTS-1:FIT_ENGINES];
    slot_choice  <= choice_next;
    truncated    <= |overflow;
  end

  // Engine e takes slot e in the first clock and slot FIT_ENGINES + e in the
  // second. The enables come from flops so that they can drive clock gates.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= {FIT_ENGINES{1'b0}};
    end else if (first_issue) begin
      issue <= valid_next[FIT_ENGINES-1:0];
    end else if (second_issue) begin
      issue <= second_valid;
    end else begin
      issue <= {FIT_ENGINES{1'b0}};
    end
  end

endmodule
