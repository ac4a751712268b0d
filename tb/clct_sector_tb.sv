// ===========================================================================
// clct_sector_tb.sv : self-checking testbench of the sector partition
// ===========================================================================

`timescale 1ns/1ps

module clct_sector_tb;

  // =========================================================================
  // Sizes
  // =========================================================================

  localparam int MAX_BX     = 1024;
  localparam int RING       = 64;
  localparam int LATENCY    = 16;
  localparam int MAX_ERRORS = 40;

  // =========================================================================
  // Ports
  // =========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [299:0] sec_strip     = '0;
  logic         sec_beat      = 1'b0;
  logic [59:0]  sec_threshold = '0;
  logic [7:0]   sec_chi2_cut  = '0;
  logic         sec_enable    = 1'b0;
  logic [1:0]   sec_index     = '0;
  wire  [25:0]  sec_segment;
  logic         sec_scan_en   = 1'b0;
  logic         sec_test_mode = 1'b0;
  logic [3:0]   sec_scan_in   = '0;
  wire  [3:0]   sec_scan_out;

  clct_sector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sec_strip     (sec_strip),
    .sec_beat      (sec_beat),
    .sec_threshold (sec_threshold),
    .sec_chi2_cut  (sec_chi2_cut),
    .sec_enable    (sec_enable),
    .sec_index     (sec_index),
    .sec_segment   (sec_segment),
    .sec_scan_en   (sec_scan_en),
    .sec_test_mode (sec_test_mode),
    .sec_scan_in   (sec_scan_in),
    .sec_scan_out  (sec_scan_out)
  );

  // =========================================================================
  // Clock
  // =========================================================================

  real clk_period = 12.475;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.475;
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  // =========================================================================
  // Error reporting
  // =========================================================================

  int errors      = 0;
  int cycle       = 0;
  int error_lines = MAX_ERRORS;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_lines)
      $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  // setup lines: BX count, thresholds, chi-square cut, enable, index
  logic [599:0] case_strips [MAX_BX];
  logic [25:0]  case_expect [MAX_BX];
  logic [63:0]  case_setup  [5];
  int           case_length = 0;
  string        case_name   = "";
  string        case_folder = "tests/cases";

  task automatic load_case(input string name);
    string stem;
    stem = {case_folder, "/", name};
    case_setup[0] = '0;
    $readmemh({stem, ".setup.hex"}, case_setup);
    if (case_setup[0] < 1 || case_setup[0] > MAX_BX) begin
      fail($sformatf("case %s: bad BX count %0d", name, case_setup[0]));
      case_length = 0;
      return;
    end
    case_length = int'(case_setup[0]);
    $readmemh({stem, ".strips.hex"}, case_strips, 0, case_length - 1);
    $readmemh({stem, ".expect.hex"}, case_expect, 0, case_length - 1);
    case_name = name;
    $display("case %s: %0d BXs, index %0d, enable %0d", name, case_length, case_setup[4][1:0],
             case_setup[3][0]);
  endtask

  // The settings are registered with the strips and carry no BX tag, so
  // they are changed only while rst_n is low.
  task automatic apply_setup();
    if (rst_n)
      fail("settings changed outside a reset");
    sec_threshold = case_setup[1][59:0];
    sec_chi2_cut  = case_setup[2][7:0];
    sec_enable    = case_setup[3][0];
    sec_index     = case_setup[4][1:0];
  endtask

  // =========================================================================
  // Strips, one beat per clock
  // =========================================================================

  bit           beat       = 1'b1;
  event         cycle_done;
  int           play_left  = 0;
  int           play_index = 0;
  logic [599:0] bx_line    = '0;
  logic [25:0]  bx_segment = '0;
  int           bx_number  = -1;

  // what each cycle drove, by cycle
  logic [25:0]  driven_segment [RING] = '{default: '0};
  int           driven_number  [RING] = '{default: -1};
  bit           driven_beat    [RING] = '{default: 1'b1};

  always @(negedge clk) begin : drive
    int index;

    cycle = cycle + 1;
    beat = ~beat;
    if (!beat) begin
      if (play_left > 0) begin
        bx_line = case_strips[play_index];
        bx_segment = case_expect[play_index];
        bx_number = play_index;
        play_index = (play_index + 1 >= case_length) ? 0 : play_index + 1;
        play_left--;
      end else begin
        bx_line = '0;
        bx_segment = '0;
        bx_number = -1;
      end
    end
    sec_strip = beat ? bx_line[599:300] : bx_line[299:0];
    sec_beat = beat;

    index = cycle % RING;
    driven_segment[index] = bx_segment;
    driven_number[index] = bx_number;
    driven_beat[index] = beat;
    -> cycle_done;
  end

  // =========================================================================
  // Expected segment of every cycle
  // =========================================================================

  // A beat driven in a cycle is taken at that cycle's rising edge. Without
  // test mode the second edge with rst_n high releases the partition and
  // beats count from the edge after it; in test mode from the first.
  logic [25:0] expected        [RING] = '{default: '0};
  int          expected_number [RING] = '{default: -1};
  bit          expected_last   [RING] = '{default: 1'b0};
  bit          edge_counts     [RING] = '{default: 1'b0};
  int          high_edges      = 0;

  always @(posedge clk) begin : edges
    int now;
    int earlier;
    int slot;
    bit counts;

    now = cycle;
    earlier = (now + RING - 1) % RING;
    if (rst_n)
      high_edges++;
    else
      high_edges = 0;
    counts = rst_n && (high_edges >= (sec_test_mode ? 1 : 3));
    edge_counts[now % RING] = counts;

    slot = (now + LATENCY + 1) % RING;
    expected[slot] = '0;
    expected_number[slot] = -1;
    expected_last[slot] = 1'b0;

    // beat 1 taken now and beat 0 at the edge before, both counting
    if (driven_beat[now % RING] && counts && !driven_beat[earlier] && edge_counts[earlier]) begin
      slot = (now + LATENCY - 1) % RING;
      expected[slot] = driven_segment[earlier];
      expected_number[slot] = driven_number[earlier];
      slot = (now + LATENCY) % RING;
      expected[slot] = driven_segment[earlier];
      expected_number[slot] = driven_number[earlier];
      expected_last[slot] = 1'b1;
    end
  end

  // Nothing taken before a reset may come out after it
  always @(negedge rst_n) begin : reset_fall
    high_edges = 0;
    for (int i = 0; i < RING; i++) begin
      expected[i] = '0;
      expected_number[i] = -1;
      expected_last[i] = 1'b0;
      edge_counts[i] = 1'b0;
    end
  end

  // =========================================================================
  // Monitor, sampled late in each cycle
  // =========================================================================

  int checked_bxs    = 0;
  int live_cycles    = 0;
  int valid_bxs      = 0;
  int truncated_bxs  = 0;

  function automatic string describe(input int slot);
    if (expected_number[slot] < 0)
      return "no BX";
    return $sformatf("BX %0d of %s", expected_number[slot], case_name);
  endfunction

  always @(negedge clk) begin : monitor
    int slot;

    #(clk_period / 4.0);
    slot = cycle % RING;
    if (!rst_n) begin
      if (sec_segment !== '0)
        fail($sformatf("sec_segment %07h while rst_n is low", sec_segment));
    end else if (sec_segment !== expected[slot]) begin
      fail($sformatf("sec_segment %07h, expected %07h (%s)", sec_segment, expected[slot],
                     describe(slot)));
    end else begin
      if (expected[slot] != '0)
        live_cycles++;
      if (expected_last[slot] && expected_number[slot] >= 0) begin
        checked_bxs++;
        valid_bxs += int'(expected[slot][25]);
        truncated_bxs += int'(expected[slot][0]);
      end
    end
  end

  // =========================================================================
  // Common steps
  // =========================================================================

  int resets     = 0;
  int live_falls = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic play(input int count);
    play_index = 0;
    play_left = count;
  endtask

  task automatic wait_play();
    while (play_left > 0)
      @(cycle_done);
  endtask

  // sec_segment must clear as rst_n falls, well before the next clk edge
  task automatic check_fall(input logic [25:0] held);
    resets++;
    #0.05;
    if (sec_segment !== '0)
      fail($sformatf("sec_segment %07h 50 ps after rst_n fell, %07h before", sec_segment, held));
    else if (held != '0)
      live_falls++;
  endtask

  // rst_n falls a fraction of a cycle after the falling clk edge (the rising
  // edge is at one half)
  task automatic assert_reset(input real phase);
    logic [25:0] held;
    @(cycle_done);
    #(clk_period * phase);
    held = sec_segment;
    rst_n = 1'b0;
    check_fall(held);
  endtask

  // a pulse that no rising clk edge sees low
  task automatic glitch_reset(input real fall, input real rise);
    logic [25:0] held;
    @(cycle_done);
    #(clk_period * fall);
    held = sec_segment;
    rst_n = 1'b0;
    check_fall(held);
    #(clk_period * (rise - fall) - 0.05);
    rst_n = 1'b1;
  endtask

  // rst_n rises at a falling clk edge. The first edge whose beat counts is
  // that cycle's in test mode and two cycles later without it, so in both
  // it takes the beat of this cycle. first_beat picks that beat.
  task automatic release_reset(input int first_beat);
    forever begin
      @(cycle_done);
      if (first_beat < 0 || int'(beat) == first_beat) begin
        rst_n = 1'b1;
        return;
      end
    end
  endtask

  task automatic start_up(input string name);
    load_case(name);
    wait_cycles(3);
    apply_setup();
    wait_cycles(3);
    release_reset(-1);
    wait_cycles(4);
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // --- model cases, one after another ---------------------------------------
  task automatic run_cases(input string list);
    string names [$];
    int    start;
    int    done;

    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (names.size() == 0)
      fail("no cases named");

    foreach (names[n]) begin
      if (n > 0)
        assert_reset(0.3);
      load_case(names[n]);
      wait_cycles(3);
      apply_setup();
      wait_cycles(2);
      release_reset(n % 2);
      wait_cycles(3);

      done = checked_bxs;
      play(case_length);
      wait_play();
      wait_cycles(LATENCY + 6);
      if (checked_bxs - done != case_length)
        fail($sformatf("%0d of %0d BXs of %s checked", checked_bxs - done, case_length, names[n]));
    end
  endtask

  // --- sec_segment clears as rst_n falls, at every phase of the clock ------
  task automatic run_reset_fall();
    real phases  [6] = '{0.05, 0.3, 0.45, 0.55, 0.7, 0.95};
    int  lengths [3] = '{0, 1, 4};

    start_up("sector_steady");
    play(1 << 30);
    wait_cycles(2 * LATENCY + 8);

    foreach (phases[p]) begin
      foreach (lengths[l]) begin
        assert_reset(phases[p]);
        wait_cycles(lengths[l]);
        release_reset((p + l) % 2);
        wait_cycles(2 * LATENCY + 8);
      end
    end

    // pulses between two rising edges, one across a falling edge
    glitch_reset(0.05, 0.45);
    wait_cycles(2 * LATENCY + 8);
    glitch_reset(0.55, 0.95);
    wait_cycles(2 * LATENCY + 8);
    glitch_reset(0.6, 1.4);
    wait_cycles(2 * LATENCY + 8);

    if (live_falls != resets)
      fail($sformatf("a segment was on the port at only %0d of %0d falls of rst_n", live_falls, resets));
  endtask

  // --- release edge, both beats, one track in every BX ----------------------
  task automatic run_release();
    int lengths [4] = '{1, 2, 5, 40};

    start_up("sector_steady");
    play(1 << 30);
    wait_cycles(2 * LATENCY + 8);

    foreach (lengths[l]) begin
      for (int first_beat = 0; first_beat < 2; first_beat++) begin
        assert_reset(0.2 + 0.2 * first_beat);
        wait_cycles(lengths[l]);
        release_reset(first_beat);
        wait_cycles(2 * LATENCY + 8);
      end
    end
  endtask

  // --- the same with the synchronizer bypassed ------------------------------
  task automatic run_test_mode();
    int lengths [3] = '{1, 3, 12};

    start_up("sector_steady");
    play(1 << 30);
    wait_cycles(2 * LATENCY + 8);

    foreach (lengths[l]) begin
      for (int first_beat = 0; first_beat < 2; first_beat++) begin
        assert_reset(0.3);
        sec_test_mode = 1'b1;
        wait_cycles(lengths[l]);
        release_reset(first_beat);
        wait_cycles(2 * LATENCY + 8);
      end
    end
    glitch_reset(0.55, 0.95);
    wait_cycles(2 * LATENCY + 8);

    // busy traffic in test mode, then back to the synchronizer
    assert_reset(0.3);
    load_case("sector_combinations");
    apply_setup();
    play(1 << 30);
    wait_cycles(2);
    release_reset(1);
    wait_cycles(200);
    for (int first_beat = 0; first_beat < 2; first_beat++) begin
      assert_reset(0.3);
      sec_test_mode = 1'b0;
      wait_cycles(3);
      release_reset(first_beat);
      wait_cycles(2 * LATENCY + 8);
    end
  endtask

  // --- rst_n in mid-traffic after long activity, a BX right at release -----
  task automatic run_traffic_reset();
    int lengths [6] = '{1, 6, 2, 20, 3, 1};

    start_up("sector_combinations");
    play(1 << 30);
    wait_cycles(600);

    foreach (lengths[k]) begin
      assert_reset(0.15 + 0.13 * k);
      wait_cycles(lengths[k]);
      load_case((k % 2 == 0) ? "sector_steady" : "sector_combinations");
      apply_setup();
      play(1 << 30);
      release_reset((k / 2) % 2);
      wait_cycles((k % 2 == 0) ? 60 : 400);
    end
  endtask

  // --- workload: sustained sector traffic ----------------------------------
  task automatic run_workload();
    real start_ns;
    real end_ns;
    int  start_cycle;
    int  span;

    start_up("sector_workload");
    start_ns = $realtime;
    start_cycle = cycle;
    play(case_length);
    wait_play();
    wait_cycles(LATENCY + 6);
    end_ns = $realtime;
    span = cycle - start_cycle;

    if (checked_bxs != case_length)
      fail($sformatf("%0d of %0d workload BXs checked", checked_bxs, case_length));
    $display("FIGURE bx_per_kcycle %0d", (checked_bxs * 1000) / span);
    $display("FIGURE segments_per_kcycle %0d", (valid_bxs * 1000) / span);
    $display("FIGURE truncated_per_kcycle %0d", (truncated_bxs * 1000) / span);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin : main
    string test;
    string list;
    real   limit_us;

    if (!$value$plusargs("test=%s", test))
      test = "cases";
    void'($value$plusargs("case_folder=%s", case_folder));
    void'($value$plusargs("error_lines=%d", error_lines));
    if (!$value$plusargs("timeout_us=%f", limit_us))
      limit_us = 1000.0;

    fork
      begin
        #(limit_us * 1000.0);
        $display("watchdog: %s still running after %0.0f us", test, limit_us);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    case (test)
      "cases": begin
        if (!$value$plusargs("cases=%s", list))
          list = {"sector_tracks,sector_combinations,sector_ranks,sector_roads,sector_closer,",
                  "sector_settings,sector_disabled,sector_steady"};
        run_cases(list);
      end
      "workload":      run_workload();
      "reset_fall":    run_reset_fall();
      "release":       run_release();
      "test_mode":     run_test_mode();
      "traffic_reset": run_traffic_reset();
      default:         fail({"unknown test ", test});
    endcase

    wait_cycles(LATENCY + 4);
    if (checked_bxs == 0 || live_cycles == 0)
      fail("no segment was checked");
    $display("%s: %0d BXs and %0d cycles with a segment checked, %0d resets", test, checked_bxs,
             live_cycles, resets);
    $display("FIGURE cycles %0d", cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
