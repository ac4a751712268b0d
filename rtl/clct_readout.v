// ============================================================================
// clct_readout.v : L1 accept, latency buffer read, event FIFO, stream
// ============================================================================

module clct_readout (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         l1a,
  input  wire         input_beat,
  input  wire [8:0]   bx_number,
  input  wire [9:0]   bx_history,
  input  wire [8:0]   l1a_offset,
  output reg          read_enable,
  output reg  [8:0]   read_address,
  input  wire [127:0] read_data,
  output reg  [31:0]  rdo_data,
  output reg          rdo_valid,
  input  wire         rdo_ready,
  output reg  [2:0]   corrected_words,
  output reg  [2:0]   failed_words,
  output reg          dropped_accept
);

  genvar e;
  genvar k;

  // ==========================================================================
  // Accept sampling
  // ==========================================================================

  reg l1a_sample;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a_sample <= 1'b0;
    end else begin
      l1a_sample <= l1a;
    end
  end

  // The input register holds beat 0 of BX m in the cycle after l1a was sampled
  // with it, so the accept is qualified by that beat.
  wire accept;

  assign accept = l1a_sample & ~input_beat;

  // ==========================================================================
  // Event admission
  // ==========================================================================

  reg  [3:0]  reserved;
  reg  [15:0] pending;
  reg  [1:0]  accept_number;
  wire [1:0]  admit_number;
  wire        room;
  wire        data_event;
  wire        deferred;
  wire        pending_event;
  wire        release_slot;

  // Reserved counts the events in the FIFO and on their way to it. A new
  // accept queues behind pending ones, and each pending accept becomes a no
  // data event as soon as there is room, so events keep accept order. The
  // pending count holds 65,535 accepts, 1.6 ms of a stalled stream at one
  // accept per BX.
  assign room          = (reserved < 4'd8);
  assign data_event    = accept & (pending == 16'd0) & room;
  assign deferred      = accept & ~data_event;
  assign pending_event = (pending != 16'd0) & room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, data_event | pending_event} - {3'd0, release_slot};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 16'd0;
    end else if (deferred & ~pending_event) begin
      pending <= pending + 16'd1;
    end else if (pending_event & ~deferred) begin
      pending <= pending - 16'd1;
    end
  end

  // Every accept sampled since reset is numbered modulo 4, and its event
  // carries that number. A data event takes the number of this accept; a
  // pending event that of the oldest pending accept.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_number <= 2'd0;
    end else if (accept) begin
      accept_number <= accept_number + 2'd1;
    end
  end

  assign admit_number = pending_event ? accept_number - pending[1:0] : accept_number;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_accept <= 1'b0;
    end else begin
      dropped_accept <= deferred;
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  // BX m reads the word of BX m - 9 - l1a_offset. Fewer BXs than that since
  // reset means the word predates the reset.
  wire [8:0] read_bx;
  wire [9:0] history_needed;
  wire       before_reset;

  assign read_bx        = bx_number - 9'd9 - l1a_offset;
  assign history_needed = {1'b0, l1a_offset} + 10'd9;
  assign before_reset   = (bx_history < history_needed);

  // ==========================================================================
  // Event pipeline
  // ==========================================================================

  // The address stage holds the SRAM read address, the array stage waits for
  // the read data and the decode stage holds the read register.
  reg       address_event;
  reg       address_no_data;
  reg [1:0] address_number;
  reg       array_event;
  reg       array_no_data;
  reg [1:0] array_number;
  reg       array_read;
  reg       decode_event;
  reg       decode_no_data;
  reg [1:0] decode_number;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_event   <= 1'b0;
      address_no_data <= 1'b0;
      address_number  <= 2'd0;
      read_enable     <= 1'b0;
      array_event     <= 1'b0;
      array_no_data   <= 1'b0;
      array_number    <= 2'd0;
      array_read      <= 1'b0;
      decode_event    <= 1'b0;
      decode_no_data  <= 1'b0;
      decode_number   <= 2'd0;
    end else begin
      address_event   <= data_event | pending_event;
      address_no_data <= pending_event | before_reset;
      address_number  <= admit_number;
      read_enable     <= data_event & ~before_reset;
      array_event     <= address_event;
      array_no_data   <= address_no_data;
      array_number    <= address_number;
      array_read      <= read_enable;
      decode_event    <= array_event;
      decode_no_data  <= array_no_data;
      decode_number   <= array_number;
    end
  end

  always @(posedge clk) begin
    if (data_event) begin
      read_address <= read_bx;
    end
  end

  // ==========================================================================
  // Read register and decode
  // ==========================================================================

  // The read register loads only after a read, behind its own clock gate.
  wire        read_clk;
  reg [127:0] read_word;

  clct_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (array_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_word <= read_data;
  end

  wire [113:0] fifo_in;
  wire [3:0]   corrected;
  wire [3:0]   failed;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_decode
      wire [25:0] data;
      wire [1:0]  status;

      clct_secded_decoder u_decoder (
        .word   (read_word[32*k +: 32]),
        .data   (data),
        .status (status)
      );

      assign fifo_in[28*k +: 28] = decode_no_data ? {2'd3, 26'd0} : {status, data};
      assign corrected[k]        = (status == 2'd1);
      assign failed[k]           = (status == 2'd2);
    end
  endgenerate

  assign fifo_in[113:112] = decode_number;

  // decode counters
  wire count_words;

  assign count_words = decode_event & ~decode_no_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_words <= 3'd0;
      failed_words    <= 3'd0;
    end else if (count_words) begin
      corrected_words <= {2'd0, corrected[0]} + {2'd0, corrected[1]} + {2'd0, corrected[2]} + {2'd0, corrected[3]};
      failed_words    <= {2'd0, failed[0]} + {2'd0, failed[1]} + {2'd0, failed[2]} + {2'd0, failed[3]};
    end else begin
      corrected_words <= 3'd0;
      failed_words    <= 3'd0;
    end
  end

  // ==========================================================================
  // Event FIFO
  // ==========================================================================

  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [3:0]   fifo_count;
  wire [113:0] fifo_entry [0:7];

  // Each entry is written once per event, so it sits behind a clock gate
  // rather than a load mux.
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      wire        entry_enable;
      wire        entry_clk;
      reg [113:0] value;

      assign entry_enable = decode_event & (write_pointer == e);

      clct_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= fifo_in;
      end

      assign fifo_entry[e] = value;
    end
  endgenerate

  // ==========================================================================
  // Stream
  // ==========================================================================

  reg  [1:0]   word_index;
  wire [113:0] head;
  wire [27:0]  head_word;
  wire         load;

  assign head         = fifo_entry[read_pointer];
  assign head_word    = head[28*word_index +: 28];
  assign load         = (fifo_count != 4'd0) & (~rdo_valid | rdo_ready);
  assign release_slot = load & (word_index == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (decode_event) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (release_slot) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, decode_event} - {3'd0, release_slot};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_data   <= 32'd0;
      rdo_valid  <= 1'b0;
      word_index <= 2'd0;
    end else if (load) begin
      rdo_data   <= {head[113:112], head_word[27:26], word_index, head_word[25:0]};
      rdo_valid  <= 1'b1;
      word_index <= word_index + 2'd1;
    end else if (rdo_ready) begin
      rdo_valid <= 1'b0;
    end
  end

endmodule
