// ============================================================================
// clct_sorter.v : best two of four sector segments
// ============================================================================

module clct_sorter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [103:0] sector_segment,
  input  wire         sector_beat,
  input  wire [5:0]   dup_position,
  input  wire [5:0]   dup_slope,
  input  wire         dup_enable,
  output reg  [25:0]  best,
  output reg  [25:0]  second,
  output reg          beat
);

  genvar i;
  genvar j;

  // ==========================================================================
  // Segment fields
  // ==========================================================================

  wire [25:0]        segment  [0:3];
  wire [3:0]         valid;
  wire signed [10:0] position [0:3];
  wire signed [7:0]  slope    [0:3];
  wire [6:0]         rank_key [0:3];

  // The rank key is the layer count above the inverted quality, so a larger
  // key is a better segment.
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_field
      assign segment[i]  = sector_segment[26*i +: 26];
      assign valid[i]    = segment[i][25];
      assign position[i] = {1'b0, segment[i][24:15]};
      assign slope[i]    = {segment[i][14], segment[i][14:8]};
      assign rank_key[i] = {segment[i][7:6], ~segment[i][5:1]};
    end
  endgenerate

  // ==========================================================================
  // Pairwise rank
  // ==========================================================================

  // outranks[4*i + j] is set when segment i ranks above segment j. Equal
  // keys go to the lower sector.
  wire [15:0] outranks;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_rank_row
      for (j = 0; j < 4; j = j + 1) begin : g_rank
        if (i < j) begin : g_lower
          assign outranks[4*i + j] = (rank_key[i] >= rank_key[j]);
        end else if (i > j) begin : g_upper
          assign outranks[4*i + j] = (rank_key[i] > rank_key[j]);
        end else begin : g_self
          assign outranks[4*i + j] = 1'b0;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Boundary duplicates
  // ==========================================================================

  // Every pair is judged on the sector segments, so a segment dropped by one
  // neighbour can still drop the other. The windows come from the DUP_WINDOW
  // register; with its enable at 0 no pair is a duplicate.
  wire [2:0]         duplicate;
  wire signed [10:0] position_window;
  wire signed [7:0]  slope_window;

  assign position_window = {5'd0, dup_position};
  assign slope_window    = {2'd0, dup_slope};

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_duplicate
      wire signed [10:0] position_gap;
      wire signed [7:0]  slope_gap;

      assign position_gap = position[i] - position[i+1];
      assign slope_gap    = slope[i] - slope[i+1];

      assign duplicate[i] = dup_enable & valid[i] & valid[i+1]
                          & (position_gap <= position_window) & (position_gap >= -position_window)
                          & (slope_gap <= slope_window) & (slope_gap >= -slope_window);
    end
  endgenerate

  // The flags are registered in the first cycle of a BX and used in its
  // second, in which the segment sent second is chosen. The sector segments
  // hold for both cycles, and the best segment never depends on the flags,
  // since no pair drops the top-ranked valid segment. The window compare so
  // gets a cycle of its own. In the first cycle the held flags are still
  // those of the previous BX, and the valid gating below does not keep them
  // from dropping a valid segment of this BX. The second segment is right
  // only as loaded at the end of the second cycle, so the sorter register
  // must load second in that cycle if it is ever gated.
  reg  [2:0] duplicate_held;
  wire [2:0] duplicate_used;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicate_held <= 3'd0;
    end else begin
      duplicate_held <= duplicate;
    end
  end

  assign duplicate_used = duplicate_held & valid[2:0] & valid[3:1];

  wire [3:0] dropped;
  wire [3:0] kept;

  assign dropped[0] = duplicate_used[0] & outranks[4*1 + 0];
  assign dropped[1] = (duplicate_used[0] & outranks[4*0 + 1]) | (duplicate_used[1] & outranks[4*2 + 1]);
  assign dropped[2] = (duplicate_used[1] & outranks[4*1 + 2]) | (duplicate_used[2] & outranks[4*3 + 2]);
  assign dropped[3] = duplicate_used[2] & outranks[4*2 + 3];

  assign kept = valid & ~dropped;

  // ==========================================================================
  // Best and second
  // ==========================================================================

  // above[4*i + j] is set when a kept segment j ranks above segment i.
  wire [15:0] above;
  wire [3:0]  best_select;
  wire [3:0]  second_select;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_above_row
      for (j = 0; j < 4; j = j + 1) begin : g_above
        assign above[4*i + j] = kept[j] & (~kept[i] | outranks[4*j + i]);
      end
    end
  endgenerate

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_select
      wire [3:0] beaten;

      assign beaten = above[4*i +: 4];

      assign best_select[i]   = kept[i] & (beaten == 4'b0000);
      assign second_select[i] = kept[i] & ((beaten == 4'b0001) | (beaten == 4'b0010)
                                         | (beaten == 4'b0100) | (beaten == 4'b1000));
    end
  endgenerate

  wire [25:0] best_next;
  wire [25:0] second_next;

  assign best_next   = ({26{best_select[0]}} & segment[0]) | ({26{best_select[1]}} & segment[1])
                     | ({26{best_select[2]}} & segment[2]) | ({26{best_select[3]}} & segment[3]);
  assign second_next = ({26{second_select[0]}} & segment[0]) | ({26{second_select[1]}} & segment[1])
                     | ({26{second_select[2]}} & segment[2]) | ({26{second_select[3]}} & segment[3]);

  // ==========================================================================
  // Sorter register
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best   <= 26'd0;
      second <= 26'd0;
      beat   <= 1'b0;
    end else begin
      best   <= best_next;
      second <= second_next;
      beat   <= sector_beat;
    end
  end

endmodule
