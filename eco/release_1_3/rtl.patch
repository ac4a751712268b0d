--- a/rtl/clct.v
+++ b/rtl/clct.v
@@ -164,12 +164,18 @@
   wire [25:0] best;
   wire [25:0] second;
   wire        sorter_beat;
+  wire [5:0]  dup_position;
+  wire [5:0]  dup_slope;
+  wire        dup_enable;
 
   clct_sorter u_sorter (
     .clk            (clk),
     .rst_n          (clk_rst_n),
     .sector_segment (sector_segment),
     .sector_beat    (sector_beat),
+    .dup_position   (dup_position),
+    .dup_slope      (dup_slope),
+    .dup_enable     (dup_enable),
     .best           (best),
     .second         (second),
     .beat           (sorter_beat)
@@ -381,6 +387,9 @@
     .l1a_offset         (l1a_offset),
     .error_mask         (error_mask),
     .error_sector       (error_sector),
+    .dup_position       (dup_position),
+    .dup_slope          (dup_slope),
+    .dup_enable         (dup_enable),
     .write_strobe       (write_enable),
     .truncated_bx       (truncated_bx),
     .corrected_words    (corrected_words),
--- a/rtl/clct_config.v
+++ b/rtl/clct_config.v
@@ -25,6 +25,9 @@
   output reg  [8:0]  l1a_offset,
   output reg  [31:0] error_mask,
   output reg  [3:0]  error_sector,
+  output reg  [5:0]  dup_position,
+  output reg  [5:0]  dup_slope,
+  output reg         dup_enable,
   input  wire        write_strobe,
   input  wire        truncated_bx,
   input  wire [2:0]  corrected_words,
@@ -34,7 +37,7 @@
 
   genvar t;
 
-  localparam [31:0] BLOCK_ID = 32'hC1C70001;
+  localparam [31:0] BLOCK_ID = 32'hC1C70002;
 
   // word addresses (byte address / 4)
   localparam [9:0] ADDRESS_ID         = 10'h000;
@@ -43,6 +46,7 @@
   localparam [9:0] ADDRESS_L1A_OFFSET = 10'h003;
   localparam [9:0] ADDRESS_ERR_MASK   = 10'h004;
   localparam [9:0] ADDRESS_ERR_SECTOR = 10'h005;
+  localparam [9:0] ADDRESS_DUP_WINDOW = 10'h007;
   localparam [9:0] ADDRESS_TRUNCATED  = 10'h010;
   localparam [9:0] ADDRESS_CORRECTED  = 10'h011;
   localparam [9:0] ADDRESS_FAILED     = 10'h012;
@@ -137,6 +141,7 @@
   wire is_l1a_offset;
   wire is_err_mask;
   wire is_err_sector;
+  wire is_dup_window;
   wire is_truncated;
   wire is_corrected;
   wire is_failed;
@@ -153,6 +158,7 @@
   assign is_l1a_offset = (command_address == ADDRESS_L1A_OFFSET);
   assign is_err_mask   = (command_address == ADDRESS_ERR_MASK);
   assign is_err_sector = (command_address == ADDRESS_ERR_SECTOR);
+  assign is_dup_window = (command_address == ADDRESS_DUP_WINDOW);
   assign is_truncated  = (command_address == ADDRESS_TRUNCATED);
   assign is_corrected  = (command_address == ADDRESS_CORRECTED);
   assign is_failed     = (command_address == ADDRESS_FAILED);
@@ -167,7 +173,7 @@
 
   assign offset_in_range = (command_data[31:9] == 23'd0) & (command_data[8:0] >= 9'd2);
 
-  assign mapped  = is_id | is_enable | is_chi2_cut | is_l1a_offset | is_err_mask | is_err_sector
+  assign mapped  = is_id | is_enable | is_chi2_cut | is_l1a_offset | is_err_mask | is_err_sector | is_dup_window
                  | (|is_threshold) | is_truncated | is_corrected | is_failed | is_dropped | is_pedestal;
   assign refused = ~mapped | (command_write & (is_id | (is_l1a_offset & ~offset_in_range)));
 
@@ -276,6 +282,22 @@
     end
   endgenerate
 
+  // Boundary-duplicate window of the sorter (revision 2): position window in
+  // bits 5:0, slope window in bits 13:8 and the enable in bit 16. The
+  // register has no clock gate, so that it was added to the routed top with
+  // flops and their enable logic alone.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dup_position <= 6'd24;
+      dup_slope    <= 6'd16;
+      dup_enable   <= 1'b1;
+    end else if (write_now & is_dup_window) begin
+      dup_position <= command_data[5:0];
+      dup_slope    <= command_data[13:8];
+      dup_enable   <= command_data[16];
+    end
+  end
+
   // A sector's bit clears with the word that carried the flip. An APB write
   // in the same clock wins.
   always @(posedge clk or negedge rst_n) begin
@@ -384,6 +406,9 @@
     if (is_err_sector) begin
       read_value = {28'd0, error_sector};
     end
+    if (is_dup_window) begin
+      read_value = {15'd0, dup_enable, 2'd0, dup_slope, 2'd0, dup_position};
+    end
     if (is_threshold[0]) begin
       read_value = {22'd0, threshold[9:0]};
     end
--- a/rtl/clct_sorter.v
+++ b/rtl/clct_sorter.v
@@ -7,6 +7,9 @@
   input  wire         rst_n,
   input  wire [103:0] sector_segment,
   input  wire         sector_beat,
+  input  wire [5:0]   dup_position,
+  input  wire [5:0]   dup_slope,
+  input  wire         dup_enable,
   output reg  [25:0]  best,
   output reg  [25:0]  second,
   output reg          beat
@@ -64,8 +67,14 @@
   // ==========================================================================
 
   // Every pair is judged on the sector segments, so a segment dropped by one
-  // neighbour can still drop the other.
-  wire [2:0] duplicate;
+  // neighbour can still drop the other. The windows come from the DUP_WINDOW
+  // register; with its enable at 0 no pair is a duplicate.
+  wire [2:0]         duplicate;
+  wire signed [10:0] position_window;
+  wire signed [7:0]  slope_window;
+
+  assign position_window = {5'd0, dup_position};
+  assign slope_window    = {2'd0, dup_slope};
 
   generate
     for (i = 0; i < 3; i = i + 1) begin : g_duplicate
@@ -75,19 +84,38 @@
       assign position_gap = position[i] - position[i+1];
       assign slope_gap    = slope[i] - slope[i+1];
 
-      assign duplicate[i] = valid[i] & valid[i+1]
-                          & (position_gap <= 11'sd24) & (position_gap >= -11'sd24)
-                          & (slope_gap <= 8'sd16) & (slope_gap >= -8'sd16);
+      assign duplicate[i] = dup_enable & valid[i] & valid[i+1]
+                          & (position_gap <= position_window) & (position_gap >= -position_window)
+                          & (slope_gap <= slope_window) & (slope_gap >= -slope_window);
     end
   endgenerate
 
+  // The flags are registered in the first cycle of a BX and used in its
+  // second, in which the segment sent second is chosen. The sector segments
+  // hold for both cycles, and the best segment never depends on the flags,
+  // since no pair drops the top-ranked valid segment. The window compare so
+  // gets a cycle of its own. The held flags are gated with the valid bits
+  // of the cycle, so that flags of the previous BX never drop a segment.
+  reg  [2:0] duplicate_held;
+  wire [2:0] duplicate_used;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      duplicate_held <= 3'd0;
+    end else begin
+      duplicate_held <= duplicate;
+    end
+  end
+
+  assign duplicate_used = duplicate_held & valid[2:0] & valid[3:1];
+
   wire [3:0] dropped;
   wire [3:0] kept;
 
-  assign dropped[0] = duplicate[0] & outranks[4*1 + 0];
-  assign dropped[1] = (duplicate[0] & outranks[4*0 + 1]) | (duplicate[1] & outranks[4*2 + 1]);
-  assign dropped[2] = (duplicate[1] & outranks[4*1 + 2]) | (duplicate[2] & outranks[4*3 + 2]);
-  assign dropped[3] = duplicate[2] & outranks[4*2 + 3];
+  assign dropped[0] = duplicate_used[0] & outranks[4*1 + 0];
+  assign dropped[1] = (duplicate_used[0] & outranks[4*0 + 1]) | (duplicate_used[1] & outranks[4*2 + 1]);
+  assign dropped[2] = (duplicate_used[1] & outranks[4*1 + 2]) | (duplicate_used[2] & outranks[4*3 + 2]);
+  assign dropped[3] = duplicate_used[2] & outranks[4*2 + 3];
 
   assign kept = valid & ~dropped;
 
