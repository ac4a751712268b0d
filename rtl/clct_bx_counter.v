// ============================================================================
// clct_bx_counter.v : BX numbering and latency buffer write pointer
// ============================================================================

module clct_bx_counter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       input_beat,
  output reg  [8:0] bx_number,
  output reg  [9:0] bx_history,
  output wire       write_request,
  output reg        write_enable,
  output reg  [8:0] write_address
);

  // The counters are clocked only when they step. The gates are open during
  // reset, because a simulation whose reset starts low has no reset edge.
  wire count_clk;

  clct_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (~input_beat | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // BX number of the strip input register, valid in its beat 0
  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_number  <= 9'd0;
      bx_history <= 10'd0;
    end else begin
      bx_number <= bx_number + 9'd1;
      if (bx_history != 10'd1023) begin
        bx_history <= bx_history + 10'd1;
      end
    end
  end

  // While the input register holds beat 1 of BX m + 8, the write register
  // receives the segments of BX m, which exist when m is 0 or more.
  assign write_request = input_beat & (bx_history >= 10'd9);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_request;
    end
  end

  wire address_clk;

  clct_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (write_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
    end else begin
      write_address <= write_address + 9'd1;
    end
  end

endmodule
