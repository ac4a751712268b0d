// ============================================================================
// cut_units.v : unchanged units read as black boxes
// ============================================================================

// Their inputs become compared outputs of the proof and their outputs free
// inputs that both copies share.
(* blackbox *)
module clct_sector (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [299:0] sec_strip,
  input  wire         sec_beat,
  input  wire [59:0]  sec_threshold,
  input  wire [7:0]   sec_chi2_cut,
  input  wire         sec_enable,
  input  wire [1:0]   sec_index,
  output wire [25:0]  sec_segment,
  input  wire         sec_scan_en,
  input  wire         sec_test_mode,
  input  wire [3:0]   sec_scan_in,
  output wire [3:0]   sec_scan_out
);
endmodule

(* blackbox *)
module clct_sorter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [103:0] sector_segment,
  input  wire         sector_beat,
  input  wire [5:0]   dup_position,
  input  wire [5:0]   dup_slope,
  input  wire         dup_enable,
  output wire [25:0]  best,
  output wire [25:0]  second,
  output wire         beat
);
endmodule

(* blackbox *)
module clct_apb_slave (
  input  wire        pclk,
  input  wire        rst_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [9:0]  paddr,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,
  output wire        request,
  input  wire        acknowledge,
  input  wire        clk_reset_flag,
  output wire [9:0]  hold_address,
  output wire        hold_write,
  output wire [31:0] hold_write_data,
  input  wire [31:0] response_data,
  input  wire        response_error
);
endmodule

(* blackbox *)
module clct_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);
endmodule
