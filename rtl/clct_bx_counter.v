// ============================================================================
// clct_bx_counter.v : BX numbering and latency buffer write pointer
// ============================================================================

module clct_bx_counter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       input_beat,
  output reg  [8:0] bx_number,
  output reg  [9:0] bx_history,
  output wire       write_request,
  output reg        write_enable,
  output reg  [8:0] write_address
);

  // BX number of the strip input register, valid in its beat 0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_number  <= 9'd0;
      bx_history <= 10'd0;
    end else if (!input_beat) begin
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
      write_enable  <= 1'b0;
      write_address <= 9'd0;
    end else begin
      write_enable <= write_request;
      if (write_enable) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

endmodule
