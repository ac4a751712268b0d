// ============================================================================
// clct_cluster_select.v : two largest cluster centres of one layer
// ============================================================================

module clct_cluster_select (
  input  wire         clk,
  input  wire [103:0] peaks,
  output reg  [53:0]  clusters
);

  // The peak records give the place of a strip inside its half. The cluster
  // records {valid, strip[3:0], up, down, neighbour[9:0], peak[9:0]} give the
  // local strip plus 1. The lower half holds the lower strips, so it wins a
  // tie of charges. clusters holds cluster 0 in its low record.

  function [26:0] lower_record;
    input [25:0] peak_record;
    begin
      lower_record = {peak_record[25], 1'b0, peak_record[24:0]};
    end
  endfunction

  function [26:0] upper_record;
    input [25:0] peak_record;
    begin
      upper_record = {peak_record[25], {1'b0, peak_record[24:22]} + 4'd5, peak_record[21:0]};
    end
  endfunction

  wire [26:0] lower_best  = lower_record(peaks[25:0]);
  wire [26:0] lower_next  = lower_record(peaks[51:26]);
  wire [26:0] upper_best  = upper_record(peaks[77:52]);
  wire [26:0] upper_next  = upper_record(peaks[103:78]);

  function wins;
    input       lower_valid;
    input [9:0] lower_peak;
    input       upper_valid;
    input [9:0] upper_peak;
    begin
      wins = lower_valid & (~upper_valid | (lower_peak >= upper_peak));
    end
  endfunction

  wire lower_first  = wins(lower_best[26], lower_best[9:0], upper_best[26], upper_best[9:0]);
  wire lower_again  = wins(lower_next[26], lower_next[9:0], upper_best[26], upper_best[9:0]);
  wire lower_second = wins(lower_best[26], lower_best[9:0], upper_next[26], upper_next[9:0]);

  always @(posedge clk) begin
    if (lower_first) begin
      clusters[26:0]  <= lower_best;
      clusters[53:27] <= lower_again ? lower_next : upper_best;
    end else begin
      clusters[26:0]  <= upper_best;
      clusters[53:27] <= lower_second ? lower_best : upper_next;
    end
  end

endmodule
