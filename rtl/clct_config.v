// ============================================================================
// clct_config.v : clk side of APB, configuration and status registers
// ============================================================================

module clct_config (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        request,
  input  wire [9:0]  hold_address,
  input  wire        hold_write,
  input  wire [31:0] hold_write_data,
  output reg         acknowledge,
  output reg         reset_flag,
  output reg  [31:0] response_data,
  output reg         response_error,
  output reg         pedestal_valid,
  output reg         pedestal_write,
  output reg  [7:0]  pedestal_index,
  output reg  [9:0]  pedestal_data,
  input  wire [9:0]  pedestal_read_data,
  output reg  [3:0]  sector_enable,
  output reg  [7:0]  chi2_cut,
  output wire [59:0] threshold,
  output reg  [8:0]  l1a_offset,
  output reg  [31:0] error_mask,
  output reg  [3:0]  error_sector,
  output reg  [5:0]  dup_position,
  output reg  [5:0]  dup_slope,
  output reg         dup_enable,
  input  wire        write_strobe,
  input  wire        truncated_bx,
  input  wire [2:0]  corrected_words,
  input  wire [2:0]  failed_words,
  input  wire        dropped_accept
);

  genvar t;

  localparam [31:0] BLOCK_ID = 32'hC1C70002;

  // word addresses (byte address / 4)
  localparam [9:0] ADDRESS_ID         = 10'h000;
  localparam [9:0] ADDRESS_ENABLE     = 10'h001;
  localparam [9:0] ADDRESS_CHI2_CUT   = 10'h002;
  localparam [9:0] ADDRESS_L1A_OFFSET = 10'h003;
  localparam [9:0] ADDRESS_ERR_MASK   = 10'h004;
  localparam [9:0] ADDRESS_ERR_SECTOR = 10'h005;
  localparam [9:0] ADDRESS_DUP_WINDOW = 10'h007;
  localparam [9:0] ADDRESS_TRUNCATED  = 10'h010;
  localparam [9:0] ADDRESS_CORRECTED  = 10'h011;
  localparam [9:0] ADDRESS_FAILED     = 10'h012;
  localparam [9:0] ADDRESS_DROPPED    = 10'h013;

  // ==========================================================================
  // Reset flag
  // ==========================================================================

  // The flag stays raised for 16 cycles after the reset synchronizer
  // releases, so that the pclk side sees even a short reset.
  reg [3:0] reset_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_flag  <= 1'b1;
      reset_count <= 4'd0;
    end else if (reset_flag) begin
      reset_count <= reset_count + 4'd1;
      if (reset_count == 4'd15) begin
        reset_flag <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  wire request_seen;

  clct_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // After a reset no request runs until the request has been seen low, so an
  // access refused during the reset is never executed later.
  reg wait_idle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_idle <= 1'b1;
    end else if (!reset_flag && !request_seen) begin
      wait_idle <= 1'b0;
    end
  end

  // step[0] executes, step[4] returns the response after the pedestal round trip
  reg  [4:0] step;
  wire       start;

  assign start = request_seen & ~acknowledge & ~reset_flag & ~wait_idle & (step == 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= 5'd0;
      acknowledge <= 1'b0;
    end else begin
      step <= {step[3:0], start};
      if (step[4]) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The hold registers are stable while the request is seen, so they are
  // taken here only under start.
  reg [9:0]  command_address;
  reg        command_write;
  reg [31:0] command_data;
  wire       command_clk;

  clct_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always @(posedge command_clk) begin
    command_address <= hold_address;
    command_write   <= hold_write;
    command_data    <= hold_write_data;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  wire is_id;
  wire is_enable;
  wire is_chi2_cut;
  wire is_l1a_offset;
  wire is_err_mask;
  wire is_err_sector;
  wire is_dup_window;
  wire is_truncated;
  wire is_corrected;
  wire is_failed;
  wire is_dropped;
  wire is_pedestal;
  wire [5:0] is_threshold;
  wire offset_in_range;
  wire mapped;
  wire refused;

  assign is_id         = (command_address == ADDRESS_ID);
  assign is_enable     = (command_address == ADDRESS_ENABLE);
  assign is_chi2_cut   = (command_address == ADDRESS_CHI2_CUT);
  assign is_l1a_offset = (command_address == ADDRESS_L1A_OFFSET);
  assign is_err_mask   = (command_address == ADDRESS_ERR_MASK);
  assign is_err_sector = (command_address == ADDRESS_ERR_SECTOR);
  assign is_dup_window = (command_address == ADDRESS_DUP_WINDOW);
  assign is_truncated  = (command_address == ADDRESS_TRUNCATED);
  assign is_corrected  = (command_address == ADDRESS_CORRECTED);
  assign is_failed     = (command_address == ADDRESS_FAILED);
  assign is_dropped    = (command_address == ADDRESS_DROPPED);
  assign is_pedestal   = (command_address[9:8] == 2'b01) & ~(command_address[7] & command_address[6]);

  generate
    for (t = 0; t < 6; t = t + 1) begin : g_threshold_decode
      assign is_threshold[t] = (command_address == 10'h008 + t);
    end
  endgenerate

  assign offset_in_range = (command_data[31:9] == 23'd0) & (command_data[8:0] >= 9'd2);

  assign mapped  = is_id | is_enable | is_chi2_cut | is_l1a_offset | is_err_mask | is_err_sector | is_dup_window
                 | (|is_threshold) | is_truncated | is_corrected | is_failed | is_dropped | is_pedestal;
  assign refused = ~mapped | (command_write & (is_id | (is_l1a_offset & ~offset_in_range)));

  wire write_now;

  assign write_now = step[0] & command_write & ~refused;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // One clock gate per register. Every write replaces the whole register, so
  // the gated flops need no hold mux. The gates are open during reset,
  // because a simulation whose reset starts low has no reset edge and would
  // leave the gated flops at their start values.
  wire in_reset;

  assign in_reset = ~rst_n;

  wire enable_clk;
  wire chi2_cut_clk;
  wire l1a_offset_clk;
  wire err_mask_clk;

  clct_clock_gate u_enable_gate (
    .clk       (clk),
    .enable    ((write_now & is_enable) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  clct_clock_gate u_chi2_cut_gate (
    .clk       (clk),
    .enable    ((write_now & is_chi2_cut) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (chi2_cut_clk)
  );

  clct_clock_gate u_l1a_offset_gate (
    .clk       (clk),
    .enable    ((write_now & is_l1a_offset) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (l1a_offset_clk)
  );

  clct_clock_gate u_err_mask_gate (
    .clk       (clk),
    .enable    ((write_now & is_err_mask) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (err_mask_clk)
  );

  always @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_enable <= 4'hF;
    end else begin
      sector_enable <= command_data[3:0];
    end
  end

  always @(posedge chi2_cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      chi2_cut <= 8'd64;
    end else begin
      chi2_cut <= command_data[7:0];
    end
  end

  always @(posedge l1a_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a_offset <= 9'd492;
    end else begin
      l1a_offset <= command_data[8:0];
    end
  end

  always @(posedge err_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_mask <= 32'd0;
    end else begin
      error_mask <= command_data;
    end
  end

  generate
    for (t = 0; t < 6; t = t + 1) begin : g_threshold
      wire      layer_clk;
      reg [9:0] value;

      clct_clock_gate u_gate (
        .clk       (clk),
        .enable    ((write_now & is_threshold[t]) | in_reset),
        .scan_en   (scan_en),
        .gated_clk (layer_clk)
      );

      always @(posedge layer_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 10'd16;
        end else begin
          value <= command_data[9:0];
        end
      end

      assign threshold[10*t +: 10] = value;
    end
  endgenerate

  // Boundary-duplicate window of the sorter (revision 2): position window in
  // bits 5:0, slope window in bits 13:8 and the enable in bit 16. The
  // register has no clock gate, so that it was added to the routed top with
  // flops and their enable logic alone.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dup_position <= 6'd24;
      dup_slope    <= 6'd16;
      dup_enable   <= 1'b1;
    end else if (write_now & is_dup_window) begin
      dup_position <= command_data[5:0];
      dup_slope    <= command_data[13:8];
      dup_enable   <= command_data[16];
    end
  end

  // A sector's bit clears with the word that carried the flip. An APB write
  // in the same clock wins.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sector <= 4'd0;
    end else if (write_now & is_err_sector) begin
      error_sector <= command_data[3:0];
    end else if (write_strobe) begin
      error_sector <= 4'd0;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // 16-bit saturating counters. A write clears, and the clear wins over an
  // increment in the same clock. Each counter is clocked only by a clear or
  // a nonzero increment, the cycles in which it can change.
  reg  [15:0] truncated_count;
  reg  [15:0] corrected_count;
  reg  [15:0] failed_count;
  reg  [15:0] dropped_count;
  wire [16:0] truncated_sum;
  wire [16:0] corrected_sum;
  wire [16:0] failed_sum;
  wire [16:0] dropped_sum;
  wire        truncated_clear;
  wire        corrected_clear;
  wire        failed_clear;
  wire        dropped_clear;

  assign truncated_sum = {1'b0, truncated_count} + {16'd0, truncated_bx};
  assign corrected_sum = {1'b0, corrected_count} + {14'd0, corrected_words};
  assign failed_sum    = {1'b0, failed_count} + {14'd0, failed_words};
  assign dropped_sum   = {1'b0, dropped_count} + {16'd0, dropped_accept};

  assign truncated_clear = write_now & is_truncated;
  assign corrected_clear = write_now & is_corrected;
  assign failed_clear    = write_now & is_failed;
  assign dropped_clear   = write_now & is_dropped;

  wire truncated_clk;
  wire corrected_clk;
  wire failed_clk;
  wire dropped_clk;

  clct_clock_gate u_truncated_gate (
    .clk       (clk),
    .enable    (truncated_clear | truncated_bx | in_reset),
    .scan_en   (scan_en),
    .gated_clk (truncated_clk)
  );

  clct_clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (corrected_clear | (|corrected_words) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (corrected_clk)
  );

  clct_clock_gate u_failed_gate (
    .clk       (clk),
    .enable    (failed_clear | (|failed_words) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (failed_clk)
  );

  clct_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (dropped_clear | dropped_accept | in_reset),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always @(posedge truncated_clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_count <= 16'd0;
    end else if (truncated_clear) begin
      truncated_count <= 16'd0;
    end else begin
      truncated_count <= truncated_sum[16] ? 16'hFFFF : truncated_sum[15:0];
    end
  end

  always @(posedge corrected_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
    end else if (corrected_clear) begin
      corrected_count <= 16'd0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
    end
  end

  always @(posedge failed_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_count <= 16'd0;
    end else if (failed_clear) begin
      failed_count <= 16'd0;
    end else begin
      failed_count <= failed_sum[16] ? 16'hFFFF : failed_sum[15:0];
    end
  end

  always @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 16'd0;
    end else if (dropped_clear) begin
      dropped_count <= 16'd0;
    end else begin
      dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // ==========================================================================
  // Pedestal command station
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal_valid <= 1'b0;
    end else begin
      pedestal_valid <= step[0] & is_pedestal;
    end
  end

  wire pedestal_clk;

  clct_clock_gate u_pedestal_gate (
    .clk       (clk),
    .enable    (step[0] & is_pedestal),
    .scan_en   (scan_en),
    .gated_clk (pedestal_clk)
  );

  always @(posedge pedestal_clk) begin
    pedestal_write <= command_write;
    pedestal_index <= command_address[7:0];
    pedestal_data  <= command_data[9:0];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = BLOCK_ID;
    end
    if (is_enable) begin
      read_value = {28'd0, sector_enable};
    end
    if (is_chi2_cut) begin
      read_value = {24'd0, chi2_cut};
    end
    if (is_l1a_offset) begin
      read_value = {23'd0, l1a_offset};
    end
    if (is_err_mask) begin
      read_value = error_mask;
    end
    if (is_err_sector) begin
      read_value = {28'd0, error_sector};
    end
    if (is_dup_window) begin
      read_value = {15'd0, dup_enable, 2'd0, dup_slope, 2'd0, dup_position};
    end
    if (is_threshold[0]) begin
      read_value = {22'd0, threshold[9:0]};
    end
    if (is_threshold[1]) begin
      read_value = {22'd0, threshold[19:10]};
    end
    if (is_threshold[2]) begin
      read_value = {22'd0, threshold[29:20]};
    end
    if (is_threshold[3]) begin
      read_value = {22'd0, threshold[39:30]};
    end
    if (is_threshold[4]) begin
      read_value = {22'd0, threshold[49:40]};
    end
    if (is_threshold[5]) begin
      read_value = {22'd0, threshold[59:50]};
    end
    if (is_truncated) begin
      read_value = {16'd0, truncated_count};
    end
    if (is_corrected) begin
      read_value = {16'd0, corrected_count};
    end
    if (is_failed) begin
      read_value = {16'd0, failed_count};
    end
    if (is_dropped) begin
      read_value = {16'd0, dropped_count};
    end
    if (is_pedestal) begin
      read_value = {22'd0, pedestal_read_data};
    end
  end

  // response hold register
  wire response_clk;

  clct_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (step[4]),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always @(posedge response_clk) begin
    response_data  <= command_write ? 32'd0 : read_value;
    response_error <= refused;
  end

endmodule
