module savaii_eq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 65536;
  localparam int EVENTS = 64;
  localparam int SEGMENT = 832;
  localparam int LEAD_IN = 3;
  localparam int WARM_UP = 200;
  localparam real RX_DELAY_NS = 17.5;
  localparam real RX_MAX_NS = 87.719;
  localparam real RX_NOMINAL_NS = 92.92;
  localparam real RX_FAST_NS = 80.0;
  localparam real RX_BURST_NS = 50.0;
  localparam real RX_STOP_NS = 20000.0;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RING_DELAY_NS = 50.0;
  localparam real LOCK_WINDOW_NS = 20000.0;

  localparam logic [12:0] REG_ID = 13'h0000;
  localparam logic [12:0] REG_CTRL = 13'h0001;
  localparam logic [12:0] REG_STATUS = 13'h0002;
  localparam logic [12:0] REG_MU = 13'h0003;
  localparam logic [12:0] REG_MF_STATUS = 13'h1F00;

  localparam logic [15:0] ID_VALUE = 16'h5EA1;
  localparam logic [15:0] CTRL_RESET = 16'h000C;
  localparam logic [15:0] MU_RESET = 16'hDCDB;
  localparam logic [15:0] FF_CURSOR_RESET = 16'h1000;
  localparam logic [15:0] MF_MARK = 16'h054D;
  localparam logic [15:0] MF_EDGE = 16'h0FC1;

  localparam logic [103:0] UNUSED_ADDRESSES = {13'h1FFF, 13'h1F01, 13'h106E, 13'h0800, 13'h04DC, 13'h0216, 13'h0100, 13'h0004};
  localparam logic [13:0] MF_CHECK_TAPS = {7'd109, 7'd0};
  localparam logic [13:0] FB_CHECK_TAPS = {7'd110, 7'd1};
  
  localparam int RX_SOFT_RESET = 0;
  localparam int CORE_SOFT_RESET = 1;
  localparam int EST_ENABLE = 3;

  localparam int PN_LENGTH = 511;
  localparam int PN_START = 4;
  localparam int PN_PREFIX = 24;
  localparam logic [31:0] PN_FIRST_WORD = 32'h017FCAAE;
  localparam int FB_ROWS = 11;
  localparam int NEAREST_STEP = 4;
  localparam int MF_TAPS = 110;
  localparam int CURSOR_TAP = 29;
  localparam int WINDOW_END_LAG = 157;
  localparam int CAPTURE_BEFORE = 151;
  localparam int CAPTURE_AFTER = 616;
  localparam int ESTIMATE_FRAMES = 620;
  localparam int PROBE_FIELD = 2 * SEGMENT;
  localparam int PROBE_LEVEL = 16;
  localparam int SIDELOBE_SHIFT = 17;
  localparam int OVERFLOW_BURST = 80;
  localparam int RESTART_SAMPLES = 40;
  localparam int FULL_BURST_FIRST = 8;
  localparam int FULL_BURST_LAST = 40;
  localparam int PREECHO_SWAPS = 20;

  // known sidelobe S[157 - k] by tap k, one lane a line
  localparam int SIDELOBE [MF_TAPS] = '{
    -9,  -1,   3,   3,   7,  -5,   7,  -5,  -3,   3, -13,
    -7,   5,  -5,  -5,  -5,  -5,  -3, -11,  -7,  -9,  -3,
    -5,  -5,   1,   5,   1,  -1,  -3,   0,  -3,  -1,   1,
     1,   0,  -1,  -2,   1,  -8,  -5,  -6,  -7,  -8,  -7,
    -4,  -3,  -2,  -1,  -8,   1,   6,  -3,   6,  -3,   4,
     1,   6,   1,   2,   5,   2, -13,   0,   7,   2,  -7,
    -2,   7,   0,  -1,  -2,  -3,   4,   5,   6,  -1,   4,
     5,   2,   1,  -4,  -3,   2,  -7, -10, -15,  -2,   3,
   -10,   1,   4,  -3, -22,   3,   2,  -5,  12,   1,   2,
     1,   2,  -7,  10,  -3,  10,  -7,  -2,  11,   6,  11
  };

  localparam int SEG_LOCK = 0;
  localparam int LIVE_VALID = 1;
  localparam int LIVE_BANK = 2;
  localparam int SHADOW_PENDING = 3;
  localparam int TRAINED = 4;
  localparam int EST_BUSY = 5;
  localparam int RX_OVERFLOW = 8;
  localparam int RX_DISCONTINUITY = 9;

  // chip pins
  logic       RX_CLK;
  logic [9:0] RX_D;
  logic       CORE_CLK;
  logic       RST_N;
  logic       SCAN_EN;
  logic       TEST_MODE;
  wire  [9:0] EQ_SOFT;
  wire        OUT_VALID;
  wire        SEG_SYNC;
  wire        FIELD_SYNC;
  wire        OUT_CLK;
  logic       RING_CLK;
  logic       RING_RST_N;
  logic       RING_FS;
  logic       RING_DI;
  wire        RING_DO;
  wire        LOCK;
  wire        ALARM;

  savaii_eq dut (
    .RX_CLK     (RX_CLK),
    .RX_D       (RX_D),
    .CORE_CLK   (CORE_CLK),
    .RST_N      (RST_N),
    .SCAN_EN    (SCAN_EN),
    .TEST_MODE  (TEST_MODE),
    .EQ_SOFT    (EQ_SOFT),
    .OUT_VALID  (OUT_VALID),
    .SEG_SYNC   (SEG_SYNC),
    .FIELD_SYNC (FIELD_SYNC),
    .OUT_CLK    (OUT_CLK),
    .RING_CLK   (RING_CLK),
    .RING_RST_N (RING_RST_N),
    .RING_FS    (RING_FS),
    .RING_DI    (RING_DI),
    .RING_DO    (RING_DO),
    .LOCK       (LOCK),
    .ALARM      (ALARM)
  );

  // case data
  logic [19:0] rx_data [DEPTH];
  logic [19:0] replay_data [DEPTH];
  logic [15:0] expect_data [DEPTH];
  logic [11:0] observed [DEPTH];
  logic [31:0] params [8];
  int rx_lines;
  int expect_lines;
  int segments_per_field;
  int first_field_index;
  int case_flags;
  int replay_lines;
  int replay_first_field;
  int replay_segments;
  int replay_start;

  // estimator probe
  int pn_sign [PN_LENGTH];
  logic [31:0] probe_state;
  logic [11:0] probe_taps [MF_TAPS];
  logic [15:0] bank_taps [MF_TAPS];

  // run state
  string test_name;
  real core_period_ns;
  real rx_period_ns;
  real watchdog_ns;
  int errors;

  // clocks
  bit core_hold;
  bit core_stopped;
  int core_edges;

  // receive feeder
  int rx_first;
  int rx_next;
  int rx_stop_at;
  int rx_written;
  bit rx_active;
  bit rx_pause_request;
  bit rx_paused;

  // output monitor
  bit monitor_on;
  bit in_reset;
  bit output_checks;
  int out_edges_armed;
  int core_edges_at_out_edge;
  realtime out_fall_time;
  int out_count;
  int exact_below;
  int flags_below;
  int mismatches;
  int quiet_periods;
  bit previous_valid;
  int gap_first_index;
  int gap_last_index;
  realtime gap_first_time;
  realtime gap_last_time;
  bit seg_seen;
  int last_seg_index;
  int lost_segments;
  int fs_events;
  int fs_index [EVENTS];
  real before_power [EVENTS];
  real after_power [EVENTS];
  int before_length [EVENTS];
  int after_length [EVENTS];
  int swap_state [EVENTS];
  real segment_sum;
  int segment_length;
  bit segment_is_field;
  int segment_event;
  real previous_power;
  int previous_length;
  bit lock_seen_high;
  bit lock_check_pending;
  realtime lock_loss_time;
  realtime lock_low_time;
  bit alarm_seen_high;

  // register ring
  logic [31:0] frame_word;
  logic [31:0] frame_seen;
  int frames_asked;
  int frames_done;
  bit access_write;
  logic [12:0] access_address;
  logic [15:0] access_data;
  logic [15:0] access_result;
  int access_polls;
  int accesses_asked;
  int accesses_done;
  bit ring_posted;
  bit ring_posted_write;
  logic [12:0] ring_posted_address;
  logic [15:0] ring_posted_data;

  // helpers

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%t  ERROR  %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // tells a lost or extra sample from a wrong value when the flags disagree with the model
  function automatic void report_mismatches();
    int compared;
    int matching;
    if (mismatches == 0)
      return;
    fail($sformatf("%0d soft symbols differ from the model", mismatches));
    compared = minimum(minimum(out_count, flags_below), DEPTH);
    for (int shift = -3; shift <= 3; shift++) begin
      matching = 0;
      for (int index = 3; index < compared - 3; index++)
        matching += observed[index][11:10] == expect_data[index + shift][11:10];
      if (shift != 0 && matching == compared - 6)
        note($sformatf("the flags match the model's shifted by %0d soft symbols, so the chip took %0d %s sample%s than the bench assumed",
                       shift, magnitude(shift), shift > 0 ? "fewer" : "more", magnitude(shift) > 1 ? "s" : ""));
    end
  endfunction

  task automatic abandon_run(string message);
    fail(message);
    $display("BENCH FAIL  %0d errors", errors);
    $finish;
  endtask

  task automatic finish_bench();
    report_mismatches();
    mismatches = 0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d errors", errors);
    $finish;
  endtask

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int maximum(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic logic [12:0] ff_i(int tap);
    return 13'h0200 + 13'(2 * tap);
  endfunction

  function automatic logic [12:0] ff_q(int tap);
    return 13'h0201 + 13'(2 * tap);
  endfunction

  function automatic logic [12:0] fb_lo(int tap);
    return 13'h0400 + 13'(2 * (tap - 1));
  endfunction

  function automatic logic [12:0] fb_hi(int tap);
    return 13'h0401 + 13'(2 * (tap - 1));
  endfunction

  function automatic logic [12:0] mf(int bank, int tap);
    return 13'h1000 + 13'(256 * bank + tap);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // case files

  function automatic int data_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_case(string name);
    string folder;
    int rx_count;
    int expect_count;
    folder = {"tests/cases/", name, "/"};
    if (data_lines({folder, "params.hex"}) != 8)
      abandon_run({"cannot read ", folder, "params.hex"});
    $readmemh({folder, "params.hex"}, params);
    rx_lines = int'(params[0]);
    expect_lines = int'(params[1]);
    segments_per_field = int'(params[2]);
    first_field_index = int'(params[4]);
    case_flags = int'(params[5]);
    rx_count = data_lines({folder, "rx.hex"});
    expect_count = data_lines({folder, "expect.hex"});
    if (rx_lines < 2 || rx_lines > DEPTH || expect_lines < 1 || expect_lines > DEPTH || rx_count != rx_lines || expect_count != expect_lines) begin
      abandon_run($sformatf("case %s: params give %0d and %0d lines, files hold %0d and %0d", name, rx_lines, expect_lines, rx_count, expect_count));
    end
    $readmemh({folder, "rx.hex"}, rx_data, 0, rx_lines - 1);
    $readmemh({folder, "expect.hex"}, expect_data, 0, expect_lines - 1);
    for (int index = 0; index < expect_lines; index++) begin
      if (expect_data[index][15:12] != 4'h0) begin
        fail($sformatf("case %s: expect line %0d is 0x%04h", name, index, expect_data[index]));
        break;
      end
    end
    note($sformatf("case %s: %0d samples, %0d soft symbols, %0d segments a field, first field sync segment at %0d", name, rx_lines, expect_lines, segments_per_field, first_field_index));
  endtask

  task automatic load_replay(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (data_lines({folder, "params.hex"}) != 8)
      abandon_run({"cannot read ", folder, "params.hex"});
    $readmemh({folder, "params.hex"}, params);
    replay_lines = int'(params[0]);
    replay_segments = int'(params[2]);
    replay_first_field = int'(params[4]);
    if (replay_lines < 2 || replay_lines > DEPTH || data_lines({folder, "rx.hex"}) != replay_lines)
      abandon_run({"cannot read ", folder, "rx.hex"});
    $readmemh({folder, "rx.hex"}, replay_data, 0, replay_lines - 1);
  endtask

  // estimator probe

  // stages X1 to X9 preloaded with 010000000, output from X9
  task automatic make_pn511();
    logic [9:1] stage;
    logic [31:0] first_word;
    logic bit_out;
    int ones;
    stage = 9'b000000010;
    ones = 0;
    for (int index = 0; index < PN_LENGTH; index++) begin
      bit_out = stage[9];
      pn_sign[index] = bit_out ? 1 : -1;
      ones += bit_out;
      if (index < 32)
        first_word[31 - index] = bit_out;
      stage = {stage[8:1], bit_out ^ stage[2] ^ stage[3] ^ stage[5] ^ stage[6] ^ stage[8]};
    end
    if (first_word != PN_FIRST_WORD || ones != 256)
      abandon_run($sformatf("PN511 starts 0x%08h with %0d ones", first_word, ones));
  endtask

  function automatic int probe_random(int span);
    probe_state ^= probe_state << 13;
    probe_state ^= probe_state >> 17;
    probe_state ^= probe_state << 5;
    return int'(probe_state % 32'(span));
  endfunction

  // three segment syncs lock the chip, and the third segment carries the field sync.
  // Small random samples fill the capture window, so the peak stays low and every lag
  // has an estimate. Inside the PN511 the lowest bit of Q follows the PN bit, so the
  // cursor's Q estimate depends on bit 0 of every CAP field.
  task automatic make_probe_stream();
    int field_sync;
    int position;
    int pn_index;
    int level_i;
    int level_q;
    field_sync = PROBE_FIELD + PN_START + PN_PREFIX - 1;
    rx_lines = field_sync + CAPTURE_AFTER + 8;
    expect_lines = 0;
    probe_state = 32'h2545F491;
    for (int index = 0; index < rx_lines; index++) begin
      position = index % SEGMENT;
      pn_index = index - PROBE_FIELD - PN_START;
      level_i = 0;
      level_q = 0;
      if (index >= field_sync - CAPTURE_BEFORE) begin
        level_i = probe_random(2 * PROBE_LEVEL + 1) - PROBE_LEVEL;
        level_q = 2 * probe_random(PROBE_LEVEL) - PROBE_LEVEL + probe_random(2);
      end
      if (pn_index >= 0 && pn_index < PN_LENGTH)
        level_q = 2 * (level_q >>> 1) + (pn_sign[pn_index] > 0);
      if (position < 4)
        level_i = position == 0 || position == 3 ? PROBE_LEVEL : -PROBE_LEVEL;
      if (pn_index >= 0 && pn_index < PN_PREFIX)
        level_i = pn_sign[pn_index] * PROBE_LEVEL;
      rx_data[index] = {10'(level_i), 10'(level_q)};
    end
  endtask

  // the estimate of the first field after reset, normalized, conjugated, less the known sidelobe and cored
  function automatic void expected_taps(int field_sync);
    longint h_i;
    longint h_q;
    longint gain;
    longint scaled;
    logic [19:0] word;
    int e_i [MF_TAPS];
    int e_q [MF_TAPS];
    int t_i;
    int t_q;
    int peak;
    int start;
    start = field_sync - CAPTURE_BEFORE + WINDOW_END_LAG;
    peak = 0;
    for (int tap = 0; tap < MF_TAPS; tap++) begin
      h_i = 0;
      h_q = 0;
      for (int index = 0; index < PN_LENGTH; index++) begin
        word = rx_data[start - tap + index];
        h_i += pn_sign[index] * int'($signed(word[19:10]));
        h_q += pn_sign[index] * int'($signed(word[9:0]));
      end
      e_i[tap] = int'(h_i >>> 3);
      e_q[tap] = int'(h_q >>> 3);
      peak = maximum(peak, maximum(magnitude(e_i[tap]), magnitude(e_q[tap])));
    end
    gain = peak > 0 ? (longint'(1) << 21) / longint'(peak) : 0;
    for (int tap = 0; tap < MF_TAPS; tap++) begin
      scaled = (31 * gain * e_i[tap] - (longint'(SIDELOBE[tap]) <<< SIDELOBE_SHIFT) + (longint'(1) << 20)) >>> 21;
      t_i = int'(scaled > 31 ? 31 : scaled < -31 ? -31 : scaled);
      scaled = (-31 * gain * e_q[tap] + (longint'(1) << 20)) >>> 21;
      t_q = int'(scaled > 31 ? 31 : scaled < -31 ? -31 : scaled);
      if (magnitude(t_i) == 1)
        t_i = 0;
      if (magnitude(t_q) == 1)
        t_q = 0;
      probe_taps[tap] = {6'(t_i), 6'(t_q)};
    end
  endfunction

  // clocks and watchdog

  task automatic core_clock();
    realtime next_edge;
    next_edge = $realtime;
    forever begin
      next_edge += core_period_ns / 2.0;
      #(next_edge - $realtime);
      CORE_CLK = ~CORE_CLK;
      if (CORE_CLK == 1'b0 && core_hold) begin
        core_stopped = 1;
        wait (!core_hold);
        core_stopped = 0;
        next_edge = $realtime;
      end
    end
  endtask

  // the ring clock starts at an odd offset so that its edges do not line up with the core clock
  task automatic ring_clock();
    realtime next_edge;
    next_edge = 23.1;
    forever begin
      #(next_edge - $realtime);
      RING_CLK = ~RING_CLK;
      next_edge += RING_PERIOD_NS / 2.0;
    end
  endtask

  // the chip is released with every clock running before a run resets it,
  // because RST_N low from time zero has no falling edge in a two-state
  // simulation. Registers whose clock stops in reset (the output registers on
  // OUT_CLK, the RX side while RX_CLK is idle) would keep their start values.
  task automatic power_up();
    repeat (4) @(posedge CORE_CLK);
    RST_N = 1'b1;
    fork
      repeat (2) begin
        #(rx_period_ns / 2.0);
        RX_CLK = 1'b1;
        #(rx_period_ns / 2.0);
        RX_CLK = 1'b0;
      end
      repeat (2) @(posedge RING_CLK);
    join
    repeat (4) @(posedge CORE_CLK);
  endtask

  task automatic watchdog();
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  endtask

  always @(posedge CORE_CLK)
    core_edges++;

  // receive feeder

  function automatic logic [19:0] rx_word(int index);
    if (index < rx_first || index >= rx_stop_at)
      return '0;
    if (index < rx_lines)
      return rx_data[index];
    return replay_data[(replay_start + index - rx_lines) % replay_lines];
  endfunction

  // RX_D changes RX_DELAY_NS after each RX_CLK edge, the input budget: I for the next rising
  // edge after a falling edge, Q for the falling edge after a rising edge. A pause stops the
  // clock low, so the pair of the last period is written by the first rising edge afterwards.
  task automatic rx_feed(int first);
    realtime next_edge;
    logic [19:0] word;
    rx_active = 1;
    rx_next = first;
    rx_written = rx_first;
    word = rx_word(first);
    RX_D = word[19:10];
    next_edge = $realtime + rx_period_ns / 2.0;
    while (rx_next < rx_stop_at) begin
      if (rx_pause_request) begin
        rx_paused = 1;
        wait (!rx_pause_request);
        rx_paused = 0;
        next_edge = $realtime + rx_period_ns / 2.0;
      end
      #(next_edge - $realtime);
      RX_CLK = 1'b1;
      if (rx_next > rx_first)
        rx_written = rx_next;
      #(RX_DELAY_NS);
      RX_D = word[9:0];
      next_edge += rx_period_ns / 2.0;
      #(next_edge - $realtime);
      RX_CLK = 1'b0;
      #(RX_DELAY_NS);
      word = rx_word(rx_next + 1);
      RX_D = word[19:10];
      next_edge += rx_period_ns / 2.0;
      rx_next++;
    end

    // one more rising edge writes the last sample
    #(next_edge - $realtime);
    RX_CLK = 1'b1;
    if (rx_next > rx_first)
      rx_written = rx_next;
    #(rx_period_ns / 2.0);
    RX_CLK = 1'b0;
    rx_active = 0;
  endtask

  // the chip drops the samples of the first three RX_CLK periods after its RX side is reset,
  // so LEAD_IN periods of zeros go ahead of sample first, the first sample it takes
  task automatic start_feeder(int first);
    rx_first = first;
    fork
      rx_feed(first - LEAD_IN);
    join_none
    #0;
  endtask

  task automatic pause_rx();
    rx_pause_request = 1;
    wait (rx_paused);
  endtask

  task automatic resume_rx();
    rx_pause_request = 0;
    wait (!rx_paused);
  endtask

  task automatic stop_rx(int tail);
    rx_stop_at = minimum(rx_stop_at, rx_next + tail);
    wait (!rx_active);
  endtask

  // output monitor

  function automatic void output_checks_on();
    output_checks = 1;
    out_edges_armed = 0;
  endfunction

  function automatic void reset_monitor();
    out_count = 0;
    exact_below = expect_lines;
    flags_below = expect_lines;
    quiet_periods = 0;
    previous_valid = 1;
    gap_first_index = -1;
    gap_last_index = -1;
    seg_seen = 0;
    lost_segments = 0;
    fs_events = 0;
    segment_sum = 0.0;
    segment_length = 0;
    segment_is_field = 0;
    previous_power = 0.0;
    previous_length = 0;
    lock_check_pending = 0;
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      fs_index[event_index] = -1;
      before_length[event_index] = 0;
      after_length[event_index] = 0;
      swap_state[event_index] = -1;
    end
  endfunction

  function automatic void stop_exact_compare();
    exact_below = minimum(exact_below, out_count);
  endfunction

  function automatic void stop_compare();
    exact_below = minimum(exact_below, out_count);
    flags_below = minimum(flags_below, out_count);
  endfunction

  function automatic void close_segment();
    real power;
    if (segment_length > 0) begin
      power = segment_sum / segment_length;
      if (segment_is_field && segment_event < EVENTS) begin
        after_power[segment_event] = power;
        after_length[segment_event] = segment_length;
      end
      previous_power = power;
      previous_length = segment_length;
    end
    segment_sum = 0.0;
    segment_length = 0;
    segment_is_field = 0;
  endfunction

  function automatic void take_output();
    logic [11:0] seen;
    logic [11:0] wanted;
    bit wrong;
    int soft_value;
    int decision;
    int slicer_error;

    seen = {FIELD_SYNC, SEG_SYNC, EQ_SOFT};
    if ($isunknown(seen))
      fail($sformatf("soft symbol %0d carries X or Z: 0x%03h", out_count, seen));

    // comparison with the model
    if (out_count < flags_below) begin
      wanted = expect_data[out_count][11:0];
      wrong = out_count < exact_below ? seen !== wanted : seen[11:10] !== wanted[11:10];
      if (wrong) begin
        mismatches++;
        if (mismatches <= 12)
          $display("%t  ERROR  soft symbol %0d: got y %0d seg %0d field %0d, model y %0d seg %0d field %0d%s", $realtime,
                   out_count, signed'(seen[9:0]), seen[10], seen[11], signed'(wanted[9:0]), wanted[10], wanted[11],
                   out_count < exact_below ? "" : " (flags only)");
      end
    end
    if (out_count < DEPTH)
      observed[out_count] = seen;

    // window ends for the throughput figure sit just after output gaps
    if (!previous_valid && out_count >= WARM_UP) begin
      if (gap_first_index < 0) begin
        gap_first_index = out_count;
        gap_first_time = $realtime;
      end
      gap_last_index = out_count;
      gap_last_time = $realtime;
    end

    // segments and field syncs
    if (seg_seen && !SEG_SYNC && out_count - last_seg_index == SEGMENT) begin
      lost_segments++;
      if (out_count < flags_below && !lock_check_pending) begin
        lock_check_pending = 1;
        lock_loss_time = $realtime;
      end
    end
    if (SEG_SYNC) begin
      if (seg_seen && out_count - last_seg_index != SEGMENT && out_count < flags_below && lock_seen_high && LOCK !== 1'b1)
        fail($sformatf("segment sync is back at soft symbol %0d but LOCK is low", out_count));
      close_segment();
      seg_seen = 1;
      last_seg_index = out_count;
    end
    if (FIELD_SYNC) begin
      if (fs_events < EVENTS) begin
        fs_index[fs_events] = out_count;
        before_power[fs_events] = previous_power;
        before_length[fs_events] = SEG_SYNC ? previous_length : 0;
        segment_event = fs_events;
        segment_is_field = SEG_SYNC;
      end
      fs_events++;
    end

    // slicer error against the eight-level decision of y
    soft_value = signed'(EQ_SOFT);
    decision = 2 * (soft_value >>> 6) + 1;
    if (decision > 7)
      decision = 7;
    if (decision < -7)
      decision = -7;
    slicer_error = soft_value - 32 * decision;
    segment_sum += real'(slicer_error * slicer_error);
    segment_length++;

    out_count++;
    quiet_periods = 0;
  endfunction

  always @(posedge OUT_CLK) begin
    if (monitor_on && !in_reset) begin
      if (OUT_VALID === 1'b1)
        take_output();
      else
        quiet_periods++;
      previous_valid = OUT_VALID === 1'b1;
    end
    if (lock_check_pending && $realtime > lock_loss_time + LOCK_WINDOW_NS) begin
      if (lock_low_time < lock_loss_time - LOCK_WINDOW_NS)
        fail("segment sync was lost in the output stream but LOCK stayed high");
      lock_check_pending = 0;
    end
  end

  // OUT_CLK is high for six core cycles and low for six
  always @(OUT_CLK) begin
    if (output_checks) begin
      if (out_edges_armed >= 2 && core_edges - core_edges_at_out_edge != 6)
        fail($sformatf("OUT_CLK %s after %0d core cycles", OUT_CLK ? "rose" : "fell", core_edges - core_edges_at_out_edge));
      if (out_edges_armed < 2)
        out_edges_armed++;
    end
    core_edges_at_out_edge = core_edges;
    if (OUT_CLK === 1'b0)
      out_fall_time = $realtime;
  end

  // the check waits one step so that a falling edge in the same time step has been seen
  always @(EQ_SOFT or OUT_VALID or SEG_SYNC or FIELD_SYNC) begin
    realtime change_time;
    change_time = $realtime;
    #0.001;
    if (output_checks && out_edges_armed >= 2 && out_fall_time != change_time)
      fail("EQ_SOFT, OUT_VALID, SEG_SYNC or FIELD_SYNC changed away from the falling edge of OUT_CLK");
  end

  always @(posedge CORE_CLK) begin
    if (monitor_on) begin
      if ($isunknown(OUT_VALID) || $isunknown(LOCK) || $isunknown(ALARM) || $isunknown(OUT_CLK) || $isunknown(RING_DO))
        fail($sformatf("X or Z after reset: OUT_VALID %b LOCK %b ALARM %b OUT_CLK %b RING_DO %b", OUT_VALID, LOCK, ALARM, OUT_CLK, RING_DO));
      if (in_reset && (OUT_VALID !== 1'b0 || LOCK !== 1'b0 || ALARM !== 1'b0 || RING_DO !== 1'b0))
        fail($sformatf("active output under RST_N: OUT_VALID %b LOCK %b ALARM %b RING_DO %b", OUT_VALID, LOCK, ALARM, RING_DO));
      if (LOCK !== 1'b1)
        lock_low_time = $realtime;
      else
        lock_seen_high = 1;
      if (ALARM === 1'b1)
        alarm_seen_high = 1;
    end
  end

  task automatic wait_outputs(int count);
    wait (out_count >= count);
  endtask

  task automatic wait_quiet();
    wait (!rx_active);
    wait (quiet_periods >= 40);
  endtask

  task automatic wait_lock(logic level, real timeout_us, string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (LOCK !== level && $realtime < limit)
      #(1000.0);
    if (LOCK !== level)
      fail($sformatf("LOCK did not go %0d within %0.0f us %s", level, timeout_us, what));
  endtask

  task automatic wait_field_sync(int count, real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (fs_events < count && $realtime < limit)
      #(1000.0);
    if (fs_events < count)
      fail($sformatf("no FIELD_SYNC within %0.0f us", timeout_us));
  endtask

  task automatic check_lossless_count();
    int wanted;
    wanted = minimum(expect_lines, rx_written - 1);
    if (out_count != wanted)
      fail($sformatf("%0d soft symbols delivered for %0d samples, expected %0d", out_count, rx_written, wanted));
    else
      note($sformatf("%0d soft symbols delivered, %0d compared in full, %0d by flags", out_count, minimum(out_count, exact_below), minimum(out_count, flags_below) - minimum(out_count, exact_below)));
  endtask

  // register ring

  function automatic logic [31:0] command(bit write, logic [12:0] address, logic [15:0] data);
    return {1'b1, write, 1'b0, address, data};
  endfunction

  function automatic logic [31:0] in_flight(bit write, logic [12:0] address);
    return {2'b00, write, address, 16'h0000};
  endfunction

  function automatic string access_name(bit write, logic [12:0] address);
    return $sformatf("ring %s of 0x%04h", write ? "write" : "read", address);
  endfunction

  task automatic ring_align();
    @(posedge RING_CLK);
    #(RING_DELAY_NS);
  endtask

  // one frame from the input point after an edge to the input point after the RING_FS edge.
  // seen is what RING_DO showed, the response loaded at the previous RING_FS edge. Frames and
  // accesses run in their own processes, because Verilator copies a task with delays into
  // every caller.
  task automatic frame_engine();
    forever begin
      wait (frames_asked != frames_done);
      for (int position = 31; position >= 0; position--) begin
        frame_seen[position] = RING_DO;
        RING_DI = frame_word[position];
        RING_FS = position == 0;
        @(posedge RING_CLK);
        #(RING_DELAY_NS);
      end
      RING_FS = 1'b0;
      RING_DI = 1'b0;
      if ($isunknown(frame_seen))
        fail($sformatf("RING_DO carried X or Z: %b", frame_seen));
      frames_done++;
    end
  endtask

  task automatic ring_frame(input logic [31:0] word, output logic [31:0] seen);
    frame_word = word;
    frames_asked++;
    wait (frames_done == frames_asked);
    seen = frame_seen;
  endtask

  task automatic ring_wait_done(input bit write, input logic [12:0] address, input logic [15:0] data,
                                output logic [15:0] result, input int polls);
    logic [31:0] seen;
    result = '0;
    for (int poll = 0; poll < polls; poll++) begin
      ring_frame('0, seen);
      if (seen[31] === 1'b1) begin
        if (seen[30:16] !== {1'b0, write, address})
          fail($sformatf("%s: DONE response 0x%08h names another access", access_name(write, address), seen));
        else if (write && seen[15:0] !== data)
          fail($sformatf("%s: DONE response 0x%08h does not echo 0x%04h", access_name(write, address), seen, data));
        result = seen[15:0];
        return;
      end
      if (seen !== in_flight(write, address))
        fail($sformatf("%s: response 0x%08h while in flight", access_name(write, address), seen));
    end
    fail($sformatf("%s: no DONE after %0d polls", access_name(write, address), polls));
  endtask

  // a write is left posted after its acceptance is seen. The next command is accepted only
  // once the write has completed, so its own acceptance confirms the write.
  task automatic access_engine();
    forever begin
      wait (accesses_asked != accesses_done);
      ring_serve(access_write, access_address, access_data, access_result, access_polls);
      accesses_done++;
    end
  endtask

  task automatic ring_access(input bit write, input logic [12:0] address, input logic [15:0] data,
                             output logic [15:0] result, input int polls = 16);
    access_write = write;
    access_address = address;
    access_data = data;
    access_polls = polls;
    accesses_asked++;
    wait (accesses_done == accesses_asked);
    result = access_result;
  endtask

  task automatic ring_serve(input bit write, input logic [12:0] address, input logic [15:0] data,
                            output logic [15:0] result, input int polls);
    logic [31:0] seen;
    logic [15:0] ignored;
    bit accepted;
    result = '0;
    accepted = 0;
    for (int attempt = 0; attempt < 3 && !accepted; attempt++) begin
      ring_align();
      ring_frame(command(write, address, data), seen);
      ring_frame('0, seen);
      if (seen === in_flight(write, address)) begin
        accepted = 1;
      end else if (ring_posted && seen === {2'b11, ring_posted_write, ring_posted_address, ring_posted_data}) begin
        note($sformatf("%s rejected as the posted write completed", access_name(write, address)));
      end else if (ring_posted && seen === {2'b01, ring_posted_write, ring_posted_address, 16'h0000}) begin
        ring_wait_done(ring_posted_write, ring_posted_address, ring_posted_data, ignored, polls);
      end else begin
        fail($sformatf("%s: response 0x%08h at its RING_FS edge, expected 0x%08h", access_name(write, address), seen, in_flight(write, address)));
        break;
      end
      ring_posted = 0;
    end
    if (!accepted)
      return;
    if (write) begin
      ring_posted = 1;
      ring_posted_write = 1;
      ring_posted_address = address;
      ring_posted_data = data;
    end else begin
      ring_wait_done(write, address, data, result, polls);
    end
  endtask

  task automatic ring_flush();
    logic [31:0] seen;
    int polls;
    if (!ring_posted)
      return;
    // the first frame only shifts out what is left of an older response
    ring_align();
    ring_frame('0, seen);
    polls = 0;
    do begin
      ring_frame('0, seen);
      polls++;
    end while (seen[31] !== 1'b1 && polls < 16);
    if (seen !== {3'b101, ring_posted_address, ring_posted_data})
      fail($sformatf("posted ring write of 0x%04h: response 0x%08h", ring_posted_address, seen));
    ring_posted = 0;
  endtask

  task automatic ring_read(input logic [12:0] address, output logic [15:0] result, input int polls = 16);
    ring_access(1'b0, address, '0, result, polls);
  endtask

  task automatic ring_write(input logic [12:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [15:0] wanted, input logic [15:0] mask, input string name);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s (0x%04h) read 0x%04h, expected 0x%04h under mask 0x%04h", name, address, value, wanted, mask));
  endtask

  // one read every two frames: the poll shows the read in flight, and the next
  // command's frame shifts out its DONE response
  task automatic read_bank(input int bank);
    logic [31:0] seen;
    ring_flush();
    ring_align();
    ring_frame(command(1'b0, mf(bank, 0), '0), seen);
    for (int tap = 0; tap < MF_TAPS; tap++) begin
      ring_frame('0, seen);
      if (seen !== in_flight(1'b0, mf(bank, tap)))
        fail($sformatf("%s: response 0x%08h while in flight", access_name(1'b0, mf(bank, tap)), seen));
      ring_frame(tap < MF_TAPS - 1 ? command(1'b0, mf(bank, tap + 1), '0) : '0, seen);
      if (seen[31:16] !== {3'b100, mf(bank, tap)})
        fail($sformatf("%s: response 0x%08h a frame after it was taken", access_name(1'b0, mf(bank, tap)), seen));
      bank_taps[tap] = seen[15:0];
    end
  endtask

  task automatic fb_read(input int tap, output int value);
    logic [15:0] low;
    logic [15:0] high;
    ring_read(fb_lo(tap), low);
    ring_read(fb_hi(tap), high);
    value = {{13{high[2]}}, high[2:0], low};
  endtask

  task automatic fb_write(input int tap, input int value);
    ring_write(fb_lo(tap), value[15:0]);
    ring_write(fb_hi(tap), {13'h0000, value[18:16]});
  endtask

  // a command shifted in right after a reset is either lost with the reset (the response
  // stays zero) or accepted whole. Which one depends on when the reset synchronizers let go.
  task automatic ring_first_frame(input bit write, input logic [12:0] address, input logic [15:0] data,
                                  input logic [15:0] wanted, input logic [15:0] mask, input string what);
    logic [31:0] seen;
    logic [15:0] result;
    ring_frame(command(write, address, data), seen);
    if (seen !== '0)
      fail($sformatf("%s: RING_DO showed 0x%08h in the first frame, expected the zero response", what, seen));
    ring_frame('0, seen);
    if (seen === '0) begin
      ring_frame('0, seen);
      if (seen !== '0)
        fail($sformatf("%s: response 0x%08h although the first command was not taken", what, seen));
      note($sformatf("%s: command in the first ring frame was not taken", what));
    end else if (seen === in_flight(write, address)) begin
      ring_wait_done(write, address, data, result, 16);
      if (!write && (result & mask) !== (wanted & mask))
        fail($sformatf("%s: first-frame read of 0x%04h returned 0x%04h, expected 0x%04h under mask 0x%04h", what, address, result, wanted, mask));
      note($sformatf("%s: command in the first ring frame completed", what));
    end else begin
      fail($sformatf("%s: response 0x%08h to the first-frame command", what, seen));
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(REG_STATUS, status);
    if (ALARM !== status[RX_OVERFLOW])
      fail($sformatf("ALARM is %b while STATUS reads 0x%04h", ALARM, status));
  endtask

  task automatic check_pins_against_status();
    logic [15:0] status;
    read_status(status);
    if (LOCK !== (status[SEG_LOCK] & status[LIVE_VALID]))
      fail($sformatf("LOCK is %b while STATUS reads 0x%04h", LOCK, status));
  endtask

  // start-up

  task automatic start_case(string name);
    load_case(name);
    start_stream();
  endtask

  task automatic start_stream();
    watchdog_ns = $realtime + (rx_lines + 4000) * rx_period_ns + 2.0e6;
    output_checks = 0;
    RST_N = 1'b0;
    repeat (3) @(posedge CORE_CLK);
    monitor_on = 1;
    in_reset = 1;
    repeat (13) @(posedge CORE_CLK);
    #(core_period_ns * 0.3);
    RST_N = 1'b1;
    in_reset = 0;
    reset_monitor();
    mismatches = 0;
    lock_seen_high = 0;
    output_checks_on();
    repeat (12) @(posedge CORE_CLK);
    rx_stop_at = rx_lines;
    start_feeder(0);
  endtask

  task automatic run_to_end();
    rx_stop_at = minimum(rx_stop_at, rx_lines);
    wait_quiet();
  endtask

  // runs

  task automatic test_stream(string name, real period, bit rate_figure);
    real window_ns;
    int periods;
    real rate;
    rx_period_ns = period;
    start_case(name);
    run_to_end();
    check_lossless_count();
    check_pins_against_status();
    if (!lock_seen_high && fs_events >= 2)
      fail("LOCK never rose although two field syncs went by");
    if (alarm_seen_high)
      fail("ALARM rose during a stream within the rate limit");
    if (rate_figure) begin
      if (gap_last_index <= gap_first_index) begin
        fail("no output gaps to place the throughput window");
      end else begin
        window_ns = gap_last_time - gap_first_time;
        periods = int'(window_ns / rx_period_ns);
        rate = real'(gap_last_index - gap_first_index) / (periods * rx_period_ns / 1000.0);
        note($sformatf("throughput window: soft symbols %0d to %0d, %0.1f ns, %0d RX_CLK periods", gap_first_index, gap_last_index, window_ns, periods));
        $display("FIGURE msym_per_s %0.4f", rate);
      end
    end
  endtask

  task automatic test_preecho();
    logic [15:0] status;
    bit previous_live;
    bit previous_bank;
    int handled;
    int counted;
    real step;
    real worst;
    real power_before;
    rx_period_ns = RX_MAX_NS;
    start_case("preecho");
    if (case_flags[0] !== 1'b1)
      fail("the preecho case does not carry the moving pre-echo flag");

    // a swap shows as a change of STATUS.LIVE_BANK across a field sync
    previous_live = 0;
    previous_bank = 0;
    handled = 0;
    while (rx_active) begin
      wait (fs_events > handled || !rx_active);
      if (fs_events > handled) begin
        if (handled == EVENTS)
          abandon_run($sformatf("the preecho case gives more than %0d field syncs", EVENTS));
        read_status(status);
        if (status[LIVE_VALID] && !previous_live)
          swap_state[handled] = 0;
        else if (status[LIVE_VALID] && status[LIVE_BANK] != previous_bank)
          swap_state[handled] = 1;
        else
          swap_state[handled] = -1;
        previous_live = status[LIVE_VALID];
        previous_bank = status[LIVE_BANK];
        handled++;
      end
    end
    wait_quiet();
    check_lossless_count();

    counted = 0;
    worst = 0.0;
    for (int event_index = 0; event_index < minimum(fs_events, EVENTS); event_index++) begin
      if (swap_state[event_index] == 1 && before_length[event_index] == SEGMENT && after_length[event_index] == SEGMENT) begin
        // a segment with no slicer error at all counts as one unit of error over the segment
        power_before = before_power[event_index] > 0.0 ? before_power[event_index] : 1.0 / SEGMENT;
        step = 10.0 * $log10((after_power[event_index] > 0.0 ? after_power[event_index] : 1.0 / SEGMENT) / power_before);
        note($sformatf("swap at soft symbol %0d: P %0.1f -> %0.1f, %0.2f dB", fs_index[event_index], before_power[event_index], after_power[event_index], step));
        if (counted == 0 || step > worst)
          worst = step;
        counted++;
      end
    end
    if (counted == 0) begin
      fail("no tap swap after the first with whole segments on both sides");
    end else begin
      $display("FIGURE mse_step_db %0.3f", worst);
      // the 1.0 dB limit is judged by sign-off's goal on bench_mse_step_db, not by this run
      if (counted < PREECHO_SWAPS)
        fail($sformatf("%0d tap swaps after the first with whole segments on both sides, expected at least %0d", counted, PREECHO_SWAPS));
    end
  endtask

  task automatic test_reset_ring();
    logic [15:0] status;
    logic [31:0] seen;
    rx_period_ns = RX_MAX_NS;
    start_case("workload");
    wait_outputs(1500);
    read_status(status);
    if (status[RX_DISCONTINUITY] !== 1'b1)
      fail($sformatf("STATUS 0x%04h: the first sample after reset did not set RX_DISCONTINUITY", status));

    // reset between accesses
    ring_align();
    RING_RST_N = 1'b0;
    repeat (4) begin
      ring_align();
      if (RING_DO !== 1'b0)
        fail("RING_DO not low under RING_RST_N");
    end
    RING_RST_N = 1'b1;
    ring_first_frame(1'b0, REG_MU, '0, MU_RESET, 16'hFFFF, "RING_RST_N between accesses");
    expect_read(REG_ID, ID_VALUE, 16'hFFFF, "ID");
    expect_read(REG_MU, MU_RESET, 16'hFFFF, "MU");

    // reset one ring cycle into the response of a write, which completes in the core all the same
    ring_align();
    ring_frame(command(1'b1, REG_STATUS, 16'h0200), seen);
    ring_align();
    RING_RST_N = 1'b0;
    repeat (4) begin
      ring_align();
      if (RING_DO !== 1'b0)
        fail("RING_DO not low under RING_RST_N");
    end
    RING_RST_N = 1'b1;
    ring_first_frame(1'b0, REG_STATUS, '0, 16'h0000, 16'h0200, "RING_RST_N inside an access");
    read_status(status);
    if (status[RX_DISCONTINUITY] !== 1'b0)
      fail($sformatf("STATUS 0x%04h: the write to STATUS in flight at RING_RST_N was lost", status));
    expect_read(REG_CTRL, CTRL_RESET, 16'hFFFF, "CTRL");

    wait_lock(1'b1, 600.0, "with ring resets going on");
    wait_outputs(out_count + 100);
    stop_rx(1);
    wait_quiet();
    check_lossless_count();
  endtask

  task automatic test_reset_chip();
    logic [31:0] seen;
    logic [15:0] status;
    int samples;
    rx_period_ns = RX_MAX_NS;
    start_case("workload");
    wait_lock(1'b1, 600.0, "before RST_N");
    wait_outputs(out_count + 300);

    // RST_N inside a ring access, with RX_CLK running
    ring_align();
    ring_frame(command(1'b0, REG_STATUS, '0), seen);
    #(13.7);
    output_checks = 0;
    stop_compare();
    note($sformatf("RST_N asserted after %0d soft symbols", out_count));
    RST_N = 1'b0;
    repeat (2) @(posedge CORE_CLK);
    in_reset = 1;
    samples = rx_next;
    wait (rx_next >= samples + 12);

    // a command under RST_N is not taken and the ring shows zeros
    ring_align();
    ring_frame(command(1'b1, REG_MU, 16'h1234), seen);
    if (seen !== '0)
      fail($sformatf("RING_DO showed 0x%08h under RST_N", seen));
    ring_frame('0, seen);
    if (seen !== '0)
      fail($sformatf("response 0x%08h to a command under RST_N", seen));
    ring_posted = 0;
    stop_rx(0);

    // release, then a ring command in the first frame and RX from its first edge
    RST_N = 1'b1;
    in_reset = 0;
    report_mismatches();
    mismatches = 0;
    reset_monitor();
    output_checks_on();
    rx_stop_at = rx_lines;
    start_feeder(0);
    ring_first_frame(1'b0, REG_MU, '0, MU_RESET, 16'hFFFF, "RST_N");
    expect_read(REG_MU, MU_RESET, 16'hFFFF, "MU after RST_N");
    expect_read(REG_CTRL, CTRL_RESET, 16'hFFFF, "CTRL after RST_N");
    read_status(status);
    if (status[LIVE_VALID] !== 1'b0 || status[RX_OVERFLOW] !== 1'b0)
      fail($sformatf("STATUS 0x%04h right after RST_N", status));

    // the chip comes back and matches the model from sample 0
    wait_lock(1'b1, 600.0, "after RST_N");
    wait_outputs(out_count + 300);
    stop_rx(1);
    wait_quiet();
    check_lossless_count();
  endtask

  // segment sync searches from any phase after a discontinuity, which can take tens of
  // segments, so the stream restarts at the first sample of a segment as it does after RST_N.
  function automatic int next_segment_start(int index);
    return ((index - first_field_index % SEGMENT) / SEGMENT + 1) * SEGMENT + first_field_index % SEGMENT;
  endfunction

  task automatic test_reset_rx();
    logic [15:0] status;
    int samples_at_reset;
    int outputs_held;
    int restart;
    int taken;
    rx_period_ns = RX_MAX_NS;
    start_case("workload");
    wait_lock(1'b1, 600.0, "before the RX soft reset");
    wait_outputs(out_count + 600);
    ring_write(REG_STATUS, 16'h0200);
    read_status(status);
    if (status[RX_DISCONTINUITY] !== 1'b0 || status[SEG_LOCK] !== 1'b1 || status[TRAINED] !== 1'b1)
      fail($sformatf("STATUS 0x%04h before the RX soft reset", status));

    // the samples that the reset drops depend on where it meets the RX_CLK crossing, so from
    // here on the bench checks properties: the number of samples taken, the discontinuity,
    // LOCK and the core state that the reset keeps.
    stop_compare();
    samples_at_reset = rx_next;
    ring_write(REG_CTRL, CTRL_RESET | 16'h0001 << RX_SOFT_RESET);
    expect_read(REG_CTRL, CTRL_RESET | 16'h0001 << RX_SOFT_RESET, 16'hFFFF, "CTRL under the RX soft reset");
    #(5000.0);
    outputs_held = out_count;
    #(20000.0);
    if (out_count != outputs_held)
      fail($sformatf("%0d soft symbols came out while the RX side was held in reset", out_count - outputs_held));
    read_status(status);
    if (status[LIVE_VALID] !== 1'b1 || status[TRAINED] !== 1'b1)
      fail($sformatf("STATUS 0x%04h under the RX soft reset, which keeps the core state", status));
    stop_rx(0);

    // release, then RX from its first edge after it
    restart = next_segment_start(rx_next);
    note($sformatf("RX soft reset: stream stopped at sample %0d, restarts at %0d", rx_next, restart));
    ring_write(REG_CTRL, CTRL_RESET);
    rx_stop_at = rx_lines;
    start_feeder(restart);
    wait_lock(1'b0, 50.0, "after the discontinuity");
    read_status(status);
    if (status[RX_DISCONTINUITY] !== 1'b1)
      fail($sformatf("STATUS 0x%04h: no RX_DISCONTINUITY after the RX soft reset", status));
    if (status[LIVE_VALID] !== 1'b1 || status[TRAINED] !== 1'b1)
      fail($sformatf("STATUS 0x%04h after the discontinuity, which ends no completed training", status));
    expect_read(REG_MU, MU_RESET, 16'hFFFF, "MU after the RX soft reset");
    wait_lock(1'b1, 3.0 * SEGMENT * rx_period_ns / 1000.0, "after the RX soft reset");
    wait_outputs(out_count + 100);
    stop_rx(1);
    wait_quiet();

    // one soft symbol for every sample taken but the last
    taken = out_count + 1 - (rx_written - restart);
    note($sformatf("RX soft reset: %0d samples taken before it, %0d sent", taken, samples_at_reset));
    if (taken < samples_at_reset - 12 || taken > samples_at_reset + 48)
      fail($sformatf("%0d samples taken before the RX soft reset for %0d sent before its command", taken, samples_at_reset));
  endtask

  task automatic test_reset_core();
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] cursor_before [2];
    logic [31:0] seen;
    int outputs_held;
    rx_period_ns = RX_MAX_NS;
    start_case("workload");
    wait_outputs(1000);
    ring_write(REG_STATUS, 16'h0200);
    wait_lock(1'b1, 600.0, "before the core soft reset");
    wait_outputs(out_count + 20);

    // cursor taps that the macros still hold after the reset
    for (int bank = 0; bank < 2; bank++)
      ring_read(mf(bank, CURSOR_TAP), cursor_before[bank]);
    note($sformatf("MF0[%0d] 0x%04h and MF1[%0d] 0x%04h before the core soft reset", CURSOR_TAP, cursor_before[0], CURSOR_TAP, cursor_before[1]));
    if (cursor_before[0] === 16'h0000 && cursor_before[1] === 16'h0000)
      fail("both cursor taps read zero before the core soft reset, so their rows cannot show stale data after it");

    // eq_out is reset with the datapath, so the output timing checks pause
    output_checks = 0;
    stop_compare();
    ring_write(REG_CTRL, CTRL_RESET | 16'h0001 << CORE_SOFT_RESET);
    expect_read(REG_CTRL, CTRL_RESET | 16'h0001 << CORE_SOFT_RESET, 16'hFFFF, "CTRL under the core soft reset");
    if (LOCK !== 1'b0)
      fail("LOCK stayed high under the core soft reset");
    outputs_held = out_count;

    // the decoder answers for the units in reset
    expect_read(ff_i(3), 16'h0000, 16'hFFFF, "FF_I[3] under the core soft reset");
    expect_read(mf(0, 29), 16'h0000, 16'hFFFF, "MF0[29] under the core soft reset");
    expect_read(fb_lo(1), 16'h0000, 16'hFFFF, "FB_LO[1] under the core soft reset");
    ring_write(ff_i(0), 16'h0123);
    ring_write(mf(1, 5), 16'h0ABC);
    read_status(status);
    if (status[5:0] !== 6'b000000 || status[RX_DISCONTINUITY] !== 1'b0)
      fail($sformatf("STATUS 0x%04h under the core soft reset", status));
    expect_read(REG_MU, MU_RESET, 16'hFFFF, "MU under the core soft reset");
    if (out_count != outputs_held)
      fail($sformatf("%0d soft symbols came out under the core soft reset", out_count - outputs_held));

    // RX_CLK stops so that the stream can start again from sample 0
    stop_rx(0);
    report_mismatches();
    mismatches = 0;
    reset_monitor();

    // release, the next command in the frame right after it, and RX from its first edge
    ring_align();
    ring_frame(command(1'b1, REG_CTRL, CTRL_RESET), seen);
    ring_frame(command(1'b0, ff_i(3), '0), seen);
    if (seen !== in_flight(1'b1, REG_CTRL))
      fail($sformatf("response 0x%08h to the CTRL write that ends the core soft reset", seen));
    rx_stop_at = rx_lines;
    start_feeder(0);
    output_checks_on();
    ring_frame('0, seen);
    if (seen !== in_flight(1'b0, ff_i(3)))
      fail($sformatf("response 0x%08h to the read in the frame after the release", seen));
    ring_wait_done(1'b0, ff_i(3), '0, value, 16);
    if (value !== FF_CURSOR_RESET)
      fail($sformatf("FF_I[3] read 0x%04h right after the core soft reset", value));
    expect_read(ff_q(3), 16'h0000, 16'hFFFF, "FF_Q[3] after the core soft reset");
    expect_read(ff_i(0), 16'h0000, 16'hFFFF, "FF_I[0] written under the core soft reset");
    expect_read(mf(1, 5), 16'h0000, 16'hFFFF, "MF1[5] written under the core soft reset");

    // each tap is read twice, because a row flag set by mistake during a read
    // would show only on the next read
    for (int bank = 0; bank < 2; bank++) begin
      repeat (2)
        expect_read(mf(bank, CURSOR_TAP), 16'h0000, 16'hFFFF, $sformatf("MF%0d[%0d] after the core soft reset", bank, CURSOR_TAP));
    end
    expect_read(fb_hi(1), 16'h0000, 16'h0007, "FB_HI[1] after the core soft reset");
    expect_read(REG_MF_STATUS, 16'h0000, 16'h0007, "MF_STATUS after the core soft reset");
    read_status(status);
    if (status[RX_DISCONTINUITY] !== 1'b1)
      fail($sformatf("STATUS 0x%04h: no RX_DISCONTINUITY after the core soft reset", status));

    // the core starts again as from power-up and matches the model from sample 0
    wait_lock(1'b1, 600.0, "after the core soft reset");
    wait_outputs(out_count + 300);
    stop_rx(1);
    wait_quiet();
    check_lossless_count();
  endtask

  task automatic register_checks();
    logic [15:0] status;
    logic [15:0] mf_status;
    expect_read(REG_ID, ID_VALUE, 16'hFFFF, "ID");
    ring_write(REG_ID, 16'h1234);
    expect_read(REG_ID, ID_VALUE, 16'hFFFF, "ID after a write");
    expect_read(REG_CTRL, CTRL_RESET, 16'hFFFF, "CTRL");
    ring_write(REG_CTRL, 16'hFFF8);
    expect_read(REG_CTRL, 16'h0008, 16'hFFFF, "CTRL written");
    ring_write(REG_CTRL, CTRL_RESET);
    expect_read(REG_CTRL, CTRL_RESET, 16'hFFFF, "CTRL restored");
    expect_read(REG_MU, MU_RESET, 16'hFFFF, "MU");
    ring_write(REG_MU, 16'h1357);
    expect_read(REG_MU, 16'h1357, 16'hFFFF, "MU written");
    ring_write(REG_MU, MU_RESET);
    expect_read(REG_MU, MU_RESET, 16'hFFFF, "MU restored");

    read_status(status);
    if (status[SEG_LOCK] !== 1'b1 || status[LIVE_VALID] !== 1'b1 || status[TRAINED] !== 1'b1 || status[RX_OVERFLOW] !== 1'b0 || status[RX_DISCONTINUITY] !== 1'b1)
      fail($sformatf("STATUS 0x%04h with the chip locked and trained", status));
    ring_write(REG_STATUS, 16'h0200);
    expect_read(REG_STATUS, status & ~16'h0200, 16'h033F, "STATUS after clearing RX_DISCONTINUITY");

    ring_read(REG_MF_STATUS, mf_status);
    if (mf_status[2:0] !== {status[SHADOW_PENDING], status[LIVE_VALID], status[LIVE_BANK]})
      fail($sformatf("MF_STATUS 0x%04h disagrees with STATUS 0x%04h", mf_status, status));
    ring_write(REG_MF_STATUS, 16'hFFFB ^ {13'h0000, mf_status[2:0]});
    expect_read(REG_MF_STATUS, mf_status, 16'hFFFF, "MF_STATUS after writing other bank and valid bits");
    if (mf_status[2]) begin
      ring_write(REG_MF_STATUS, 16'h0004);
      expect_read(REG_MF_STATUS, mf_status, 16'hFFFF, "MF_STATUS after a repeated ready mark");
    end

    for (int index = 0; index < 8; index++)
      expect_read(UNUSED_ADDRESSES[13 * index +: 13], 16'h0000, 16'hFFFF, "unused address");
    ring_write(13'h1F01, 16'hFFFF);
    expect_read(13'h1F01, 16'h0000, 16'hFFFF, "reserved address after a write");
    ring_write(13'h0216, 16'hFFFF);
    expect_read(13'h0216, 16'h0000, 16'hFFFF, "unused address after a write");
  endtask

  task automatic mf_tap_checks();
    logic [15:0] saved;
    logic [15:0] written;
    int tap;
    for (int index = 0; index < 2; index++) begin
      tap = int'(MF_CHECK_TAPS[7 * index +: 7]);
      for (int bank = 0; bank < 2; bank++) begin
        ring_read(mf(bank, tap), saved);
        written = {4'h0, 6'(11 + index), 6'(-5 - 7 * bank)};
        ring_write(mf(bank, tap), written | 16'hF000);
        expect_read(mf(bank, tap), written, 16'hFFFF, $sformatf("MF%0d[%0d] written", bank, tap));
        ring_write(mf(bank, tap), saved);
        expect_read(mf(bank, tap), saved, 16'hFFFF, $sformatf("MF%0d[%0d] restored", bank, tap));
      end
    end
  endtask

  task automatic fb_tap_checks();
    int saved;
    int written;
    int value;
    int tap;
    for (int index = 0; index < 2; index++) begin
      tap = int'(FB_CHECK_TAPS[7 * index +: 7]);
      fb_read(tap, saved);
      written = saved ^ 32'h0002_A5A5;
      written = (written << 13) >>> 13;
      fb_write(tap, written);
      fb_read(tap, value);
      if (value != written)
        fail($sformatf("FB[%0d] read %0d after writing %0d", tap, value, written));

      // a low half alone is held until the high half commits it
      ring_write(fb_lo(tap), written[15:0] ^ 16'h8000);
      fb_read(tap, value);
      if (value != written)
        fail($sformatf("FB[%0d] read %0d after a write of FB_LO alone, expected %0d", tap, value, written));
      fb_write(tap, saved);
      fb_read(tap, value);
      if (value != saved)
        fail($sformatf("FB[%0d] read %0d after restoring %0d", tap, value, saved));
    end
  endtask

  // the core clock stops for two ring frames, so the first access stays in flight and the
  // second command must be rejected.
  task automatic held_access_check();
    logic [31:0] seen;
    logic [15:0] value;
    logic [15:0] wanted;
    ring_read(mf(0, 29), wanted);
    ring_flush();
    ring_align();
    core_hold = 1;
    wait (core_stopped);
    ring_frame(command(1'b0, mf(0, 29), '0), seen);
    ring_frame(command(1'b1, REG_MU, 16'h5555), seen);
    if (seen !== in_flight(1'b0, mf(0, 29)))
      fail($sformatf("response 0x%08h to a read taken with the core clock stopped", seen));
    ring_frame('0, seen);
    if (seen !== {2'b01, 1'b0, mf(0, 29), 16'h0000})
      fail($sformatf("response 0x%08h to a command sent while one was in flight, expected REJECTED", seen));
    ring_frame('0, seen);
    if (seen !== in_flight(1'b0, mf(0, 29)))
      fail($sformatf("response 0x%08h to a poll after the rejected command", seen));
    core_hold = 0;
    ring_wait_done(1'b0, mf(0, 29), '0, value, 16);
    if (value !== wanted)
      fail($sformatf("held read of MF0[29] returned 0x%04h, expected 0x%04h", value, wanted));
    expect_read(REG_MU, MU_RESET, 16'hFFFF, "MU after a rejected write");
  endtask

  // with RX_CLK stopped a write of FB[1] goes in alone, so the first symbol closed after
  // the restart already uses it, and a step of 1024 k moves y by -k d[n-1]. The symbol
  // before it was closed with the tap read before the stop.
  task automatic nearest_tap_check();
    int saved;
    int last;
    int decision;
    int model;
    int wanted;
    int seen;

    // row 0 is read in the last slot of the frame right after its LMS write, where a
    // nearest tap kept from an older read would be current anyway, so that restart is skipped
    while (rx_written % FB_ROWS == 1) begin
      resume_rx();
      pause_rx();
      #(2000.0);
    end
    last = rx_written - 1;
    if (out_count != last)
      fail($sformatf("%0d soft symbols out with sample %0d the last one taken", out_count, last));
    fb_read(1, saved);
    fb_write(1, saved + 1024 * NEAREST_STEP);
    ring_flush();
    exact_below = minimum(exact_below, last + 1);
    resume_rx();
    wait_outputs(last + 2);
    pause_rx();
    #(2000.0);

    seen = signed'(observed[last + 1][9:0]);
    model = signed'(expect_data[last + 1][9:0]);
    decision = 2 * (signed'(observed[last][9:0]) >>> 6) + 1;
    decision = decision > 7 ? 7 : decision < -7 ? -7 : decision;
    wanted = model - NEAREST_STEP * decision;
    wanted = wanted > 511 ? 511 : wanted < -512 ? -512 : wanted;
    note($sformatf("FB[1] %0d, written %0d: soft symbol %0d is %0d, model %0d, decision before it %0d", saved, saved + 1024 * NEAREST_STEP, last + 1, seen, model, decision));
    if (model >= 511 || model <= -512)
      fail($sformatf("soft symbol %0d is saturated in the model, so the FB[1] step cannot be checked", last + 1));
    else if (seen != wanted)
      fail($sformatf("soft symbol %0d is %0d after FB[1] was raised by %0d, expected %0d", last + 1, seen, 1024 * NEAREST_STEP, wanted));
    fb_write(1, saved);
  endtask

  task automatic wait_mid_field();
    wait (fs_events > 0);
    wait_outputs(fs_index[fs_events - 1] + 1300);
  endtask

  task automatic test_rxstop();
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] saved_i;
    logic [15:0] saved_q;
    logic [15:0] saved_edge;
    int events;
    rx_period_ns = RX_MAX_NS;
    start_case("workload");
    wait_lock(1'b1, 600.0, "before stopping RX_CLK");
    events = fs_events;
    wait (fs_events > events);
    wait_mid_field();

    // first stop: every access leaves the state as it found it, so the model still holds
    pause_rx();
    #(2000.0);
    note($sformatf("RX_CLK stopped after %0d samples", rx_written));
    read_status(status);
    if (status[EST_BUSY] !== 1'b0)
      fail($sformatf("STATUS 0x%04h: estimator busy in the middle of a field", status));
    register_checks();
    mf_tap_checks();
    fb_tap_checks();
    ring_read(ff_i(3), value);
    if (value === FF_CURSOR_RESET)
      fail("FF_I[3] still at its reset value in decision-directed operation");
    ring_read(ff_q(10), value);
    ring_flush();
    resume_rx();
    wait_outputs(out_count + 200);

    // second stop: the nearest feedback tap, feedforward writes and an access held in flight
    pause_rx();
    #(2000.0);
    note($sformatf("RX_CLK stopped after %0d samples", rx_written));
    nearest_tap_check();
    stop_exact_compare();
    ring_read(ff_i(5), saved_i);
    ring_read(ff_q(5), saved_q);
    ring_read(ff_i(0), saved_edge);
    ring_write(ff_i(5), saved_i + 16'd512);
    ring_write(ff_q(5), saved_q - 16'd512);
    ring_write(ff_i(0), saved_edge - 16'd256);
    expect_read(ff_i(5), saved_i + 16'd512, 16'hFFFF, "FF_I[5] written");
    expect_read(ff_q(5), saved_q - 16'd512, 16'hFFFF, "FF_Q[5] written");
    expect_read(ff_i(0), saved_edge - 16'd256, 16'hFFFF, "FF_I[0] written");
    held_access_check();
    ring_flush();
    resume_rx();

    // adaptation goes on from the written values
    wait_outputs(out_count + 20);
    ring_read(ff_i(5), value);
    if (magnitude(signed16(value) - signed16(saved_i + 16'd512)) >= 256)
      fail($sformatf("FF_I[5] read %0d after restart, written %0d", signed16(value), signed16(saved_i + 16'd512)));
    ring_read(ff_q(5), value);
    if (magnitude(signed16(value) - signed16(saved_q - 16'd512)) >= 256)
      fail($sformatf("FF_Q[5] read %0d after restart, written %0d", signed16(value), signed16(saved_q - 16'd512)));
    wait_outputs(out_count + 200);
    pause_rx();
    #(2000.0);
    check_lossless_count();

    // the later stops follow fast bursts that drop samples, so the model no longer applies
    stop_compare();
    overflow_stop_check();
    stop_rx(1);
    wait_quiet();
  endtask

  // A burst at 20 MSym/s fills the FIFO, RX_CLK stops, and the FIFO drains during the stop.
  // The stream then returns at 10.762 MSym/s and must not lose a sample. The pair captured
  // before the stop is written by the first rising edge after it, so it is counted then.
  task automatic burst_stop_restart(input int burst, output bit overflowed);
    logic [15:0] status;
    int samples;
    int written;
    int outputs;
    string what;
    ring_write(REG_STATUS, 16'h0300);
    read_status(status);
    if ((status & 16'h0300) !== 16'h0000)
      fail($sformatf("burst of %0d: STATUS 0x%04h before the burst", burst, status));
    samples = rx_next;
    rx_period_ns = RX_BURST_NS;
    wait (rx_next >= samples + burst);
    pause_rx();
    rx_period_ns = RX_NOMINAL_NS;
    #(RX_STOP_NS);
    read_status(status);
    overflowed = status[RX_OVERFLOW];
    ring_write(REG_STATUS, 16'h0300);
    read_status(status);
    if ((status & 16'h0300) !== 16'h0000 || ALARM !== 1'b0)
      fail($sformatf("burst of %0d: STATUS 0x%04h and ALARM %b after clearing with RX_CLK stopped", burst, status, ALARM));

    written = rx_written;
    outputs = out_count;
    alarm_seen_high = 0;
    resume_rx();
    wait (rx_next >= samples + burst + RESTART_SAMPLES);
    pause_rx();
    #(2000.0);
    read_status(status);
    what = overflowed ? "overflowed" : "did not overflow";
    note($sformatf("burst of %0d samples at 20 MSym/s %s, RX_CLK stopped for %0.0f us: %0d samples and %0d soft symbols after the restart, STATUS 0x%04h",
                   burst, what, RX_STOP_NS / 1000.0, rx_written - written, out_count - outputs, status));
    // a drop just before the stop flags the first sample written after it, so RX_DISCONTINUITY
    // may be set again only after a burst that overflowed
    what = alarm_seen_high ? "rose" : "stayed low";
    if (status[RX_OVERFLOW] !== 1'b0 || alarm_seen_high || (!overflowed && status[RX_DISCONTINUITY] !== 1'b0))
      fail($sformatf("burst of %0d: STATUS 0x%04h %0d samples after the restart from an empty FIFO, ALARM %s",
                     burst, status, rx_written - written, what));
    if (out_count - outputs != rx_written - written)
      fail($sformatf("burst of %0d: %0d soft symbols for %0d samples after the restart from an empty FIFO",
                     burst, out_count - outputs, rx_written - written));
    resume_rx();
  endtask

  task automatic overflow_stop_check();
    bit overflowed;
    int last_clean;
    rx_period_ns = RX_NOMINAL_NS;
    resume_rx();
    wait_outputs(out_count + 100);

    // bursts that overflow the FIFO, ending at four phases of its pointers
    for (int burst = OVERFLOW_BURST; burst < OVERFLOW_BURST + 4; burst++) begin
      burst_stop_restart(burst, overflowed);
      if (!overflowed)
        fail($sformatf("a burst of %0d samples at 20 MSym/s did not set RX_OVERFLOW", burst));
      wait_outputs(out_count + 20);
    end

    // bursts one sample longer each time, up to the first that overflows, so that the
    // longest one without an overflow stops RX_CLK with the FIFO within one entry of full
    last_clean = 0;
    overflowed = 0;
    for (int burst = FULL_BURST_FIRST; burst <= FULL_BURST_LAST && !overflowed; burst++) begin
      burst_stop_restart(burst, overflowed);
      if (!overflowed)
        last_clean = burst;
      wait_outputs(out_count + 20);
    end
    if (!overflowed || last_clean == 0)
      fail($sformatf("bursts of %0d to %0d samples found no length that just overflows the FIFO", FULL_BURST_FIRST, FULL_BURST_LAST));
    else
      note($sformatf("the longest burst without an overflow is %0d samples", last_clean));
  endtask

  // the first estimate after RST_N lands whole in the shadow bank
  task automatic estimator_check();
    logic [15:0] status;
    int field_sync;
    int wrong;
    field_sync = PROBE_FIELD + PN_START + PN_PREFIX - 1;
    make_pn511();
    make_probe_stream();
    expected_taps(field_sync);
    start_stream();
    wait (!rx_active);
    #(ESTIMATE_FRAMES * 12 * core_period_ns);
    if (fs_events != 1 || fs_index[0] != field_sync + 5)
      fail($sformatf("probe stream: %0d field syncs, the first at soft symbol %0d, expected one at %0d", fs_events, fs_index[0], field_sync + 5));
    read_status(status);
    if (status[EST_BUSY] !== 1'b0 || status[SHADOW_PENDING] !== 1'b1 || status[LIVE_VALID] !== 1'b0)
      fail($sformatf("STATUS 0x%04h %0d frames after the probe's capture", status, ESTIMATE_FRAMES));
    read_bank(1);
    wrong = 0;
    for (int tap = 0; tap < MF_TAPS; tap++) begin
      if (bank_taps[tap] !== {4'h0, probe_taps[tap]}) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("MF1[%0d] read 0x%04h after the probe's estimate, expected 0x%04h", tap, bank_taps[tap], probe_taps[tap]));
      end
    end
    note($sformatf("probe estimate: %0d of %0d shadow taps as expected, cursor tap 0x%03h", MF_TAPS - wrong, MF_TAPS, probe_taps[29]));
  endtask

  task automatic test_taps();
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] live_value;
    logic [15:0] saved;
    int events;
    int base;
    int live;
    int shadow;
    bit pending;
    int before_3;
    int written_3;
    int read_3;
    int first_read;
    int second_read;
    int saved_62;
    rx_period_ns = RX_MAX_NS;
    estimator_check();
    start_case("workload");
    wait_lock(1'b1, 600.0, "before the tap accesses");
    events = fs_events;
    wait (fs_events > events);
    base = fs_index[fs_events - 1];
    read_status(status);
    live = status[LIVE_BANK];
    shadow = 1 - live;

    // matched-filter shadow taps while the estimator loads them; either write may win
    wait_outputs(base + 600);
    pending = 0;
    for (int round = 0; round < 12 && !pending; round++) begin
      ring_write(mf(shadow, 0), {4'h0, 6'(round + 3), 6'(-round - 3)});
      ring_read(mf(shadow, 0), value);
      read_status(status);
      pending = status[SHADOW_PENDING];
      if (status[LIVE_BANK] != live[0])
        fail($sformatf("STATUS 0x%04h: bank swapped between field syncs", status));
    end
    if (!pending)
      fail("the shadow bank was never marked ready after the field sync");
    ring_write(mf(shadow, 0), MF_MARK);
    expect_read(mf(shadow, 0), MF_MARK, 16'hFFFF, "shadow tap 0 after the load");
    ring_read(mf(live, 0), live_value);

    // a feedback write joins the LMS write of its row and adaptation goes on from it
    stop_exact_compare();
    read_status(status);
    if (status[TRAINED] !== 1'b1)
      fail($sformatf("STATUS 0x%04h: not in decision-directed operation", status));
    fb_read(3, before_3);
    written_3 = before_3 + 4096;
    fb_write(3, written_3);
    fb_read(3, read_3);
    note($sformatf("FB[3] %0d, written %0d, read back %0d", before_3, written_3, read_3));
    if (magnitude(read_3 - written_3) >= 2048)
      fail($sformatf("FB[3] read %0d after writing %0d over %0d", read_3, written_3, before_3));

    // each bank keeps its own taps through the swap at the next field sync
    events = fs_events;
    while (fs_events == events && $realtime < watchdog_ns) begin
      expect_read(mf(shadow, 0), MF_MARK, 16'hFFFF, "shadow tap 0 before the swap");
      expect_read(mf(live, 0), live_value, 16'hFFFF, "live tap 0 before the swap");
    end
    expect_read(mf(shadow, 0), MF_MARK, 16'hFFFF, "tap 0 of the bank that went live");
    expect_read(mf(live, 0), live_value, 16'hFFFF, "tap 0 of the bank that left");
    expect_read(REG_MF_STATUS, {13'h0000, 1'b0, 1'b1, shadow[0]}, 16'h0007, "MF_STATUS after the swap");

    // a live-bank write takes effect from the next read
    live = shadow;
    ring_read(mf(live, 109), saved);
    ring_write(mf(live, 109), MF_EDGE);
    expect_read(mf(live, 109), MF_EDGE, 16'hFFFF, "live tap 109 written");
    ring_write(mf(live, 109), saved);

    // atomic 19-bit access on a tap that moves around zero
    wait_outputs(fs_index[fs_events - 1] + 600);
    fb_write(60, 0);
    fb_read(60, first_read);
    fb_read(60, second_read);
    note($sformatf("FB[60] written 0, read %0d and %0d", first_read, second_read));
    if (magnitude(first_read) >= 16384 || magnitude(second_read) >= 16384 || magnitude(second_read - first_read) >= 16384)
      fail($sformatf("FB[60] read %0d and %0d after writing zero, a torn read", first_read, second_read));
    fb_read(62, saved_62);
    ring_write(fb_lo(62), saved_62[15:0] ^ 16'h8000);
    fb_read(62, first_read);
    if (magnitude(first_read - saved_62) >= 16384)
      fail($sformatf("FB[62] moved from %0d to %0d on a write of FB_LO alone", saved_62, first_read));
    ring_flush();

    wait_outputs(out_count + 100);
    stop_rx(1);
    wait_quiet();
    check_lossless_count();
  endtask

  task automatic test_sync();
    logic [15:0] status;
    logic [15:0] cursor;
    int field_outputs [EVENTS];
    int field_count;
    int last_seg;
    int phase;
    int live;
    int shadow;
    int events;
    int samples;
    bit cleared;
    rx_period_ns = RX_MAX_NS;
    load_replay("workload");
    start_case("sync");

    field_count = 0;
    last_seg = -1;
    for (int index = 0; index < expect_lines; index++) begin
      if (expect_data[index][11] && field_count < EVENTS) begin
        field_outputs[field_count] = index;
        field_count++;
      end
      if (expect_data[index][10])
        last_seg = index;
    end
    if (field_count < 3 || last_seg < 32) begin
      fail("the sync case needs three field syncs");
      return;
    end

    // the replay after the case continues its segment phase from the workload case, so the
    // chip stays locked. The last SEG_SYNC marks sample last_seg - 32 at c = 0.
    phase = (rx_lines - (last_seg - 32)) % SEGMENT;
    replay_start = replay_first_field + replay_segments * SEGMENT + phase;
    rx_stop_at = rx_lines + 4 * SEGMENT;

    // with EST_ENABLE clear before the next to last field sync, the chip swaps there as the
    // model does but arms no estimate, so the last field sync finds no shadow. The model
    // swaps there, so y is compared up to that field sync and the flags to the end.
    exact_below = field_outputs[field_count - 1] - 4;
    wait_outputs(field_outputs[field_count - 3] + 1300);
    cleared = 0;
    while (!cleared && out_count < field_outputs[field_count - 2] - 400) begin
      read_status(status);
      if (status[SHADOW_PENDING] && !status[EST_BUSY]) begin
        ring_write(REG_CTRL, CTRL_RESET & ~(16'h0001 << EST_ENABLE));
        cleared = 1;
      end
    end
    if (!cleared)
      fail("no ready shadow to leave for the next to last field sync");

    // a field sync with no shadow ready
    wait_outputs(field_outputs[field_count - 1] - 400);
    read_status(status);
    if (status[SHADOW_PENDING] !== 1'b0 || status[EST_BUSY] !== 1'b0)
      fail($sformatf("STATUS 0x%04h: shadow pending or estimator busy with EST_ENABLE clear", status));
    live = status[LIVE_BANK];
    shadow = 1 - live;
    events = fs_events;
    wait_field_sync(events + 1, 200.0);
    read_status(status);
    if (status[LIVE_BANK] != live[0] || status[SHADOW_PENDING] !== 1'b0 || status[LIVE_VALID] !== 1'b1)
      fail($sformatf("STATUS 0x%04h after a field sync with no shadow ready, live bank was %0d", status, live));

    // a ring load of the shadow and a ready mark, then the swap at the next field sync
    ring_read(mf(live, 29), cursor);
    ring_write(mf(shadow, 29), cursor);
    ring_write(mf(shadow, 0), MF_MARK);
    ring_write(mf(shadow, 109), MF_EDGE);
    expect_read(mf(shadow, 29), cursor, 16'hFFFF, "shadow cursor tap");
    expect_read(mf(shadow, 0), MF_MARK, 16'hFFFF, "shadow tap 0");
    expect_read(mf(shadow, 109), MF_EDGE, 16'hFFFF, "shadow tap 109");
    expect_read(REG_MF_STATUS, {13'h0000, 1'b0, 1'b1, live[0]}, 16'h0007, "MF_STATUS before the ready mark");
    ring_write(REG_MF_STATUS, 16'h0004);
    expect_read(REG_MF_STATUS, {13'h0000, 1'b1, 1'b1, live[0]}, 16'h0007, "MF_STATUS after the ready mark");
    ring_write(REG_STATUS, 16'h0200);
    if (rx_next >= rx_lines)
      fail("the ring load ran past the end of the case");
    events = fs_events;
    wait_field_sync(events + 1, 2.0 * SEGMENT * segments_per_field * rx_period_ns / 1000.0);
    expect_read(REG_MF_STATUS, {13'h0000, 1'b0, 1'b1, shadow[0]}, 16'h0007, "MF_STATUS after the swap");
    expect_read(mf(shadow, 109), MF_EDGE, 16'hFFFF, "tap 109 of the bank that went live");
    if (LOCK !== 1'b1)
      fail("LOCK low after the swap");

    // FIFO overflow from a fast RX_CLK
    read_status(status);
    if (status[RX_OVERFLOW] !== 1'b0 || status[RX_DISCONTINUITY] !== 1'b0 || ALARM !== 1'b0)
      fail($sformatf("STATUS 0x%04h and ALARM %b before the overflow", status, ALARM));
    samples = rx_next;
    rx_period_ns = RX_FAST_NS;
    wait (rx_next >= samples + 400);
    rx_period_ns = RX_MAX_NS;
    if (!alarm_seen_high || ALARM !== 1'b1)
      fail("ALARM did not rise on a FIFO overflow");
    read_status(status);
    if (status[RX_OVERFLOW] !== 1'b1 || status[RX_DISCONTINUITY] !== 1'b1)
      fail($sformatf("STATUS 0x%04h after a FIFO overflow", status));
    wait_lock(1'b0, 100.0, "after the overflow");
    ring_write(REG_STATUS, 16'h0100);
    read_status(status);
    if (status[RX_OVERFLOW] !== 1'b0)
      fail($sformatf("STATUS 0x%04h: RX_OVERFLOW not cleared by writing 1", status));
    if (ALARM !== 1'b0)
      fail("ALARM still high after RX_OVERFLOW was cleared");
    stop_rx(1);
    wait_quiet();
    if (out_count < expect_lines)
      fail($sformatf("only %0d soft symbols for a case of %0d", out_count, expect_lines));
    if (lost_segments == 0)
      fail("the sync case never lost segment sync in the output stream");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 14);
    errors = 0;
    RX_CLK = 1'b0;
    RX_D = '0;
    CORE_CLK = 1'b0;
    RST_N = 1'b0;
    SCAN_EN = 1'b0;
    TEST_MODE = 1'b0;
    RING_CLK = 1'b0;
    RING_RST_N = 1'b1;
    RING_FS = 1'b0;
    RING_DI = 1'b0;
    core_hold = 0;
    core_stopped = 0;
    core_edges = 0;
    rx_first = 0;
    rx_next = 0;
    rx_stop_at = 0;
    rx_written = 0;
    rx_active = 0;
    rx_pause_request = 0;
    rx_paused = 0;
    monitor_on = 0;
    in_reset = 0;
    output_checks = 0;
    out_edges_armed = 0;
    core_edges_at_out_edge = 0;
    out_fall_time = 0.0;
    expect_lines = 0;
    mismatches = 0;
    lock_seen_high = 0;
    lock_low_time = 0.0;
    alarm_seen_high = 0;
    frame_word = '0;
    frame_seen = '0;
    frames_asked = 0;
    frames_done = 0;
    access_write = 0;
    access_address = '0;
    access_data = '0;
    access_result = '0;
    access_polls = 0;
    accesses_asked = 0;
    accesses_done = 0;
    ring_posted = 0;
    ring_posted_write = 0;
    ring_posted_address = '0;
    ring_posted_data = '0;
    replay_lines = 1;
    replay_start = 0;
    rx_period_ns = RX_MAX_NS;
    watchdog_ns = 6.0e6;
    reset_monitor();

    core_period_ns = 7.2727;
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0)
      note("no +period_ns, CORE_CLK at 7.2727 ns");
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "";

    fork
      core_clock();
      ring_clock();
      watchdog();
      frame_engine();
      access_engine();
    join_none
    power_up();

    note($sformatf("test %s, CORE_CLK %0.4f ns", test_name, core_period_ns));
    if (test_name == "workload")
      test_stream("workload", RX_MAX_NS, 1'b1);
    else if (test_name == "preecho")
      test_preecho();
    else if (test_name == "bubbles")
      test_stream("bubbles", RX_NOMINAL_NS, 1'b0);
    else if (test_name == "reset_chip")
      test_reset_chip();
    else if (test_name == "reset_ring")
      test_reset_ring();
    else if (test_name == "reset_rx")
      test_reset_rx();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "rxstop")
      test_rxstop();
    else if (test_name == "taps")
      test_taps();
    else if (test_name == "sync")
      test_sync();
    else
      fail({"unknown +test=", test_name});
    finish_bench();
  end

endmodule
