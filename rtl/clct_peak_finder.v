// ============================================================================
// clct_peak_finder.v : charge maxima of one layer, two per half
// ============================================================================

module clct_peak_finder (
  input  wire         clk,
  input  wire [99:0]  charge,
  input  wire [9:0]   threshold,
  output reg  [103:0] peaks
);

  // charge holds local strips -1 to 8, strip s at [10*(s+1) +: 10].
  // peaks holds four records {valid, place[2:0], up, down, neighbour[9:0],
  // peak[9:0]}: the best and second peak of strips -1 to 3, then those of
  // strips 4 to 8. place counts from the lowest strip of the half.

  wire [9:0]  level [0:9];
  wire [9:0]  centre;
  wire [25:0] record [0:9];

  genvar i;
  genvar h;
  genvar a;
  genvar b;

  // ------------------------------------------------------------------------
  // Cluster centres
  // ------------------------------------------------------------------------

  generate
    for (i = 0; i < 10; i = i + 1) begin : strip
      localparam integer PLACE = i % 5;

      wire       above = level[i] > threshold;
      wire       up;
      wire       down;
      wire [9:0] neighbour;

      assign level[i] = charge[10*i +: 10];

      if (i == 0) begin : lower_edge
        assign centre[i] = above & (level[0] >= level[1]);
        assign up        = 1'b1;
        assign down      = 1'b0;
        assign neighbour = level[1];
      end else if (i == 9) begin : upper_edge
        assign centre[i] = above & (level[9] >= level[8]);
        assign up        = 1'b0;
        assign down      = 1'b1;
        assign neighbour = level[8];
      end else begin : inner
        assign centre[i] = above & (level[i] > level[i-1]) & (level[i] >= level[i+1]);
        assign up        = level[i+1] > level[i-1];
        assign down      = level[i-1] > level[i+1];
        assign neighbour = up ? level[i+1] : level[i-1];
      end

      assign record[i] = {1'b1, PLACE[2:0], up, down, neighbour, level[i]};
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Best two of each half
  // ------------------------------------------------------------------------

  // Equal charges rank the lower strip first.
  generate
    for (h = 0; h < 2; h = h + 1) begin : half
      wire [4:0]  first;
      wire [4:0]  second;
      wire [25:0] best;
      wire [25:0] next;

      for (b = 0; b < 5; b = b + 1) begin : candidate
        wire [4:0] beaten_by;
        wire [2:0] count = {2'd0, beaten_by[0]} + {2'd0, beaten_by[1]} + {2'd0, beaten_by[2]} + {2'd0, beaten_by[3]} + {2'd0, beaten_by[4]};

        for (a = 0; a < 5; a = a + 1) begin : rival
          if (a == b) begin : self
            assign beaten_by[a] = 1'b0;
          end else if (a < b) begin : lower
            assign beaten_by[a] = centre[5*h+a] & (level[5*h+a] >= level[5*h+b]);
          end else begin : higher
            assign beaten_by[a] = centre[5*h+a] & (level[5*h+a] > level[5*h+b]);
          end
        end

        assign first[b]  = centre[5*h+b] & (count == 3'd0);
        assign second[b] = centre[5*h+b] & (count == 3'd1);
      end

      assign best = ({26{first[0]}} & record[5*h])   | ({26{first[1]}} & record[5*h+1]) |
                    ({26{first[2]}} & record[5*h+2]) | ({26{first[3]}} & record[5*h+3]) |
                    ({26{first[4]}} & record[5*h+4]);
      assign next = ({26{second[0]}} & record[5*h])   | ({26{second[1]}} & record[5*h+1]) |
                    ({26{second[2]}} & record[5*h+2]) | ({26{second[3]}} & record[5*h+3]) |
                    ({26{second[4]}} & record[5*h+4]);

      always @(posedge clk) begin
        peaks[52*h +: 26]      <= best;
        peaks[52*h + 26 +: 26] <= next;
      end
    end
  endgenerate

endmodule
