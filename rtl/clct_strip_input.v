// ============================================================================
// clct_strip_input.v : strip input, pedestal subtraction and distribution
// ============================================================================

module clct_strip_input (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [959:0]  strip_charge,
  input  wire          strip_beat,
  input  wire          pedestal_valid,
  input  wire          pedestal_write,
  input  wire [7:0]    pedestal_index,
  input  wire [9:0]    pedestal_data,
  output reg  [9:0]    pedestal_read_data,
  output wire [1199:0] sector_strip,
  output reg           sector_beat,
  output reg           input_beat
);

  genvar w;
  genvar p;
  genvar k;
  genvar j;
  genvar s;

  // ==========================================================================
  // Strip input register
  // ==========================================================================

  reg [959:0] input_charge;
  reg [3:0]   slice_beat;

  // The beat resets to 1, so the first beat 0 sampled after reset opens BX 0.
  // Each sector slice of the band gets its own copy of the beat, because one
  // flop cannot drive 960 pedestal selects across the die in time.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_charge <= 960'd0;
      input_beat   <= 1'b1;
      slice_beat   <= 4'b1111;
    end else begin
      input_charge <= strip_charge;
      input_beat   <= strip_beat;
      slice_beat   <= {4{strip_beat}};
    end
  end

  // ==========================================================================
  // Pedestal write station
  // ==========================================================================

  reg       station_valid;
  reg       station_read;
  reg       station_write;
  reg [7:0] station_index;
  reg [9:0] station_data;
  wire      station_clk;

  // station_read marks the cycle after station_valid, in which the read
  // back takes its second clock.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      station_read  <= 1'b0;
    end else begin
      station_valid <= pedestal_valid;
      station_read  <= station_valid;
    end
  end

  clct_clock_gate u_station_gate (
    .clk       (clk),
    .enable    (pedestal_valid),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  always @(posedge station_clk) begin
    station_write <= pedestal_write;
    station_index <= pedestal_index;
    station_data  <= pedestal_data;
  end

  // ==========================================================================
  // Pedestal registers
  // ==========================================================================

  // One clock gate per pedestal word. An APB write always replaces a whole
  // word, so the gated flops take the write data without a hold mux. The
  // gates are open during reset, because a simulation whose reset starts
  // low has no reset edge and would leave the gated flops at their start
  // values.
  wire [9:0]    pedestal_word [0:255];
  wire [1919:0] pedestal_flat;

  generate
    for (w = 0; w < 192; w = w + 1) begin : g_pedestal
      wire      word_enable;
      wire      word_clk;
      reg [9:0] value;

      assign word_enable = (station_valid & station_write & (station_index == w)) | ~rst_n;

      clct_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 10'd0;
        end else begin
          value <= station_data;
        end
      end

      assign pedestal_word[w]          = value;
      assign pedestal_flat[10*w +: 10] = value;
    end
  endgenerate

  // pedestal read back, unused indexes read 0
  generate
    for (w = 192; w < 256; w = w + 1) begin : g_unused
      assign pedestal_word[w] = 10'd0;
    end
  endgenerate

  // The read back takes two clocks, first within each sector slice and then
  // across the slices, because one 192-way selection spans the whole band.
  // Its registers load only in those two clocks of an access, because the
  // configuration block takes the read data in the clock after them alone.
  reg [9:0] slice_read_data [0:3];
  wire      slice_read_clk;
  wire      read_data_clk;

  clct_clock_gate u_slice_read_gate (
    .clk       (clk),
    .enable    (station_valid),
    .scan_en   (scan_en),
    .gated_clk (slice_read_clk)
  );

  clct_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (station_read),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice_read
      localparam [1:0] SLICE = k;

      always @(posedge slice_read_clk) begin
        slice_read_data[k] <= pedestal_word[{station_index[7:5], SLICE, station_index[2:0]}];
      end
    end
  endgenerate

  always @(posedge read_data_clk) begin
    pedestal_read_data <= slice_read_data[station_index[4:3]];
  end

  // ==========================================================================
  // Subtraction and clamp
  // ==========================================================================

  // Strip p of the beat uses the pedestal of word p in beat 0 and of word
  // p + 96 (layers 3 to 5) in beat 1.
  wire [959:0] subtracted;

  generate
    for (p = 0; p < 96; p = p + 1) begin : g_subtract
      wire        beat;
      wire [9:0]  pedestal;
      wire [10:0] difference;

      assign beat       = slice_beat[(p % 32) / 8];
      assign pedestal   = beat ? pedestal_flat[10*(p+96) +: 10] : pedestal_flat[10*p +: 10];
      assign difference = {1'b0, input_charge[10*p +: 10]} - {1'b0, pedestal};

      assign subtracted[10*p +: 10] = difference[10] ? 10'd0 : difference[9:0];
    end
  endgenerate

  // ==========================================================================
  // Pedestal register
  // ==========================================================================

  reg [959:0] strip_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_out   <= 960'd0;
      sector_beat <= 1'b1;
    end else begin
      strip_out   <= subtracted;
      sector_beat <= input_beat;
    end
  end

  // ==========================================================================
  // Distribution with overlap strips
  // ==========================================================================

  // Local strip s (-1 to 8) of sector k is chip strip 8k + s. The outer
  // overlap strips of sectors 0 and 3 carry zero charge.
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_sector
      for (j = 0; j < 3; j = j + 1) begin : g_layer
        for (s = 0; s < 10; s = s + 1) begin : g_strip
          if ((8*k + s - 1 < 0) || (8*k + s - 1 > 31)) begin : g_edge
            assign sector_strip[300*k + 10*(10*j+s) +: 10] = 10'd0;
          end else begin : g_chip
            assign sector_strip[300*k + 10*(10*j+s) +: 10] = strip_out[10*(32*j + 8*k + s - 1) +: 10];
          end
        end
      end
    end
  endgenerate

endmodule
