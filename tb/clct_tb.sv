// ===========================================================================
// clct_tb.sv : self-checking testbench of the segment finder
// ===========================================================================

module clct_tb;

  // =========================================================================
  // Sizes and register map
  // =========================================================================

  localparam int MAX_BX     = 4096;
  localparam int MAX_CONFIG = 1024;
  localparam int RING       = 256;
  localparam int HISTORY    = 1024;
  localparam int MAX_ERRORS = 40;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_ENABLE     = 12'h004;
  localparam logic [11:0] ADDR_CHI2_CUT   = 12'h008;
  localparam logic [11:0] ADDR_L1A_OFFSET = 12'h00c;
  localparam logic [11:0] ADDR_ERR_MASK   = 12'h010;
  localparam logic [11:0] ADDR_ERR_SECTOR = 12'h014;
  localparam logic [11:0] ADDR_APB_STATUS = 12'h018;
  localparam logic [11:0] ADDR_DUP_WINDOW = 12'h01c;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h020;
  localparam logic [11:0] ADDR_TRUNCATED  = 12'h040;
  localparam logic [11:0] ADDR_CORRECTED  = 12'h044;
  localparam logic [11:0] ADDR_FAILED     = 12'h048;
  localparam logic [11:0] ADDR_DROPPED    = 12'h04c;
  localparam logic [11:0] ADDR_PEDESTAL   = 12'h400;
  localparam logic [11:0] ADDR_END        = 12'hfff;

  localparam logic [31:0] ID_VALUE        = 32'hc1c7_0002;
  localparam int          DEFAULT_OFFSET  = 492;
  localparam logic [31:0] DEFAULT_WINDOW  = 32'h0001_1018;

  localparam logic [1:0] STATUS_CLEAN     = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_FAILED    = 2'd2;
  localparam logic [1:0] STATUS_NO_DATA   = 2'd3;

  // =========================================================================
  // Ports
  // =========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic [959:0] strip_charge = '0;
  logic         strip_beat   = 1'b0;
  logic         l1a          = 1'b0;
  logic         pclk         = 1'b0;
  logic         presetn      = 1'b0;
  logic         psel         = 1'b0;
  logic         penable      = 1'b0;
  logic         pwrite       = 1'b0;
  logic [11:0]  paddr        = '0;
  logic [31:0]  pwdata       = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [25:0]  trig_data;
  wire          trig_beat;
  wire  [31:0]  rdo_data;
  wire          rdo_valid;
  logic         rdo_ready    = 1'b1;
  logic [127:0] anode_in     = '0;
  wire  [127:0] anode_out;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [20:0]  scan_in      = '0;
  wire  [20:0]  scan_out;

  clct dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .strip_charge (strip_charge),
    .strip_beat   (strip_beat),
    .l1a          (l1a),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .trig_data    (trig_data),
    .trig_beat    (trig_beat),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (rdo_ready),
    .anode_in     (anode_in),
    .anode_out    (anode_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  real clk_period  = 12.475;
  real pclk_period = 50.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.475;
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  // Start pclk off the clk grid so that the two never share an edge at time 0
  initial begin
    #3.1;
    forever begin
      #(pclk_period / 2.0) pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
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

  logic [1919:0] case_strips [MAX_BX];
  logic [155:0]  case_expect [MAX_BX];
  logic [43:0]   case_config [MAX_CONFIG];
  logic [31:0]   case_count  [1];
  logic [155:0]  alt_expect  [MAX_BX];
  int            case_length = 0;
  string         case_name   = "";
  string         case_folder = "tests/cases";

  task automatic load_case(input string name);
    string stem;
    stem = {case_folder, "/", name};
    case_count[0] = '0;
    for (int i = 0; i < MAX_CONFIG; i++)
      case_config[i] = {ADDR_END, 32'h0};
    $readmemh({stem, ".count.hex"}, case_count);
    case_length = int'(case_count[0]);
    if (case_length < 1 || case_length > MAX_BX) begin
      fail($sformatf("case %s: bad BX count %0d", name, case_length));
      case_length = 0;
      return;
    end
    $readmemh({stem, ".strips.hex"}, case_strips, 0, case_length - 1);
    $readmemh({stem, ".expect.hex"}, case_expect, 0, case_length - 1);
    $readmemh({stem, ".config.hex"}, case_config);
    case_name = name;
    $display("case %s: %0d BXs", name, case_length);
  endtask

  // Expected outputs of the loaded case's strips under another configuration
  task automatic load_alternative(input string name);
    string stem;
    stem = {case_folder, "/", name};
    case_count[0] = '0;
    $readmemh({stem, ".count.hex"}, case_count);
    if (int'(case_count[0]) != case_length) begin
      fail($sformatf("case %s: %0d BXs, %s has %0d", name, int'(case_count[0]), case_name, case_length));
      return;
    end
    $readmemh({stem, ".expect.hex"}, alt_expect, 0, case_length - 1);
    $display("case %s: alternative outputs of %s", name, case_name);
  endtask

  // =========================================================================
  // Stimulus state, shared with the cycle process
  // =========================================================================

  bit   beat             = 1'b1;
  event cycle_done;

  // clk reset
  bit  release_request   = 1'b0;
  int  release_beat      = -1;
  int  release_cycle     = -1000;
  int  assert_cycle      = -1;

  // playback
  int  play_left         = 0;
  int  play_index        = 0;
  bit  play_known        = 1'b0;
  bit  play_workload     = 1'b0;
  bit  play_alternative  = 1'b0;
  logic [1919:0] bx_line   = '0;
  logic [155:0]  bx_expect = '0;
  logic [51:0]   bx_alt    = '0;
  bit  bx_dual           = 1'b0;
  bit  bx_known          = 1'b1;
  bit  bx_numbered       = 1'b0;
  bit  bx_workload       = 1'b0;
  int  bx_cycle          = 0;

  // BX numbers since reset
  int  bx_count          = 0;
  int  bx_now            = -1;
  bit  all_known         = 1'b1;
  int  truncated_bxs       = 0;

  // L1 accepts
  int  accept_pct        = 0;
  int  accept_gap        = 3;
  int  accept_since      = 100;
  int  accept_lo         = 0;
  int  accept_hi         = 0;
  int  accept_step       = 1;
  bit  accept_beat0      = 1'b0;
  bit  accept_beat1      = 1'b0;
  bit  accept_whole_bx   = 1'b0;
  bit  accept_at_release = 1'b0;
  int  accept_count      = 0;
  int  cur_offset        = DEFAULT_OFFSET;
  bit  offset_unsure     = 1'b0;
  bit  drop_allowed      = 1'b0;
  int  burst_data_left   = -1;

  // readout sink
  int  ready_mode        = 0;
  int  ready_pct         = 50;

  // anode bus
  logic [127:0] anode_ring [RING];

  // trigger expectations, by cycle
  logic [51:0] ring_pair     [RING];
  bit          ring_beat     [RING];
  bit          ring_check    [RING];
  bit          ring_workload [RING];
  int          ring_bx_cycle [RING];
  logic [51:0] ring_alt      [RING];
  bit          ring_dual     [RING];
  real         ring_ns       [RING];

  // A BX played with two sets of expected outputs (two DUP_WINDOW values) is
  // checked against the set in force. While a write of the register is
  // pending, the first beat that matches only the other set moves the bench
  // to that set and records its cycle. Set 0 holds the reset value.
  bit          window_set       = 1'b0;
  bit          window_target    = 1'b0;
  bit          window_moving    = 1'b0;
  int          window_switch_at = -1;

  // segments by BX number, for the readout
  logic [103:0] hist_segments [HISTORY];
  bit           hist_known    [HISTORY];
  logic [31:0]  hist_mask     [HISTORY];
  logic [3:0]   hist_sectors  [HISTORY];

  // expected readout words
  localparam int FLAG_UNKNOWN = 0;
  localparam int FLAG_DROP    = 1;
  localparam int FLAG_INJECT  = 2;
  localparam int FLAG_FIRST   = 3;

  logic [31:0] expect_word [$];
  logic [4:0]  expect_flag [$];
  logic [31:0] expect_mask [$];

  // readout results
  int  seen_words        = 0;
  int  seen_corrected    = 0;
  int  seen_failed       = 0;
  int  seen_drops        = 0;
  int  forced_drops      = 0;
  int  injected_seen [4] = '{0, 0, 0, 0};
  bit  event_dropped     = 1'b0;

  // figures
  int  trigger_latency   = -1;
  int  first_nonzero     = -1;
  int  last_unknown      = -1000;
  int  anode_latency     = -1;
  int  workload_bx_done  = 0;
  int  workload_first    = -1;
  int  workload_last     = -1;
  int  trigger_checked   = 0;
  int  accepts_seen      = 0;

  // =========================================================================
  // Readout expectations
  // =========================================================================

  function automatic void expect_accept(input int bx);
    logic [1:0]  event_number;
    logic [25:0] segment;
    logic [4:0]  flags;
    int          source;
    int          index;
    bit          no_data;

    event_number = accept_count[1:0];
    accept_count++;
    accepts_seen++;
    source = bx - 9 - cur_offset;
    no_data = (source < 0);
    if (burst_data_left == 0) begin
      no_data = 1'b1;
      forced_drops++;
    end else if (burst_data_left > 0) begin
      burst_data_left--;
    end
    index = (source < 0) ? 0 : source % HISTORY;

    for (int k = 0; k < 4; k++) begin
      flags = '0;
      flags[FLAG_FIRST] = (k == 0);
      if (no_data) begin
        expect_word.push_back({event_number, STATUS_NO_DATA, k[1:0], 26'd0});
        expect_mask.push_back('0);
      end else begin
        segment = hist_segments[index][26*k +: 26];
        flags[FLAG_UNKNOWN] = !hist_known[index];
        flags[FLAG_DROP] = drop_allowed;
        flags[FLAG_INJECT] = hist_sectors[index][k];
        expect_word.push_back({event_number, STATUS_CLEAN, k[1:0], segment});
        expect_mask.push_back(hist_mask[index]);
      end
      expect_flag.push_back(flags);
    end
  endfunction

  function automatic void check_word(input logic [31:0] word);
    logic [31:0] expected;
    logic [4:0]  flags;
    logic [31:0] mask;
    logic [25:0] stored;
    logic [31:0] compare;
    int          sector;

    if (expect_word.size() == 0) begin
      fail($sformatf("readout word %08h with no accept outstanding", word));
      return;
    end
    expected = expect_word.pop_front();
    flags = expect_flag.pop_front();
    mask = expect_mask.pop_front();
    sector = int'(expected[27:26]);
    seen_words++;
    if (flags[FLAG_FIRST])
      event_dropped = 1'b0;

    if (word[29:28] == STATUS_CORRECTED)
      seen_corrected++;
    if (word[29:28] == STATUS_FAILED)
      seen_failed++;

    // Drop that the bench could not predict: the whole event is no data
    if (flags[FLAG_DROP] && flags[FLAG_FIRST] && word[29:28] == STATUS_NO_DATA) begin
      event_dropped = 1'b1;
      seen_drops++;
    end
    if (event_dropped) begin
      expected = {expected[31:30], STATUS_NO_DATA, expected[27:26], 26'd0};
      if (word !== expected)
        fail($sformatf("readout word %08h, expected %08h (dropped event)", word, expected));
      return;
    end

    if (flags[FLAG_INJECT] && word[29:28] != STATUS_CLEAN) begin
      injected_seen[sector]++;
      if ($countones(mask) == 1) begin
        expected[29:28] = STATUS_CORRECTED;
      end else begin
        stored = expected[25:0] ^ mask[25:0];
        expected = {expected[31:30], STATUS_FAILED, expected[27:26], stored};
      end
      compare = flags[FLAG_UNKNOWN] ? 32'hfc00_0000 : 32'hffff_ffff;
      if ((word & compare) !== (expected & compare))
        fail($sformatf("readout word %08h, expected %08h (injected mask %08h)",
                       word, expected, mask));
      return;
    end

    if (flags[FLAG_UNKNOWN]) begin
      if (word[31:26] !== expected[31:26])
        fail($sformatf("readout word %08h, expected event, status and sector %02h",
                       word, expected[31:26]));
    end else if (word !== expected) begin
      fail($sformatf("readout word %08h, expected %08h", word, expected));
    end
  endfunction

  // =========================================================================
  // Cycle process: strips, l1a, rdo_ready, anode_in and rst_n release
  // =========================================================================

  always @(negedge clk) begin : drive
    bit           accept;
    bit           numbered_now;
    logic [103:0] segments;
    int           index;

    cycle = cycle + 1;
    beat = ~beat;

    // rst_n is released in the wanted beat so both parities can be tested
    if (release_request && (release_beat < 0 || release_beat == int'(beat))) begin
      rst_n = 1'b1;
      release_request = 1'b0;
      release_cycle = cycle;
    end

    if (!beat) begin
      bx_cycle = cycle;
      if (play_left > 0) begin
        bx_line = case_strips[play_index];
        bx_expect = case_expect[play_index];
        bx_known = play_known;
        bx_workload = play_workload;
        bx_alt = alt_expect[play_index][155:104];
        bx_dual = play_alternative;
        play_index = (play_index + 1 >= case_length) ? 0 : play_index + 1;
        play_left--;
      end else begin
        bx_line = '0;
        bx_expect = '0;
        bx_known = 1'b1;
        bx_workload = 1'b0;
        bx_alt = '0;
        bx_dual = 1'b0;
      end
      strip_charge = bx_line[959:0];

      // BX 0 is the first beat 0 sampled at the third edge after release
      numbered_now = rst_n && (cycle >= release_cycle + 2);
      bx_numbered = numbered_now;
      if (numbered_now) begin
        bx_now = bx_count;
        bx_count++;
        index = bx_now % HISTORY;
        segments = bx_expect[103:0];
        hist_segments[index] = segments;
        hist_known[index] = bx_known;
        hist_mask[index] = '0;
        hist_sectors[index] = '0;
        if (!bx_known) begin
          all_known = 1'b0;
          last_unknown = cycle;
        end
        truncated_bxs += int'(segments[0] | segments[26] | segments[52] | segments[78]);
        if (bx_known && trigger_latency < 0 && first_nonzero < 0 && bx_expect[155:104] != 0)
          first_nonzero = cycle;
      end

      // L1 accept sources
      accept = 1'b0;
      if (accept_beat0) begin
        accept = 1'b1;
        accept_beat0 = 1'b0;
      end
      if (accept_at_release && release_cycle == cycle) begin
        accept = 1'b1;
        accept_at_release = 1'b0;
      end
      if (numbered_now && bx_now >= accept_lo && bx_now < accept_hi
          && ((bx_now - accept_lo) % accept_step) == 0)
        accept = 1'b1;
      if (numbered_now && accept_pct > 0 && !offset_unsure && accept_since >= accept_gap
          && ($urandom % 100) < accept_pct)
        accept = 1'b1;
      l1a = accept;
      if (accept) begin
        accept_since = 1;
        if (numbered_now)
          expect_accept(bx_now);
      end else begin
        accept_since++;
      end
    end else begin
      strip_charge = bx_line[1919:960];
      if (accept_at_release && release_cycle == cycle) begin
        accept_at_release = 1'b0;
        l1a = 1'b1;
      end else begin
        l1a = accept_beat1 || (accept_whole_bx && l1a);
      end
      accept_beat1 = 1'b0;
    end
    strip_beat = beat;

    index = cycle % RING;
    ring_pair[index] = bx_expect[155:104];
    ring_beat[index] = beat;
    ring_check[index] = bx_numbered && bx_known;
    ring_workload[index] = bx_workload;
    ring_bx_cycle[index] = bx_cycle;
    ring_alt[index] = bx_alt;
    ring_dual[index] = bx_dual;
    ring_ns[index] = $realtime;

    case (ready_mode)
      0:       rdo_ready = 1'b1;
      1:       rdo_ready = 1'b0;
      default: rdo_ready = (($urandom % 100) < ready_pct);
    endcase

    // sparse wire-group hits, about one bit in sixteen
    anode_in = {$urandom, $urandom, $urandom, $urandom} & {$urandom, $urandom, $urandom, $urandom}
             & {$urandom, $urandom, $urandom, $urandom} & {$urandom, $urandom, $urandom, $urandom};
    anode_ring[index] = anode_in;

    -> cycle_done;
  end

  // A clk reset forgets every outstanding readout word and restarts numbering
  always @(negedge rst_n) begin
    assert_cycle = cycle;
    expect_word.delete();
    expect_flag.delete();
    expect_mask.delete();
    event_dropped = 1'b0;
    accept_count = 0;
    bx_count = 0;
    cur_offset = DEFAULT_OFFSET;
    burst_data_left = -1;
    seen_corrected = 0;
    seen_failed = 0;
    seen_drops = 0;
    forced_drops = 0;
    truncated_bxs = 0;
    all_known = 1'b1;
    window_set = 1'b0;
    window_moving = 1'b0;
    if (trigger_latency < 0)
      first_nonzero = -1;
  end

  // =========================================================================
  // clk-domain monitor, sampled late in each cycle
  // =========================================================================

  bit          stalled      = 1'b0;
  logic [31:0] stalled_data = '0;
  bit          latency_lost = 1'b0;
  logic [26:0] observed       [RING];
  bit          observed_reset [RING];

  function automatic logic [25:0] beat_of(input logic [51:0] pair, input bit beat_number);
    return beat_number ? pair[51:26] : pair[25:0];
  endfunction

  function automatic void check_trigger(input int at);
    int          index;
    logic [51:0] pair;
    logic [51:0] other;
    logic [25:0] expected;
    bit          expected_beat;
    logic [26:0] seen;

    if (at - trigger_latency <= 0 || observed_reset[at % RING])
      return;
    index = (at - trigger_latency) % RING;
    if (!ring_check[index] || ring_bx_cycle[index] <= assert_cycle)
      return;
    expected_beat = ring_beat[index];
    seen = observed[at % RING];
    pair = ring_pair[index];
    if (ring_dual[index]) begin
      pair = window_set ? ring_alt[index] : ring_pair[index];
      other = window_target ? ring_alt[index] : ring_pair[index];
      if (window_moving && seen === {expected_beat, beat_of(other, expected_beat)}
          && seen !== {expected_beat, beat_of(pair, expected_beat)}) begin
        window_set = window_target;
        window_moving = 1'b0;
        window_switch_at = at;
        pair = other;
      end
    end
    expected = beat_of(pair, expected_beat);
    trigger_checked++;
    if (seen !== {expected_beat, expected}) begin
      fail($sformatf("trigger link %h beat %b, expected %h beat %b for the BX of cycle %0d",
                     seen[25:0], seen[26], expected, expected_beat, ring_bx_cycle[index]));
    end else if (ring_workload[index]) begin
      if (!expected_beat && workload_first < 0)
        workload_first = at;
      if (expected_beat) begin
        workload_bx_done++;
        workload_last = at;
      end
    end
  endfunction

  always @(negedge clk) begin : monitor
    int now;
    int start;

    #(clk_period / 4.0);
    now = cycle;
    observed[now % RING] = {trig_beat, trig_data};
    observed_reset[now % RING] = !rst_n;

    // trigger link, with the latency taken from the first BX that expects a segment
    if (!rst_n) begin
      if (trig_data !== '0 || trig_beat !== 1'b0)
        fail($sformatf("trigger link %h/%b during rst_n", trig_data, trig_beat));
    end else if (trigger_latency >= 0) begin
      check_trigger(now);
    end else if (first_nonzero >= 0 && now >= first_nonzero) begin
      if (trig_data != '0) begin
        trigger_latency = now - first_nonzero;
        $display("trigger latency measured: %0d cycles", trigger_latency);
        for (int at = now - 200; at <= now; at++)
          check_trigger(at);
      end else if (now - first_nonzero > 40 && !latency_lost) begin
        latency_lost = 1'b1;
        fail("no trigger segment within 40 cycles of the first BX that expects one");
      end
    end else begin
      start = (release_cycle > last_unknown) ? release_cycle : last_unknown;
      if (trig_data != '0 && now > start + 26)
        fail($sformatf("trigger segment %h before any BX that expects one", trig_data));
    end

    // readout stream
    if (!rst_n) begin
      if (rdo_valid !== 1'b0 || rdo_data !== '0)
        fail($sformatf("readout %b/%h during rst_n", rdo_valid, rdo_data));
      stalled = 1'b0;
    end else begin
      assert (!stalled || (rdo_valid === 1'b1 && rdo_data === stalled_data))
      else fail($sformatf("readout word %08h changed to %b/%08h while stalled",
                          stalled_data, rdo_valid, rdo_data));
      if (rdo_valid === 1'b1 && rdo_ready)
        check_word(rdo_data);
      stalled = (rdo_valid === 1'b1) && !rdo_ready;
      stalled_data = rdo_data;
    end

    // anode bus: the pass-through has no reset, so it is checked through resets
    if (now >= 12) begin
      if (anode_latency < 0) begin
        for (int k = 1; k <= 6; k++) begin
          if (anode_latency < 0 && anode_out != '0 && anode_out === anode_ring[(now - k) % RING])
            anode_latency = k + 1;
        end
        if (anode_latency < 0 && now >= 20 && now < 22)
          fail("anode_out follows no recent anode_in");
      end else if (anode_out !== anode_ring[(now - anode_latency + 1) % RING]) begin
        fail($sformatf("anode_out %h, expected anode_in of cycle %0d", anode_out,
                       now - anode_latency + 1));
      end
    end
  end

  // =========================================================================
  // APB monitor
  // =========================================================================

  bit apb_started = 1'b0;

  always @(negedge pclk) begin : apb_monitor
    #(pclk_period / 4.0);
    if (!presetn) begin
      if (prdata !== '0 || pready !== 1'b0 || pslverr !== 1'b0)
        fail($sformatf("APB outputs %h/%b/%b during presetn", prdata, pready, pslverr));
    end else if (apb_started) begin
      assert (!$isunknown({prdata, pready, pslverr}))
      else fail("APB output unknown after reset");

      // read data only in the cycle that completes a read without error
      if (prdata !== '0 && !(psel && penable && !pwrite && pready && !pslverr))
        fail($sformatf("prdata %08h outside a read completion (psel %b, penable %b, pwrite %b, %s)",
                       prdata, psel, penable, pwrite, pready ? (pslverr ? "error" : "ready") : "wait"));
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================

  bit          apb_now           = 1'b0;
  bit          apb_request       = 1'b0;
  bit          apb_write_request = 1'b0;
  logic [11:0] apb_address       = '0;
  logic [31:0] apb_data          = '0;
  logic [31:0] apb_read_data     = '0;
  bit          apb_error         = 1'b0;
  bit          apb_aborted       = 1'b0;
  int          apb_waits         = 0;
  int          apb_expect        = 0;
  bit          apb_compare       = 1'b0;
  logic [31:0] apb_expected      = '0;
  real         apb_setup_ns      = 0.0;
  real         apb_ready_ns      = 0.0;

  // One process runs every access, so the bench builds one copy of it.
  // It drives at the falling edge and samples three quarters into the
  // cycle, so pready is read just before the rising edge that ends the
  // transfer.
  initial begin : apb_master
    forever begin
      wait (apb_request);
      apb_read_data = '0;
      apb_error = 1'b0;
      apb_aborted = 1'b0;
      apb_waits = 0;
      if (!apb_now)
        @(negedge pclk);
      apb_now = 1'b0;
      if (!presetn) begin
        apb_aborted = 1'b1;
      end else begin
        psel = 1'b1;
        penable = 1'b0;
        apb_setup_ns = $realtime;
        pwrite = apb_write_request;
        paddr = apb_address;
        pwdata = apb_write_request ? apb_data : $urandom;
        if (apb_write_request && apb_address == ADDR_L1A_OFFSET)
          offset_unsure = 1'b1;

        @(negedge pclk);
        if (!presetn) begin
          apb_aborted = 1'b1;
        end else begin
          penable = 1'b1;
          forever begin
            #(pclk_period / 4.0);
            if (!presetn) begin
              apb_aborted = 1'b1;
              break;
            end
            if (pready === 1'b1)
              break;
            @(negedge pclk);
            if (!presetn) begin
              apb_aborted = 1'b1;
              break;
            end
            apb_waits++;
            if (apb_waits > 400) begin
              fail($sformatf("APB access to %03h never completes", apb_address));
              apb_aborted = 1'b1;
              break;
            end
          end
        end
        if (!apb_aborted) begin
          apb_ready_ns = $realtime;
          apb_read_data = prdata;
          apb_error = pslverr;
          @(negedge pclk);
        end
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        if (apb_write_request && apb_address == ADDR_L1A_OFFSET) begin
          if (!apb_aborted && !apb_error)
            cur_offset = int'(apb_data[8:0]);
          offset_unsure = 1'b0;
        end
      end

      // expected outcome: 1 completes, 2 completes with pslverr
      if (apb_expect != 0) begin
        if (apb_aborted)
          fail($sformatf("APB %s %03h abandoned", apb_write_request ? "write" : "read",
                         apb_address));
        else if (apb_error !== (apb_expect == 2))
          fail($sformatf("APB %s %03h: pslverr %b, expected %b",
                         apb_write_request ? "write" : "read", apb_address, apb_error,
                         apb_expect == 2));
        else if (!apb_error && apb_waits < 1)
          fail($sformatf("APB access to %03h completed without a wait state", apb_address));
        else if (apb_compare && apb_read_data !== apb_expected)
          fail($sformatf("APB read %03h = %08h, expected %08h", apb_address, apb_read_data,
                         apb_expected));
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_run(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input int expect_outcome, input bit compare);
    apb_write_request = write;
    apb_address = address;
    apb_data = data;
    apb_expect = expect_outcome;
    apb_compare = compare;
    apb_expected = data;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            output int waits);
    apb_run(write, address, data, 0, 1'b0);
    read_data = apb_read_data;
    error = apb_error;
    aborted = apb_aborted;
    waits = apb_waits;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    apb_run(1'b1, address, data, expect_error ? 2 : 1, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    apb_run(1'b0, address, '0, expect_error ? 2 : 1, 1'b0);
    data = apb_read_data;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    apb_run(1'b0, address, expected, 1, 1'b1);
  endtask

  // =========================================================================
  // Common steps
  // =========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_bx(input int count);
    int target;
    target = bx_count + count;
    while (bx_count < target)
      @(cycle_done);
  endtask

  task automatic release_clk_reset(input int wanted_beat);
    release_beat = wanted_beat;
    release_request = 1'b1;
    while (!rst_n)
      @(cycle_done);
  endtask

  // rst_n is asserted a third of the way into a cycle, away from both edges
  task automatic clk_reset_pulse(input int length, input int wanted_beat);
    @(cycle_done);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    wait_cycles(length);
    release_clk_reset(wanted_beat);
  endtask

  // The pclk side refuses clk-domain accesses until the reset flag has fallen
  task automatic wait_clk_side();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_access(1'b0, ADDR_ID, '0, data, error, aborted, waits);
      if (!aborted && !error) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %08h", data));
        return;
      end
    end
    fail("the clk side never accepts APB accesses after reset");
  endtask

  task automatic start_up();
    wait_cycles(6);
    @(negedge pclk);
    presetn = 1'b1;
    apb_started = 1'b1;
    wait_cycles(16);
    release_clk_reset(-1);
    wait_clk_side();
  endtask

  task automatic apply_config();
    for (int i = 0; i < MAX_CONFIG; i++) begin
      if (case_config[i][43:32] == ADDR_END)
        break;
      apb_write(case_config[i][43:32], case_config[i][31:0]);
    end
  endtask

  // Traffic transform. The outputs stay those of the case when every strip
  // is raised by a pedestal of its own and the charges and thresholds are
  // scaled together, so pedestal and charge bits that the case leaves idle
  // are exercised against the same expected segments.
  int shifted_pedestal [192];
  int scaled_threshold [6];
  bit transformed = 1'b0;

  task automatic transform_case(input int scale);
    int            base_pedestal  [192];
    int            base_threshold [6];
    int            most [192];
    int            address;
    int            position;
    int            charge;
    logic [1919:0] line;

    for (int strip = 0; strip < 192; strip++) begin
      base_pedestal[strip] = 0;
      most[strip] = 0;
    end
    for (int layer = 0; layer < 6; layer++)
      base_threshold[layer] = 16;
    for (int i = 0; i < MAX_CONFIG; i++) begin
      if (case_config[i][43:32] == ADDR_END)
        break;
      address = int'({case_config[i][43:34], 2'b00});
      if (address >= 'h400 && address <= 'h6fc)
        base_pedestal[(address - 'h400) / 4] = int'(case_config[i][9:0]);
      if (address >= 'h20 && address <= 'h34)
        base_threshold[(address - 'h20) / 4] = int'(case_config[i][9:0]);
    end

    // strip s of layer L sits in beat L / 3 as beat layer L % 3
    for (int bx = 0; bx < case_length; bx++) begin
      for (int strip = 0; strip < 192; strip++) begin
        position = 960 * (strip / 96) + 10 * (strip % 96);
        charge = int'(case_strips[bx][position +: 10]) - base_pedestal[strip];
        if (charge > most[strip])
          most[strip] = charge;
      end
    end
    // a case with charges above 511 is only shifted
    for (int strip = 0; strip < 192; strip++) begin
      if (scale * most[strip] > 1023)
        scale = 1;
    end
    for (int strip = 0; strip < 192; strip++)
      shifted_pedestal[strip] = int'($urandom % (1024 - scale * most[strip]));
    for (int bx = 0; bx < case_length; bx++) begin
      line = case_strips[bx];
      for (int strip = 0; strip < 192; strip++) begin
        position = 960 * (strip / 96) + 10 * (strip % 96);
        charge = int'(line[position +: 10]) - base_pedestal[strip];
        if (charge < 0)
          charge = 0;
        line[position +: 10] = 10'(scale * charge + shifted_pedestal[strip]);
      end
      case_strips[bx] = line;
    end
    for (int layer = 0; layer < 6; layer++)
      scaled_threshold[layer] = scale * base_threshold[layer] + int'($urandom % scale);
    transformed = 1'b1;
  endtask

  task automatic apply_traffic();
    apply_config();
    if (transformed) begin
      for (int strip = 0; strip < 192; strip++)
        apb_write(ADDR_PEDESTAL + 12'(4 * strip), shifted_pedestal[strip]);
      for (int layer = 0; layer < 6; layer++)
        apb_write(ADDR_THRESHOLD + 12'(4 * layer), scaled_threshold[layer]);
    end
  endtask

  task automatic play(input int count, input bit workload = 1'b0);
    play_index = 0;
    play_known = 1'b1;
    play_workload = workload;
    play_left = count;
  endtask

  task automatic wait_play();
    while (play_left > 0)
      @(cycle_done);
  endtask

  // Wait for the pipeline to empty and every expected readout word to arrive
  task automatic drain();
    int waited;
    int limit;
    accept_pct = 0;
    accept_hi = 0;
    wait_cycles(40);
    waited = 0;
    limit = 4000 + 2 * expect_word.size();
    while (expect_word.size() > 0 && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (expect_word.size() > 0)
      fail($sformatf("%0d readout words never arrived", expect_word.size()));
    wait_cycles(10);
  endtask

  task automatic check_counters(input bit check_truncated = 1'b1);
    apb_check(ADDR_CORRECTED, seen_corrected);
    apb_check(ADDR_FAILED, seen_failed);
    apb_check(ADDR_DROPPED, seen_drops + forced_drops);
    if (check_truncated && all_known)
      apb_check(ADDR_TRUNCATED, truncated_bxs);
  endtask

  // Read a window of past BXs through L1 accepts, eight at a time, by moving
  // l1a_offset so that each group is read at a rate the stream can carry.
  task automatic read_window(input int first, input int count);
    int lo;
    int offset;
    for (int done = 0; done < count; done += 8) begin
      lo = bx_count + 30;
      offset = lo - 9 - (first + done);
      if (offset < 2 || offset > 511) begin
        fail($sformatf("BX %0d is out of reach of l1a_offset", first + done));
        return;
      end
      apb_write(ADDR_L1A_OFFSET, offset);
      if (bx_count >= lo) begin
        fail("l1a_offset write took too long");
        return;
      end
      accept_step = 1;
      accept_lo = lo;
      accept_hi = lo + ((count - done < 8) ? count - done : 8);
      while (bx_count < accept_hi)
        @(cycle_done);
      drain();
    end
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // Each run takes a different directed case as its traffic, so that the
  // runs between them reach more of the sector logic. +traffic overrides.
  string traffic_case = "";

  function automatic string traffic(input string name);
    return (traffic_case != "") ? traffic_case : name;
  endfunction

  // --- workload: the model's workload case, random accepts ----------------
  task automatic run_workload();
    real start_ns;
    real end_ns;
    int  span;

    load_case("workload");
    start_up();
    apply_config();
    wait_cycles(10);
    accept_pct = 25;
    accept_gap = 3;
    start_ns = $realtime;
    play(case_length, 1'b1);
    wait_play();
    wait_cycles(30);
    end_ns = $realtime;

    // read back the last of the case from the latency buffer
    wait_bx(cur_offset + 12);
    drain();
    check_counters();

    if (workload_bx_done != case_length)
      fail($sformatf("%0d of %0d workload BXs came out right", workload_bx_done, case_length));
    span = workload_last - workload_first + 1;
    if (span > 0)
      $display("FIGURE bx_per_kcycle %0d", (workload_bx_done * 1000) / span);
    else
      fail("no workload BX reached the trigger link");
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
  endtask

  // --- directed cases of the model, one after another ---------------------
  task automatic run_cases(input string list);
    string names [$];
    int    start;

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

    start_up();
    foreach (names[n]) begin
      if (n > 0) begin
        clk_reset_pulse(4, n % 2);
        wait_clk_side();
      end
      load_case(names[n]);

      // as written, then with shifted pedestals and doubled charges
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          transform_case(2);
          clk_reset_pulse(4, 1);
          wait_clk_side();
        end
        apply_traffic();
        wait_cycles(10);
        accept_pct = 30;
        accept_gap = 3;
        play(case_length);
        wait_play();
        wait_bx(cur_offset + 12);
        drain();
        check_counters();
      end
      transformed = 1'b0;
    end
  endtask

  // --- rst_n alone in mid-traffic ------------------------------------------
  task automatic run_clk_reset();
    logic [31:0] data;

    load_case(traffic("dr3_noise"));
    transform_case(1);
    start_up();
    apply_traffic();
    apb_write(ADDR_L1A_OFFSET, 40);
    apb_write(ADDR_ERR_MASK, 32'h0000_0005);
    apb_write(ADDR_APB_STATUS, 32'h1);
    apb_check(ADDR_APB_STATUS, 32'h0);
    accept_pct = 30;
    accept_gap = 3;
    play(1 << 30);
    wait_bx(120);

    // leave events in the FIFO for the reset to clear
    accept_pct = 0;
    wait_bx(4);
    ready_mode = 1;
    accept_lo = bx_count + 1;
    accept_hi = accept_lo + 18;
    accept_step = 3;
    wait_bx(24);

    // Case BXs around the reset run with default registers, so they stay
    // unchecked until the configuration is written again.
    play_known = 1'b0;
    @(cycle_done);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    ready_mode = 0;

    // while rst_n is low: APB_STATUS answers, clk-domain registers refuse
    repeat (3) @(negedge pclk);
    apb_read(ADDR_APB_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("APB_STATUS = %08h during rst_n, expected 1", data));
    apb_write(ADDR_CHI2_CUT, 32'h21, 1'b1);
    apb_read(ADDR_ENABLE, data, 1'b1);
    wait_cycles(6);

    // release with an accept, strips and an APB write in the first cycle
    accept_at_release = 1'b1;
    release_clk_reset(0);
    apb_write(ADDR_CHI2_CUT, 32'h22, 1'b1);
    wait_clk_side();

    apb_check(ADDR_CHI2_CUT, 64);
    apb_check(ADDR_L1A_OFFSET, DEFAULT_OFFSET);
    apb_check(ADDR_ERR_MASK, 0);
    apb_check(ADDR_ENABLE, 32'hf);
    apb_check(ADDR_THRESHOLD, 16);
    apb_check(ADDR_APB_STATUS, 32'h1);
    apb_write(ADDR_APB_STATUS, 32'h1);
    apb_check(ADDR_APB_STATUS, 32'h0);
    check_counters(1'b0);

    apply_traffic();
    apb_write(ADDR_L1A_OFFSET, 40);
    play_known = 1'b1;
    accept_pct = 30;
    wait_bx(150);
    drain();
    check_counters(1'b0);

    // With test_mode at 1 the synchronizers are bypassed and rst_n drives the
    // flops directly, so the data path must run as before. No accepts are
    // made, because BX numbers are defined from the synchronizer's release.
    play_known = 1'b0;
    @(cycle_done);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    test_mode = 1'b1;
    wait_cycles(4);
    release_clk_reset(1);
    wait_clk_side();
    apply_traffic();
    play_known = 1'b1;
    wait_bx(120);
    drain();

    play_known = 1'b0;
    @(cycle_done);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    test_mode = 1'b0;
    wait_cycles(4);
    release_clk_reset(0);
    wait_clk_side();
  endtask

  // --- presetn alone in mid-traffic ----------------------------------------
  task automatic run_apb_reset();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;

    load_case(traffic("neighbour_track"));
    transform_case(1);
    start_up();
    apply_traffic();
    apb_write(ADDR_L1A_OFFSET, 40);
    accept_pct = 30;
    accept_gap = 3;
    play(1 << 30);
    wait_bx(100);

    // presetn in the middle of a write that has no effect on the data path
    fork
      apb_access(1'b1, ADDR_ERR_MASK, 32'h0000_0003, data, error, aborted, waits);
      begin
        repeat (2) @(negedge pclk);
        #(pclk_period * 0.3);
        presetn = 1'b0;
      end
    join
    repeat (6) @(negedge pclk);
    wait_bx(2);
    @(negedge pclk);
    presetn = 1'b1;

    // the access of the first cycle waits until the handshake is idle
    apb_now = 1'b1;
    apb_access(1'b0, ADDR_L1A_OFFSET, '0, data, error, aborted, waits);
    if (aborted || error || data !== 32'd40)
      fail($sformatf("first read after presetn: %08h, pslverr %b", data, error));
    if (waits < 3)
      fail($sformatf("first access after presetn done after %0d wait states", waits));
    apb_read(ADDR_ERR_MASK, data);
    if (data !== 32'h0 && data !== 32'h3)
      fail($sformatf("ERR_MASK = %08h after an abandoned write of 3", data));
    apb_check(ADDR_APB_STATUS, 32'h0);
    apb_write(ADDR_ERR_MASK, 32'h0);
    apb_check(ADDR_CHI2_CUT, 64);

    wait_bx(100);
    drain();
    check_counters();
  endtask

  // --- resets at every phase of an APB handshake ---------------------------
  task automatic run_handshake_reset();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    real         start_ns;
    real         access_ns;
    int          steps;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_c;

    start_up();

    // length of one undisturbed write
    @(negedge pclk);
    start_ns = $realtime;
    apb_now = 1'b1;
    apb_write(ADDR_CHI2_CUT, 32'h40);
    access_ns = $realtime - start_ns;
    steps = int'((access_ns + 2.0 * pclk_period) / (pclk_period / 4.0));
    $display("APB write takes %0.1f ns; %0d reset phases", access_ns, steps);

    for (int kind = 0; kind < 2; kind++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int step = 0; step < steps; step++) begin
          value_a = 32'((step * 4 + parity * 2 + 1) % 256);
          value_b = value_a ^ 32'hff;
          value_c = value_a ^ 32'h5a;
          if (parity == 1)
            apb_check(ADDR_ID, ID_VALUE);
          apb_write(ADDR_CHI2_CUT, value_a);
          @(negedge pclk);

          if (kind == 0) begin
            // presetn: the access is abandoned, executed once or not at all
            fork
              begin
                apb_now = 1'b1;
                apb_access(1'b1, ADDR_CHI2_CUT, value_b, data, error, aborted, waits);
              end
              begin
                #(step * pclk_period / 4.0 + 1.0);
                presetn = 1'b0;
              end
            join
            repeat (2) @(negedge pclk);
            presetn = 1'b1;
            apb_now = 1'b1;
            apb_read(ADDR_CHI2_CUT, data);
            if (data !== value_a && data !== value_b)
              fail($sformatf("phase %0d parity %0d: CHI2_CUT %02h after presetn, expected %02h or %02h",
                             step, parity, data, value_a, value_b));
            apb_write(ADDR_CHI2_CUT, value_c);
            apb_check(ADDR_CHI2_CUT, value_c);
            wait_cycles(40);
            apb_check(ADDR_CHI2_CUT, value_c);
            apb_check(ADDR_APB_STATUS, 32'h0);
          end else begin
            // rst_n: the access ends with or without pslverr, never runs later
            fork
              begin
                apb_now = 1'b1;
                apb_access(1'b1, ADDR_CHI2_CUT, value_b, data, error, aborted, waits);
                if (aborted)
                  fail("APB write abandoned during rst_n");
              end
              begin
                #(step * pclk_period / 4.0 + 1.0);
                rst_n = 1'b0;
                wait_cycles(20);
                release_clk_reset(step % 2);
              end
            join
            apb_write(ADDR_CHI2_CUT, value_c, 1'b1);
            wait_clk_side();
            apb_check(ADDR_CHI2_CUT, 64);
            apb_check(ADDR_APB_STATUS, 32'h1);
            apb_write(ADDR_APB_STATUS, 32'h1);
            apb_check(ADDR_APB_STATUS, 32'h0);
            wait_cycles(40);
            apb_check(ADDR_CHI2_CUT, 64);
          end
        end
      end
    end
  endtask

  // --- L1 accept burst against a stalled stream, then back-pressure --------
  task automatic run_l1a_burst();
    int burst;
    int words_before;

    load_case(traffic("dr1_two_tracks"));
    transform_case(2);
    start_up();
    apply_traffic();
    apb_write(ADDR_L1A_OFFSET, 30);
    play(1 << 30);
    wait_bx(60);

    // 20 accepts, one every BX, with rdo_ready low throughout
    burst = 20;
    ready_mode = 1;
    wait_cycles(4);
    burst_data_left = 8;
    accept_step = 1;
    accept_lo = bx_count + 1;
    accept_hi = accept_lo + burst;
    wait_bx(burst + 30);
    if (seen_words != 0)
      fail($sformatf("%0d words left while rdo_ready was low", seen_words));
    if (rdo_valid !== 1'b1)
      fail("rdo_valid low with events waiting");
    ready_mode = 0;
    drain();
    if (seen_words != 4 * burst)
      fail($sformatf("%0d words for %0d accepts", seen_words, burst));
    burst_data_left = -1;
    apb_check(ADDR_DROPPED, burst - 8);

    // counters clear on any write
    apb_write(ADDR_DROPPED, 32'h1234);
    apb_check(ADDR_DROPPED, 0);
    forced_drops = 0;

    // more accepts than the pending count holds, one every BX, with rdo_ready low throughout
    words_before = seen_words;
    burst = 1100;
    ready_mode = 1;
    wait_cycles(4);
    burst_data_left = 8;
    accept_step = 1;
    accept_lo = bx_count + 1;
    accept_hi = accept_lo + burst;
    wait_bx(burst + 30);
    if (seen_words != words_before)
      fail($sformatf("%0d words left while rdo_ready was low", seen_words - words_before));
    ready_mode = 0;
    drain();
    if (seen_words - words_before != 4 * burst)
      fail($sformatf("%0d words for %0d accepts", seen_words - words_before, burst));
    burst_data_left = -1;
    apb_check(ADDR_DROPPED, burst - 8);
    apb_write(ADDR_DROPPED, 32'h0);
    forced_drops = 0;

    // random back-pressure with accepts that can overrun the FIFO
    drop_allowed = 1'b1;
    ready_mode = 2;
    ready_pct = 40;
    accept_pct = 60;
    accept_gap = 1;
    wait_bx(400);
    accept_pct = 0;
    wait_bx(20);
    ready_mode = 0;
    drain();
    $display("back-pressure: %0d words, %0d dropped events", seen_words, seen_drops);
    check_counters();
    drop_allowed = 1'b0;
  endtask

  // --- L1 accepts right after rst_n and before the first offset -----------
  task automatic run_l1a_after_reset();
    int lo;

    load_case(traffic("boundary_inclined"));
    start_up();
    apply_config();
    play(1 << 30);

    // Leave uncorrectable words in the SRAMs that the accepts after the
    // reset point at, so that decoding them would move FAILED.
    apb_write(ADDR_ERR_MASK, 32'h0000_0003);
    for (int i = 0; i < 4; i++)
      apb_write(ADDR_ERR_SECTOR, 32'hf);
    wait_bx(30);

    // An accept in the first cycle after the reset, then every third BX,
    // then every BX on both sides of the first BX that the offset reaches.
    for (int parity = 0; parity < 2; parity++) begin
      @(cycle_done);
      #(clk_period * 0.3);
      rst_n = 1'b0;
      accept_at_release = 1'b1;
      accept_step = 3;
      accept_lo = 0;
      accept_hi = 48;
      wait_cycles(12);
      release_clk_reset(parity);
      wait_bx(50);
      drain();
      wait_clk_side();
      check_counters();

      lo = bx_count + 30;
      apb_write(ADDR_L1A_OFFSET, lo - 5);
      if (bx_count >= lo)
        fail("l1a_offset write took too long");
      accept_step = 1;
      accept_lo = lo;
      accept_hi = lo + 10;
      while (bx_count < accept_hi)
        @(cycle_done);
      drain();
      check_counters();
    end
  endtask

  // --- SEC-DED single and double errors ------------------------------------
  task automatic run_secded();
    logic [31:0] masks   [6] = '{32'h0000_0008, 32'h0800_0000, 32'h0000_0011,
                                 32'h2000_0004, 32'h0200_0000, 32'h0300_0000};
    logic [3:0]  sectors [6] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hf, 4'h5};
    logic [31:0] data;
    int          first;
    int          last;

    load_case(traffic("key_layer_noise"));
    transform_case(1);
    start_up();
    apply_traffic();
    play(1 << 30);
    wait_bx(40);

    for (int t = 0; t < 6; t++) begin
      apb_write(ADDR_ERR_MASK, masks[t]);
      first = bx_count - 12;
      apb_write(ADDR_ERR_SECTOR, {28'd0, sectors[t]});
      last = bx_count - 7;
      apb_check(ADDR_ERR_SECTOR, 0);
      for (int bx = first; bx <= last; bx++) begin
        hist_mask[bx % HISTORY] = masks[t];
        hist_sectors[bx % HISTORY] = sectors[t];
      end
      injected_seen = '{0, 0, 0, 0};
      read_window(first, last - first + 1);
      for (int k = 0; k < 4; k++) begin
        if (injected_seen[k] != int'(sectors[t][k]))
          fail($sformatf("mask %08h: %0d flagged words in sector %0d, expected %0d",
                         masks[t], injected_seen[k], k, sectors[t][k]));
      end
    end
    apb_write(ADDR_ERR_MASK, 0);
    check_counters();
    if (seen_corrected != 6 || seen_failed != 4)
      fail($sformatf("%0d corrected and %0d uncorrectable words, expected 6 and 4",
                     seen_corrected, seen_failed));

    apb_write(ADDR_CORRECTED, 0);
    apb_write(ADDR_FAILED, 32'hffff_ffff);
    seen_corrected = 0;
    seen_failed = 0;
    check_counters();
  endtask

  // --- every register: reset values, read-back, errors ---------------------
  task automatic check_defaults();
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_ENABLE, 32'hf);
    apb_check(ADDR_CHI2_CUT, 64);
    apb_check(ADDR_L1A_OFFSET, DEFAULT_OFFSET);
    apb_check(ADDR_ERR_MASK, 0);
    apb_check(ADDR_ERR_SECTOR, 0);
    apb_check(ADDR_DUP_WINDOW, DEFAULT_WINDOW);
    for (int layer = 0; layer < 6; layer++)
      apb_check(ADDR_THRESHOLD + 12'(4 * layer), 16);
    for (int counter = 0; counter < 4; counter++)
      apb_check(ADDR_TRUNCATED + 12'(4 * counter), 0);
    for (int strip = 0; strip < 192; strip++)
      apb_check(ADDR_PEDESTAL + 12'(4 * strip), 0);
  endtask

  function automatic logic [9:0] pedestal_pattern(input int strip);
    return 10'((strip * 37 + 5) ^ (strip << 4));
  endfunction

  task automatic run_registers();
    logic [11:0] unmapped [10] = '{12'h81c, 12'h038, 12'h03c, 12'h050, 12'h07c,
                                   12'h100, 12'h3fc, 12'h700, 12'h800, 12'hffc};
    int          layer_edges [12] = '{0, 31, 32, 63, 64, 95, 96, 127, 128, 159, 160, 191};
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;

    start_up();

    // APB_STATUS: the start-up clk reset was seen, write 1 to clear
    apb_check(ADDR_APB_STATUS, 32'h1);
    apb_write(ADDR_APB_STATUS, 32'h0);
    apb_check(ADDR_APB_STATUS, 32'h1);
    apb_write(ADDR_APB_STATUS, 32'hffff_ffff);
    apb_check(ADDR_APB_STATUS, 32'h0);

    check_defaults();

    // write and read back, upper bits ignored
    apb_write(ADDR_ENABLE, 32'hffff_fff5);
    apb_check(ADDR_ENABLE, 32'h5);
    apb_write(ADDR_CHI2_CUT, 32'hffff_ffa5);
    apb_check(ADDR_CHI2_CUT, 32'ha5);
    apb_write(ADDR_L1A_OFFSET, 32'h0000_01f3);
    apb_check(ADDR_L1A_OFFSET, 32'h1f3);
    apb_write(ADDR_ERR_MASK, 32'hdead_beef);
    apb_check(ADDR_ERR_MASK, 32'hdead_beef);
    apb_write(ADDR_DUP_WINDOW, 32'hffff_ffff);
    apb_check(ADDR_DUP_WINDOW, 32'h0001_3f3f);
    apb_write(ADDR_DUP_WINDOW, 32'hfffe_c0c0);
    apb_check(ADDR_DUP_WINDOW, 32'h0);
    apb_write(ADDR_DUP_WINDOW, 32'h5a5f_e4e5);
    apb_check(ADDR_DUP_WINDOW, 32'h0001_2425);
    for (int layer = 0; layer < 6; layer++)
      apb_write(ADDR_THRESHOLD + 12'(4 * layer), 32'hffff_fc00 | (32'd100 + 32'(layer * 97)));
    for (int layer = 0; layer < 6; layer++)
      apb_check(ADDR_THRESHOLD + 12'(4 * layer), 32'd100 + 32'(layer * 97));
    for (int strip = 0; strip < 192; strip++)
      apb_write(ADDR_PEDESTAL + 12'(4 * strip), 32'hffff_fc00 | 32'(pedestal_pattern(strip)));
    for (int strip = 0; strip < 192; strip++)
      apb_check(ADDR_PEDESTAL + 12'(4 * strip), 32'(pedestal_pattern(strip)));

    // reads change nothing
    for (int layer = 0; layer < 6; layer++)
      apb_check(ADDR_THRESHOLD + 12'(4 * layer), 32'd100 + 32'(layer * 97));
    for (int strip = 0; strip < 192; strip++)
      apb_check(ADDR_PEDESTAL + 12'(4 * strip), 32'(pedestal_pattern(strip)));

    // ERR_SECTOR clears itself once the next word of each sector is written
    apb_write(ADDR_ERR_MASK, 0);
    apb_write(ADDR_ERR_SECTOR, 32'hf);
    wait_cycles(8);
    apb_check(ADDR_ERR_SECTOR, 0);

    // paddr[1:0] is ignored
    apb_write(ADDR_CHI2_CUT | 12'h3, 32'h3c);
    apb_check(ADDR_CHI2_CUT, 32'h3c);
    apb_check(ADDR_L1A_OFFSET | 12'h1, 32'h1f3);
    apb_check(ADDR_DUP_WINDOW | 12'h2, 32'h0001_2425);

    // L1A_OFFSET outside 2 to 511 is refused and changes nothing
    apb_write(ADDR_L1A_OFFSET, 0, 1'b1);
    apb_write(ADDR_L1A_OFFSET, 1, 1'b1);
    apb_write(ADDR_L1A_OFFSET, 512, 1'b1);
    apb_write(ADDR_L1A_OFFSET, 32'hffff_ffff, 1'b1);
    apb_check(ADDR_L1A_OFFSET, 32'h1f3);
    apb_write(ADDR_L1A_OFFSET, 2);
    apb_check(ADDR_L1A_OFFSET, 2);
    apb_write(ADDR_L1A_OFFSET, 511);
    apb_check(ADDR_L1A_OFFSET, 511);

    // read-only ID and unmapped addresses
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_check(ADDR_ID, ID_VALUE);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
      apb_read(unmapped[i], data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("unmapped read %03h = %08h", unmapped[i], data));
    end
    apb_check(ADDR_CHI2_CUT, 32'h3c);
    apb_check(ADDR_ENABLE, 32'h5);
    apb_check(ADDR_DUP_WINDOW, 32'h0001_2425);

    // counters clear on any write
    for (int counter = 0; counter < 4; counter++) begin
      apb_write(ADDR_TRUNCATED + 12'(4 * counter), 32'hffff_ffff);
      apb_check(ADDR_TRUNCATED + 12'(4 * counter), 0);
    end

    // rst_n restores every clk-domain default, presetn keeps them. Each
    // reset is followed by a DUP_WINDOW access in its first cycle.
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_now = 1'b1;
    apb_access(1'b0, ADDR_DUP_WINDOW, '0, data, error, aborted, waits);
    if (aborted || error || data !== 32'h0001_2425 || waits < 3)
      fail($sformatf("DUP_WINDOW read in the first cycle after presetn: %08h, pslverr %b, %0d wait states",
                     data, error, waits));
    apb_check(ADDR_CHI2_CUT, 32'h3c);
    apb_check(ADDR_PEDESTAL + 12'(4 * 191), 32'(pedestal_pattern(191)));
    clk_reset_pulse(10, 1);
    apb_write(ADDR_DUP_WINDOW, 32'h0000_0505, 1'b1);
    wait_clk_side();
    check_defaults();

    // a pedestal written just before rst_n is cleared too
    foreach (layer_edges[i]) begin
      apb_write(ADDR_PEDESTAL + 12'(4 * layer_edges[i]), 32'(pedestal_pattern(layer_edges[i]) | 10'h200));
      clk_reset_pulse(2, i % 2);
      wait_clk_side();
      apb_check(ADDR_PEDESTAL + 12'(4 * layer_edges[i]), 0);
    end
  endtask

  // --- DUP_WINDOW: its cases, writes in mid-traffic, each reset alone ------
  task automatic window_write(input logic [31:0] value, input bit target);
    real request_ns;
    real late_ns;
    real early_ns;

    window_target = target;
    window_moving = 1'b1;
    apb_write(ADDR_DUP_WINDOW, value);
    request_ns = apb_setup_ns + pclk_period / 2.0;
    wait_cycles(trigger_latency + 8);
    if (window_moving) begin
      fail($sformatf("DUP_WINDOW %08h: no BX was sorted with it", value));
      window_moving = 1'b0;
      return;
    end

    // The second segment sent in cycle N was sorted with the value held in
    // cycle N - 2, and the one before it with that of cycle N - 4, so the
    // register changed at the clk edge in cycle N - 4 or N - 3. That edge
    // must follow the request's two synchronizer flops and the execute cycle,
    // and precede the acknowledge's two synchronizer flops on the pclk side.
    early_ns = ring_ns[(window_switch_at - 4) % RING] + clk_period / 2.0;
    late_ns = ring_ns[(window_switch_at - 3) % RING] + clk_period / 2.0;
    $display("DUP_WINDOW %08h: new second segment in cycle %0d, edge %0.1f or %0.1f clk and pready %0.1f clk after the request",
             value, window_switch_at, (early_ns - request_ns) / clk_period,
             (late_ns - request_ns) / clk_period, (apb_ready_ns - request_ns) / clk_period);
    if (late_ns < request_ns + 2.0 * clk_period)
      fail($sformatf("DUP_WINDOW %08h used before the request was executed", value));
    if (early_ns > apb_ready_ns - 2.0 * pclk_period)
      fail($sformatf("DUP_WINDOW %08h used only after the acknowledge", value));
    apb_check(ADDR_DUP_WINDOW, value);
  endtask

  task automatic run_dup_window();
    logic [31:0] narrow;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;

    run_cases("window_half_strip,window_narrow,window_apart,window_wide,window_slope,window_off");
    clk_reset_pulse(4, 0);
    wait_clk_side();

    // the same strips with the reset window (set 0) and a narrow one (set 1)
    load_case("window_narrow");
    narrow = case_config[0][31:0];
    load_case("window_half_strip");
    load_alternative("window_narrow");
    apply_config();
    accept_pct = 30;
    accept_gap = 3;
    play_alternative = 1'b1;
    play(1 << 30);
    wait_bx(40);

    // narrow and reset windows in turn, ending narrow
    for (int write = 0; write < 5; write++) begin
      window_write((write % 2 == 0) ? narrow : DEFAULT_WINDOW, write % 2 == 0);
      wait_cycles(2 * write + 1);
    end

    // presetn alone: the narrow window stays in use
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_now = 1'b1;
    apb_access(1'b0, ADDR_DUP_WINDOW, '0, data, error, aborted, waits);
    if (aborted || error || data !== narrow || waits < 3)
      fail($sformatf("DUP_WINDOW read in the first cycle after presetn: %08h, pslverr %b, %0d wait states",
                     data, error, waits));
    wait_bx(30);

    // rst_n alone: the reset window from the first BX after the release, and
    // writes refused during the reset and in its first cycle
    @(cycle_done);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (2) @(negedge pclk);
    apb_write(ADDR_DUP_WINDOW, narrow, 1'b1);
    wait_cycles(6);
    release_clk_reset(1);
    apb_write(ADDR_DUP_WINDOW, narrow, 1'b1);
    wait_clk_side();
    apb_check(ADDR_DUP_WINDOW, DEFAULT_WINDOW);
    apb_check(ADDR_APB_STATUS, 32'h1);
    apb_write(ADDR_APB_STATUS, 32'h1);
    wait_bx(30);
    window_write(narrow, 1'b1);
    wait_bx(30);

    drain();
    check_counters();
    play_alternative = 1'b0;
  endtask

  // --- anode latency through resets ---------------------------------------
  task automatic run_anode_reset();
    start_up();
    wait_cycles(20);
    clk_reset_pulse(1, 0);
    wait_cycles(13);
    clk_reset_pulse(5, 1);
    wait_cycles(7);
    clk_reset_pulse(40, 0);
    wait_cycles(10);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(30);
    wait_clk_side();
  endtask

  // --- l1a is sampled only in beat 0 ---------------------------------------
  task automatic run_l1a_beat();
    load_case(traffic("boundary_inclined"));
    transform_case(2);
    start_up();
    apply_traffic();
    apb_write(ADDR_L1A_OFFSET, 30);
    play(1 << 30);
    wait_bx(50);

    // beat 1 alone: ignored
    for (int i = 0; i < 3; i++) begin
      accept_beat1 = 1'b1;
      wait_bx(5);
    end
    drain();
    if (seen_words != 0)
      fail($sformatf("%0d words for l1a in beat 1 only", seen_words));

    // beat 0 alone: one accept each
    for (int i = 0; i < 3; i++) begin
      accept_beat0 = 1'b1;
      wait_bx(5);
    end
    drain();
    if (seen_words != 12)
      fail($sformatf("%0d words for three l1a pulses in beat 0", seen_words));

    // held for the whole BX: one accept each
    accept_whole_bx = 1'b1;
    for (int i = 0; i < 3; i++) begin
      accept_beat0 = 1'b1;
      wait_bx(5);
    end
    accept_whole_bx = 1'b0;
    drain();
    if (seen_words != 24)
      fail($sformatf("%0d words after three l1a held for a BX", seen_words));

    // beat 1 of one BX and beat 0 of the next: one accept
    while (strip_beat != 1'b0)
      @(cycle_done);
    accept_beat1 = 1'b1;
    @(cycle_done);
    accept_beat0 = 1'b1;
    wait_bx(5);
    drain();
    if (seen_words != 28)
      fail($sformatf("%0d words after l1a across a BX boundary", seen_words));
    check_counters();
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin : main
    string test;
    string list;
    int    seed;
    real   limit_us;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("traffic=%s", traffic_case));
    void'($value$plusargs("case_folder=%s", case_folder));
    void'($value$plusargs("error_lines=%d", error_lines));
    if (!$value$plusargs("timeout_us=%f", limit_us))
      limit_us = 3000.0;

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
      "workload":        run_workload();
      "cases": begin
        if (!$value$plusargs("cases=%s", list))
          list = "";
        run_cases(list);
      end
      "clk_reset":       run_clk_reset();
      "apb_reset":       run_apb_reset();
      "handshake_reset": run_handshake_reset();
      "l1a_burst":       run_l1a_burst();
      "l1a_after_reset": run_l1a_after_reset();
      "secded":          run_secded();
      "registers":       run_registers();
      "anode_reset":     run_anode_reset();
      "dup_window":      run_dup_window();
      "l1a_beat":        run_l1a_beat();
      default:           fail({"unknown test ", test});
    endcase

    if (trigger_latency >= 0) begin
      $display("FIGURE trigger_latency_cycles %0d", trigger_latency);
      if (trigger_latency > 22)
        fail($sformatf("trigger latency %0d cycles, limit 22", trigger_latency));
    end
    if (anode_latency >= 0) begin
      $display("FIGURE anode_latency_cycles %0d", anode_latency);
      if (anode_latency != 3)
        fail($sformatf("anode latency %0d cycles, expected 3", anode_latency));
    end else begin
      fail("anode latency not measured");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d trigger beats, %0d accepts and %0d readout words checked", test,
             trigger_checked, accepts_seen, seen_words);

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
