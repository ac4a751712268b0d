# ==============================================================================
# check_floorplan.bad.def
# Sector-like layout that breaks the floorplan targets
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clct_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23920 19040 ) ;
ROW ROW_0 unithd 0 0 N DO 52 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 0 0 ) N ;
    - second sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 9660 0 ) N ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + FIXED ( 0 0 ) N ;
    - spare_0_inv_1 sky130_fd_sc_hd__inv_2 + FIXED ( 1840 0 ) N ;
    - spare_0_nand2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 3680 0 ) N ;
    - spare_0_nand2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( 6440 0 ) N ;
    - spare_0_nor2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 9660 0 ) N ;
    - spare_0_mux2_0 sky130_fd_sc_hd__mux2_1 + FIXED ( 12420 0 ) N ;
    - spare_0_a21oi_0 sky130_fd_sc_hd__a21oi_1 + FIXED ( 17020 0 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + FIXED ( 19320 0 ) N ;
    - spare_0_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 2070 245 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 11730 245 ) N ;
    - sec_strip[0] + NET sec_strip[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 10350 18795 ) N ;
    - sec_strip[10] + NET sec_strip[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 4370 245 ) N ;
    - sec_scan_in[0] + NET sec_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 2070 18795 ) N ;
    - sec_scan_out[0] + NET sec_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + FIXED ( 20010 18240 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met4 ( -800 -9000 ) ( 800 9000 ) + FIXED ( 6000 9520 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER met4 ( -800 -9000 ) ( 800 9000 ) + FIXED ( 18000 9520 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - sec_strip[0] ( PIN sec_strip[0] ) ( first D ) + USE SIGNAL ;
    - sec_strip[10] ( PIN sec_strip[10] ) ( second D ) + USE SIGNAL ;
    - sec_scan_in[0] ( PIN sec_scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - chain ( first Q ) ( second SCD ) + USE SIGNAL ;
    - sec_scan_out[0] ( PIN sec_scan_out[0] ) ( second Q ) + USE SIGNAL ;
END NETS
END DESIGN
