// ============================================================================
// clct.v : cathode LCT segment finder top level
// ============================================================================

module clct (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [959:0] strip_charge,
  input  wire         strip_beat,
  input  wire         l1a,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  output wire [25:0]  trig_data,
  output wire         trig_beat,
  output wire [31:0]  rdo_data,
  output wire         rdo_valid,
  input  wire         rdo_ready,
  input  wire [127:0] anode_in,
  output wire [127:0] anode_out,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [20:0]  scan_in,
  output wire [20:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire clk_rst_n;
  wire pclk_rst_n;

  clct_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  clct_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // ==========================================================================
  // Strip input and pedestals
  // ==========================================================================

  wire          pedestal_valid;
  wire          pedestal_write;
  wire [7:0]    pedestal_index;
  wire [9:0]    pedestal_data;
  wire [9:0]    pedestal_read_data;
  wire [1199:0] sector_strip;
  wire          sector_beat;
  wire          input_beat;

  clct_strip_input u_strip_input (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .strip_charge       (strip_charge),
    .strip_beat         (strip_beat),
    .pedestal_valid     (pedestal_valid),
    .pedestal_write     (pedestal_write),
    .pedestal_index     (pedestal_index),
    .pedestal_data      (pedestal_data),
    .pedestal_read_data (pedestal_read_data),
    .sector_strip       (sector_strip),
    .sector_beat        (sector_beat),
    .input_beat         (input_beat)
  );

  // ==========================================================================
  // Sector partitions
  // ==========================================================================

  wire [3:0]   sector_enable;
  wire [7:0]   chi2_cut;
  wire [59:0]  threshold;
  wire [103:0] sector_segment;

  clct_sector u_sector0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sec_strip     (sector_strip[299:0]),
    .sec_beat      (sector_beat),
    .sec_threshold (threshold),
    .sec_chi2_cut  (chi2_cut),
    .sec_enable    (sector_enable[0]),
    .sec_index     (2'd0),
    .sec_segment   (sector_segment[25:0]),
    .sec_scan_en   (scan_en),
    .sec_test_mode (test_mode),
    .sec_scan_in   (scan_in[3:0]),
    .sec_scan_out  (scan_out[3:0])
  );

  clct_sector u_sector1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sec_strip     (sector_strip[599:300]),
    .sec_beat      (sector_beat),
    .sec_threshold (threshold),
    .sec_chi2_cut  (chi2_cut),
    .sec_enable    (sector_enable[1]),
    .sec_index     (2'd1),
    .sec_segment   (sector_segment[51:26]),
    .sec_scan_en   (scan_en),
    .sec_test_mode (test_mode),
    .sec_scan_in   (scan_in[7:4]),
    .sec_scan_out  (scan_out[7:4])
  );

  clct_sector u_sector2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sec_strip     (sector_strip[899:600]),
    .sec_beat      (sector_beat),
    .sec_threshold (threshold),
    .sec_chi2_cut  (chi2_cut),
    .sec_enable    (sector_enable[2]),
    .sec_index     (2'd2),
    .sec_segment   (sector_segment[77:52]),
    .sec_scan_en   (scan_en),
    .sec_test_mode (test_mode),
    .sec_scan_in   (scan_in[11:8]),
    .sec_scan_out  (scan_out[11:8])
  );

  clct_sector u_sector3 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sec_strip     (sector_strip[1199:900]),
    .sec_beat      (sector_beat),
    .sec_threshold (threshold),
    .sec_chi2_cut  (chi2_cut),
    .sec_enable    (sector_enable[3]),
    .sec_index     (2'd3),
    .sec_segment   (sector_segment[103:78]),
    .sec_scan_en   (scan_en),
    .sec_test_mode (test_mode),
    .sec_scan_in   (scan_in[15:12]),
    .sec_scan_out  (scan_out[15:12])
  );

  // The top's own chains 16 to 20 are stitched in the layout flow.
  assign scan_out[20:16] = 5'd0;

  // ==========================================================================
  // Sorter and trigger link
  // ==========================================================================

  wire [25:0] best;
  wire [25:0] second;
  wire        sorter_beat;
  wire [5:0]  dup_position;
  wire [5:0]  dup_slope;
  wire        dup_enable;

  clct_sorter u_sorter (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .sector_segment (sector_segment),
    .sector_beat    (sector_beat),
    .dup_position   (dup_position),
    .dup_slope      (dup_slope),
    .dup_enable     (dup_enable),
    .best           (best),
    .second         (second),
    .beat           (sorter_beat)
  );

  clct_trigger_link u_trigger_link (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .best      (best),
    .second    (second),
    .beat      (sorter_beat),
    .trig_data (trig_data),
    .trig_beat (trig_beat)
  );

  // ==========================================================================
  // Latency buffer write
  // ==========================================================================

  wire [8:0]   bx_number;
  wire [9:0]   bx_history;
  wire         write_request;
  wire         write_enable;
  wire [8:0]   write_address;
  wire [31:0]  error_mask;
  wire [3:0]   error_sector;
  wire [127:0] write_word;
  wire [3:0]   truncated;
  wire         truncated_bx;

  clct_bx_counter u_bx_counter (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .input_beat    (input_beat),
    .bx_number     (bx_number),
    .bx_history    (bx_history),
    .write_request (write_request),
    .write_enable  (write_enable),
    .write_address (write_address)
  );

  // The write registers load only in the cycle before a write, because the
  // SRAMs take their words and the truncation count its flags only with
  // write_enable.
  wire encoder_clk;

  clct_clock_gate u_encoder_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (encoder_clk)
  );

  clct_secded_encoder u_encoder0 (
    .clk         (encoder_clk),
    .segment     (sector_segment[25:0]),
    .inject      (error_sector[0]),
    .inject_mask (error_mask),
    .word        (write_word[31:0]),
    .truncated   (truncated[0])
  );

  clct_secded_encoder u_encoder1 (
    .clk         (encoder_clk),
    .segment     (sector_segment[51:26]),
    .inject      (error_sector[1]),
    .inject_mask (error_mask),
    .word        (write_word[63:32]),
    .truncated   (truncated[1])
  );

  clct_secded_encoder u_encoder2 (
    .clk         (encoder_clk),
    .segment     (sector_segment[77:52]),
    .inject      (error_sector[2]),
    .inject_mask (error_mask),
    .word        (write_word[95:64]),
    .truncated   (truncated[2])
  );

  clct_secded_encoder u_encoder3 (
    .clk         (encoder_clk),
    .segment     (sector_segment[103:78]),
    .inject      (error_sector[3]),
    .inject_mask (error_mask),
    .word        (write_word[127:96]),
    .truncated   (truncated[3])
  );

  assign truncated_bx = write_enable & (|truncated);

  // ==========================================================================
  // Latency buffer SRAMs
  // ==========================================================================

  wire         read_enable;
  wire [8:0]   read_address;
  wire [127:0] read_data;

  clct_sram_512x32 u_sram0 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  clct_sram_512x32 u_sram1 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32])
  );

  clct_sram_512x32 u_sram2 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[95:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[95:64])
  );

  clct_sram_512x32 u_sram3 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[127:96]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:96])
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  wire [8:0] l1a_offset;
  wire [2:0] corrected_words;
  wire [2:0] failed_words;
  wire       dropped_accept;

  clct_readout u_readout (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .l1a             (l1a),
    .input_beat      (input_beat),
    .bx_number       (bx_number),
    .bx_history      (bx_history),
    .l1a_offset      (l1a_offset),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .rdo_data        (rdo_data),
    .rdo_valid       (rdo_valid),
    .rdo_ready       (rdo_ready),
    .corrected_words (corrected_words),
    .failed_words    (failed_words),
    .dropped_accept  (dropped_accept)
  );

  // ==========================================================================
  // APB and configuration
  // ==========================================================================

  wire        request;
  wire        acknowledge;
  wire        clk_reset_flag;
  wire [9:0]  hold_address;
  wire        hold_write;
  wire [31:0] hold_write_data;
  wire [31:0] response_data;
  wire        response_error;

  clct_apb_slave u_apb_slave (
    .pclk            (pclk),
    .rst_n           (pclk_rst_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr[11:2]),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .acknowledge     (acknowledge),
    .clk_reset_flag  (clk_reset_flag),
    .hold_address    (hold_address),
    .hold_write      (hold_write),
    .hold_write_data (hold_write_data),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  clct_config u_config (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .hold_address       (hold_address),
    .hold_write         (hold_write),
    .hold_write_data    (hold_write_data),
    .acknowledge        (acknowledge),
    .reset_flag         (clk_reset_flag),
    .response_data      (response_data),
    .response_error     (response_error),
    .pedestal_valid     (pedestal_valid),
    .pedestal_write     (pedestal_write),
    .pedestal_index     (pedestal_index),
    .pedestal_data      (pedestal_data),
    .pedestal_read_data (pedestal_read_data),
    .sector_enable      (sector_enable),
    .chi2_cut           (chi2_cut),
    .threshold          (threshold),
    .l1a_offset         (l1a_offset),
    .error_mask         (error_mask),
    .error_sector       (error_sector),
    .dup_position       (dup_position),
    .dup_slope          (dup_slope),
    .dup_enable         (dup_enable),
    .write_strobe       (write_enable),
    .truncated_bx       (truncated_bx),
    .corrected_words    (corrected_words),
    .failed_words       (failed_words),
    .dropped_accept     (dropped_accept)
  );

  // ==========================================================================
  // Anode bus stations
  // ==========================================================================

  wire [127:0] anode_middle;

  clct_anode_station u_anode_station1 (
    .clk     (clk),
    .bus_in  (anode_in),
    .bus_out (anode_middle)
  );

  clct_anode_station u_anode_station2 (
    .clk     (clk),
    .bus_in  (anode_middle),
    .bus_out (anode_out)
  );

endmodule
