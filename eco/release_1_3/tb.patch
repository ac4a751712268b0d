--- a/tb/clct_tb.sv
+++ b/tb/clct_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] ADDR_ERR_MASK   = 12'h010;
   localparam logic [11:0] ADDR_ERR_SECTOR = 12'h014;
   localparam logic [11:0] ADDR_APB_STATUS = 12'h018;
+  localparam logic [11:0] ADDR_DUP_WINDOW = 12'h01c;
   localparam logic [11:0] ADDR_THRESHOLD  = 12'h020;
   localparam logic [11:0] ADDR_TRUNCATED  = 12'h040;
   localparam logic [11:0] ADDR_CORRECTED  = 12'h044;
@@ -29,8 +30,9 @@
   localparam logic [11:0] ADDR_PEDESTAL   = 12'h400;
   localparam logic [11:0] ADDR_END        = 12'hfff;
 
-  localparam logic [31:0] ID_VALUE        = 32'hc1c7_0001;
+  localparam logic [31:0] ID_VALUE        = 32'hc1c7_0002;
   localparam int          DEFAULT_OFFSET  = 492;
+  localparam logic [31:0] DEFAULT_WINDOW  = 32'h0001_1018;
 
   localparam logic [1:0] STATUS_CLEAN     = 2'd0;
   localparam logic [1:0] STATUS_CORRECTED = 2'd1;
@@ -144,6 +146,7 @@
   logic [155:0]  case_expect [MAX_BX];
   logic [43:0]   case_config [MAX_CONFIG];
   logic [31:0]   case_count  [1];
+  logic [155:0]  alt_expect  [MAX_BX];
   int            case_length = 0;
   string         case_name   = "";
   string         case_folder = "tests/cases";
@@ -168,6 +171,20 @@
     $display("case %s: %0d BXs", name, case_length);
   endtask
 
+  // Expected outputs of the loaded case's strips under another configuration
+  task automatic load_alternative(input string name);
+    string stem;
+    stem = {case_folder, "/", name};
+    case_count[0] = '0;
+    $readmemh({stem, ".count.hex"}, case_count);
+    if (int'(case_count[0]) != case_length) begin
+      fail($sformatf("case %s: %0d BXs, %s has %0d", name, int'(case_count[0]), case_name, case_length));
+      return;
+    end
+    $readmemh({stem, ".expect.hex"}, alt_expect, 0, case_length - 1);
+    $display("case %s: alternative outputs of %s", name, case_name);
+  endtask
+
   // =========================================================================
   // Stimulus state, shared with the cycle process
   // =========================================================================
@@ -186,8 +203,11 @@
   int  play_index        = 0;
   bit  play_known        = 1'b0;
   bit  play_workload     = 1'b0;
+  bit  play_alternative  = 1'b0;
   logic [1919:0] bx_line   = '0;
   logic [155:0]  bx_expect = '0;
+  logic [51:0]   bx_alt    = '0;
+  bit  bx_dual           = 1'b0;
   bit  bx_known          = 1'b1;
   bit  bx_numbered       = 1'b0;
   bit  bx_workload       = 1'b0;
@@ -229,6 +249,18 @@
   bit          ring_check    [RING];
   bit          ring_workload [RING];
   int          ring_bx_cycle [RING];
+  logic [51:0] ring_alt      [RING];
+  bit          ring_dual     [RING];
+  real         ring_ns       [RING];
+
+  // A BX played with two sets of expected outputs (two DUP_WINDOW values) is
+  // checked against the set in force. While a write of the register is
+  // pending, the first beat that matches only the other set moves the bench
+  // to that set and records its cycle. Set 0 holds the reset value.
+  bit          window_set       = 1'b0;
+  bit          window_target    = 1'b0;
+  bit          window_moving    = 1'b0;
+  int          window_switch_at = -1;
 
   // segments by BX number, for the readout
   logic [103:0] hist_segments [HISTORY];
@@ -397,6 +429,8 @@
         bx_expect = case_expect[play_index];
         bx_known = play_known;
         bx_workload = play_workload;
+        bx_alt = alt_expect[play_index][155:104];
+        bx_dual = play_alternative;
         play_index = (play_index + 1 >= case_length) ? 0 : play_index + 1;
         play_left--;
       end else begin
@@ -404,6 +438,8 @@
         bx_expect = '0;
         bx_known = 1'b1;
         bx_workload = 1'b0;
+        bx_alt = '0;
+        bx_dual = 1'b0;
       end
       strip_charge = bx_line[959:0];
 
@@ -470,6 +506,9 @@
     ring_check[index] = bx_numbered && bx_known;
     ring_workload[index] = bx_workload;
     ring_bx_cycle[index] = bx_cycle;
+    ring_alt[index] = bx_alt;
+    ring_dual[index] = bx_dual;
+    ring_ns[index] = $realtime;
 
     case (ready_mode)
       0:       rdo_ready = 1'b1;
@@ -502,6 +541,8 @@
     forced_drops = 0;
     truncated_bxs = 0;
     all_known = 1'b1;
+    window_set = 1'b0;
+    window_moving = 1'b0;
     if (trigger_latency < 0)
       first_nonzero = -1;
   end
@@ -516,8 +557,14 @@
   logic [26:0] observed       [RING];
   bit          observed_reset [RING];
 
+  function automatic logic [25:0] beat_of(input logic [51:0] pair, input bit beat_number);
+    return beat_number ? pair[51:26] : pair[25:0];
+  endfunction
+
   function automatic void check_trigger(input int at);
     int          index;
+    logic [51:0] pair;
+    logic [51:0] other;
     logic [25:0] expected;
     bit          expected_beat;
     logic [26:0] seen;
@@ -528,8 +575,20 @@
     if (!ring_check[index] || ring_bx_cycle[index] <= assert_cycle)
       return;
     expected_beat = ring_beat[index];
-    expected = expected_beat ? ring_pair[index][51:26] : ring_pair[index][25:0];
     seen = observed[at % RING];
+    pair = ring_pair[index];
+    if (ring_dual[index]) begin
+      pair = window_set ? ring_alt[index] : ring_pair[index];
+      other = window_target ? ring_alt[index] : ring_pair[index];
+      if (window_moving && seen === {expected_beat, beat_of(other, expected_beat)}
+          && seen !== {expected_beat, beat_of(pair, expected_beat)}) begin
+        window_set = window_target;
+        window_moving = 1'b0;
+        window_switch_at = at;
+        pair = other;
+      end
+    end
+    expected = beat_of(pair, expected_beat);
     trigger_checked++;
     if (seen !== {expected_beat, expected}) begin
       fail($sformatf("trigger link %h beat %b, expected %h beat %b for the BX of cycle %0d",
@@ -644,6 +703,8 @@
   int          apb_expect        = 0;
   bit          apb_compare       = 1'b0;
   logic [31:0] apb_expected      = '0;
+  real         apb_setup_ns      = 0.0;
+  real         apb_ready_ns      = 0.0;
 
   // One process runs every access, so the bench builds one copy of it.
   // It drives at the falling edge and samples three quarters into the
@@ -664,6 +725,7 @@
       end else begin
         psel = 1'b1;
         penable = 1'b0;
+        apb_setup_ns = $realtime;
         pwrite = apb_write_request;
         paddr = apb_address;
         pwdata = apb_write_request ? apb_data : $urandom;
@@ -697,6 +759,7 @@
           end
         end
         if (!apb_aborted) begin
+          apb_ready_ns = $realtime;
           apb_read_data = prdata;
           apb_error = pslverr;
           @(negedge pclk);
@@ -1448,6 +1511,7 @@
     apb_check(ADDR_L1A_OFFSET, DEFAULT_OFFSET);
     apb_check(ADDR_ERR_MASK, 0);
     apb_check(ADDR_ERR_SECTOR, 0);
+    apb_check(ADDR_DUP_WINDOW, DEFAULT_WINDOW);
     for (int layer = 0; layer < 6; layer++)
       apb_check(ADDR_THRESHOLD + 12'(4 * layer), 16);
     for (int counter = 0; counter < 4; counter++)
@@ -1461,10 +1525,13 @@
   endfunction
 
   task automatic run_registers();
-    logic [11:0] unmapped [10] = '{12'h01c, 12'h038, 12'h03c, 12'h050, 12'h07c,
+    logic [11:0] unmapped [10] = '{12'h81c, 12'h038, 12'h03c, 12'h050, 12'h07c,
                                    12'h100, 12'h3fc, 12'h700, 12'h800, 12'hffc};
     int          layer_edges [12] = '{0, 31, 32, 63, 64, 95, 96, 127, 128, 159, 160, 191};
     logic [31:0] data;
+    bit          error;
+    bit          aborted;
+    int          waits;
 
     start_up();
 
@@ -1486,6 +1553,12 @@
     apb_check(ADDR_L1A_OFFSET, 32'h1f3);
     apb_write(ADDR_ERR_MASK, 32'hdead_beef);
     apb_check(ADDR_ERR_MASK, 32'hdead_beef);
+    apb_write(ADDR_DUP_WINDOW, 32'hffff_ffff);
+    apb_check(ADDR_DUP_WINDOW, 32'h0001_3f3f);
+    apb_write(ADDR_DUP_WINDOW, 32'hfffe_c0c0);
+    apb_check(ADDR_DUP_WINDOW, 32'h0);
+    apb_write(ADDR_DUP_WINDOW, 32'h5a5f_e4e5);
+    apb_check(ADDR_DUP_WINDOW, 32'h0001_2425);
     for (int layer = 0; layer < 6; layer++)
       apb_write(ADDR_THRESHOLD + 12'(4 * layer), 32'hffff_fc00 | (32'd100 + 32'(layer * 97)));
     for (int layer = 0; layer < 6; layer++)
@@ -1511,6 +1584,7 @@
     apb_write(ADDR_CHI2_CUT | 12'h3, 32'h3c);
     apb_check(ADDR_CHI2_CUT, 32'h3c);
     apb_check(ADDR_L1A_OFFSET | 12'h1, 32'h1f3);
+    apb_check(ADDR_DUP_WINDOW | 12'h2, 32'h0001_2425);
 
     // L1A_OFFSET outside 2 to 511 is refused and changes nothing
     apb_write(ADDR_L1A_OFFSET, 0, 1'b1);
@@ -1534,6 +1608,7 @@
     end
     apb_check(ADDR_CHI2_CUT, 32'h3c);
     apb_check(ADDR_ENABLE, 32'h5);
+    apb_check(ADDR_DUP_WINDOW, 32'h0001_2425);
 
     // counters clear on any write
     for (int counter = 0; counter < 4; counter++) begin
@@ -1541,14 +1616,21 @@
       apb_check(ADDR_TRUNCATED + 12'(4 * counter), 0);
     end
 
-    // rst_n restores every clk-domain default, presetn keeps them
+    // rst_n restores every clk-domain default, presetn keeps them. Each
+    // reset is followed by a DUP_WINDOW access in its first cycle.
     @(negedge pclk);
     presetn = 1'b0;
     repeat (3) @(negedge pclk);
     presetn = 1'b1;
+    apb_now = 1'b1;
+    apb_access(1'b0, ADDR_DUP_WINDOW, '0, data, error, aborted, waits);
+    if (aborted || error || data !== 32'h0001_2425 || waits < 3)
+      fail($sformatf("DUP_WINDOW read in the first cycle after presetn: %08h, pslverr %b, %0d wait states",
+                     data, error, waits));
     apb_check(ADDR_CHI2_CUT, 32'h3c);
     apb_check(ADDR_PEDESTAL + 12'(4 * 191), 32'(pedestal_pattern(191)));
     clk_reset_pulse(10, 1);
+    apb_write(ADDR_DUP_WINDOW, 32'h0000_0505, 1'b1);
     wait_clk_side();
     check_defaults();
 
@@ -1561,6 +1643,104 @@
     end
   endtask
 
+  // --- DUP_WINDOW: its cases, writes in mid-traffic, each reset alone ------
+  task automatic window_write(input logic [31:0] value, input bit target);
+    real request_ns;
+    real late_ns;
+    real early_ns;
+
+    window_target = target;
+    window_moving = 1'b1;
+    apb_write(ADDR_DUP_WINDOW, value);
+    request_ns = apb_setup_ns + pclk_period / 2.0;
+    wait_cycles(trigger_latency + 8);
+    if (window_moving) begin
+      fail($sformatf("DUP_WINDOW %08h: no BX was sorted with it", value));
+      window_moving = 1'b0;
+      return;
+    end
+
+    // The second segment sent in cycle N was sorted with the value held in
+    // cycle N - 2, and the one before it with that of cycle N - 4, so the
+    // register changed at the clk edge in cycle N - 4 or N - 3. That edge
+    // must follow the request's two synchronizer flops and the execute cycle,
+    // and precede the acknowledge's two synchronizer flops on the pclk side.
+    early_ns = ring_ns[(window_switch_at - 4) % RING] + clk_period / 2.0;
+    late_ns = ring_ns[(window_switch_at - 3) % RING] + clk_period / 2.0;
+    $display("DUP_WINDOW %08h: new second segment in cycle %0d, edge %0.1f or %0.1f clk and pready %0.1f clk after the request",
+             value, window_switch_at, (early_ns - request_ns) / clk_period,
+             (late_ns - request_ns) / clk_period, (apb_ready_ns - request_ns) / clk_period);
+    if (late_ns < request_ns + 2.0 * clk_period)
+      fail($sformatf("DUP_WINDOW %08h used before the request was executed", value));
+    if (early_ns > apb_ready_ns - 2.0 * pclk_period)
+      fail($sformatf("DUP_WINDOW %08h used only after the acknowledge", value));
+    apb_check(ADDR_DUP_WINDOW, value);
+  endtask
+
+  task automatic run_dup_window();
+    logic [31:0] narrow;
+    logic [31:0] data;
+    bit          error;
+    bit          aborted;
+    int          waits;
+
+    run_cases("window_half_strip,window_narrow,window_apart,window_wide,window_slope,window_off");
+    clk_reset_pulse(4, 0);
+    wait_clk_side();
+
+    // the same strips with the reset window (set 0) and a narrow one (set 1)
+    load_case("window_narrow");
+    narrow = case_config[0][31:0];
+    load_case("window_half_strip");
+    load_alternative("window_narrow");
+    apply_config();
+    accept_pct = 30;
+    accept_gap = 3;
+    play_alternative = 1'b1;
+    play(1 << 30);
+    wait_bx(40);
+
+    // narrow and reset windows in turn, ending narrow
+    for (int write = 0; write < 5; write++) begin
+      window_write((write % 2 == 0) ? narrow : DEFAULT_WINDOW, write % 2 == 0);
+      wait_cycles(2 * write + 1);
+    end
+
+    // presetn alone: the narrow window stays in use
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    presetn = 1'b1;
+    apb_now = 1'b1;
+    apb_access(1'b0, ADDR_DUP_WINDOW, '0, data, error, aborted, waits);
+    if (aborted || error || data !== narrow || waits < 3)
+      fail($sformatf("DUP_WINDOW read in the first cycle after presetn: %08h, pslverr %b, %0d wait states",
+                     data, error, waits));
+    wait_bx(30);
+
+    // rst_n alone: the reset window from the first BX after the release, and
+    // writes refused during the reset and in its first cycle
+    @(cycle_done);
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    repeat (2) @(negedge pclk);
+    apb_write(ADDR_DUP_WINDOW, narrow, 1'b1);
+    wait_cycles(6);
+    release_clk_reset(1);
+    apb_write(ADDR_DUP_WINDOW, narrow, 1'b1);
+    wait_clk_side();
+    apb_check(ADDR_DUP_WINDOW, DEFAULT_WINDOW);
+    apb_check(ADDR_APB_STATUS, 32'h1);
+    apb_write(ADDR_APB_STATUS, 32'h1);
+    wait_bx(30);
+    window_write(narrow, 1'b1);
+    wait_bx(30);
+
+    drain();
+    check_counters();
+    play_alternative = 1'b0;
+  endtask
+
   // --- anode latency through resets ---------------------------------------
   task automatic run_anode_reset();
     start_up();
@@ -1676,6 +1856,7 @@
       "secded":          run_secded();
       "registers":       run_registers();
       "anode_reset":     run_anode_reset();
+      "dup_window":      run_dup_window();
       "l1a_beat":        run_l1a_beat();
       default:           fail({"unknown test ", test});
     endcase
