module eq_mf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 7.2727;
  localparam int SLOTS = 12;
  localparam logic [11:0] MF_STATUS = 12'hF00;
  localparam int ACK_LIMIT = 20;

  // frames of a case, counted from the release of rst_n
  localparam int EARLY_FRAME = 2;
  localparam int PROBE_FRAME = 4;
  localparam int PROBES = 3;
  localparam int BEFORE_READ_FRAME = 8;
  localparam int FIELD_FRAME = 10;
  localparam int AFTER_READ_FRAME = 13;
  localparam int NEXT_FIELD_FRAME = 15;
  localparam int LAST_READ_FRAME = 17;
  localparam int FRAMES = 19;
  localparam int BUBBLE_FRAME = 6;

  localparam int MARK_NONE = 0;
  localparam int MARK_PULSE = 1;
  localparam int MARK_WRITE = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  seq_slot = 4'd0;
  logic        seq_start = 1'b1;
  logic        smp_valid = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        ctl_field_sync = 1'b0;
  logic        ctl_shadow_ready = 1'b0;
  wire  [7:0]  scan_out;
  wire         mf_valid;
  wire  [11:0] mf_i;
  wire  [11:0] mf_q;
  wire  [15:0] reg_rdata;
  wire         reg_ack;
  wire         ctl_live_bank;
  wire         ctl_live_valid;
  wire         ctl_shadow_pending;

  eq_mf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .seq_slot(seq_slot),
    .seq_start(seq_start),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .mf_valid(mf_valid),
    .mf_i(mf_i),
    .mf_q(mf_q),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .ctl_field_sync(ctl_field_sync),
    .ctl_shadow_ready(ctl_shadow_ready),
    .ctl_live_bank(ctl_live_bank),
    .ctl_live_valid(ctl_live_valid),
    .ctl_shadow_pending(ctl_shadow_pending)
  );

  initial begin
    #1.3;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  // case results
  int cases = 0;
  int failed_cases = 0;
  int case_errors;
  string case_name;

  // register master
  bit          request_open;
  bit          request_write;
  logic [15:0] request_data;
  int          request_cycle;
  int          ack_cycle;
  logic [15:0] ack_data;
  bit          ack_pending;

  function automatic int at(int frame, int slot);
    return SLOTS * frame + slot;
  endfunction

  // cycles are named against the frame of the first field sync
  function automatic string where(int cycle);
    string frame;
    if (cycle / SLOTS == FIELD_FRAME)
      frame = "F(n_fs)";
    else if (cycle / SLOTS > FIELD_FRAME)
      frame = $sformatf("F(n_fs) + %0d", cycle / SLOTS - FIELD_FRAME);
    else
      frame = $sformatf("F(n_fs) - %0d", FIELD_FRAME - cycle / SLOTS);
    return $sformatf("chip slot %0d of %s", cycle % SLOTS, frame);
  endfunction

  function automatic string mark_name(int kind, int cycle);
    string name;
    if (kind == MARK_PULSE)
      name = {"pulse in ", where(cycle)};
    else if (kind == MARK_WRITE)
      name = {"write acknowledged in ", where(cycle)};
    else
      name = "none";
    return name;
  endfunction

  function automatic void error(string message);
    case_errors++;
    if (case_errors <= 6)
      $display("  FAIL  %s: %s", case_name, message);
  endfunction

  // The master drives every input right after the clock edge, as the chip's
  // registers do, and drops reg_req in the cycle after reg_ack.
  task automatic start_request(int cycle, bit write, logic [15:0] data);
    request_open = 1;
    request_write = write;
    request_data = data;
    request_cycle = cycle;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = MF_STATUS;
    reg_wdata = write ? data : 16'h0000;
  endtask

  task automatic reset_partition();
    rst_n = 1'b0;
    seq_slot = 4'd0;
    seq_start = 1'b1;
    smp_valid = 1'b0;
    ctl_field_sync = 1'b0;
    ctl_shadow_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (4) @(posedge clk);
    if (reg_ack !== 1'b0)
      error("reg_ack under rst_n");
    #1.0;
    rst_n = 1'b1;
  endtask

  // One case: an optional first mark early in the field, then a second mark
  // placed around the swap of the field sync in FIELD_FRAME. second_at is
  // the cycle of the ctl_shadow_ready pulse, or the cycle in which the
  // MF_STATUS write is to be acknowledged.
  task automatic run_case(int first, int second, int second_at, bit bubble_after);
    int cycle;
    int frame;
    int slot;
    int field_end [2];
    bit swap [2];
    bit second_on_time;
    bit pending_before;
    bit pending_after;
    bit bank [3];
    bit valid [3];
    bit want_bank;
    bit want_valid;
    logic want_pending;
    int second_request;
    int latency;
    int probes_done;
    int probe_at;
    int second_start;
    int read_count;
    logic [2:0] read_want [3];
    bit second_done;
    bit bank_wrong;
    bit pending_wrong;

    case_errors = 0;
    case_name = {"first mark ", first == MARK_PULSE ? "pulse" : first == MARK_WRITE ? "write" : "none",
                 ", second mark ", mark_name(second, second_at)};
    if (bubble_after)
      case_name = {case_name, ", bubbles after the field syncs"};
    field_end[0] = at(FIELD_FRAME + 1, 0);
    field_end[1] = at(NEXT_FIELD_FRAME + 1, 0);

    // expected state from the rule of the bank swap
    pending_before = first != MARK_NONE;
    if (second == MARK_PULSE)
      second_on_time = second_at <= at(FIELD_FRAME, 10);
    else
      second_on_time = second_at <= at(FIELD_FRAME + 1, 0);
    swap[0] = pending_before || (second != MARK_NONE && second_on_time);
    pending_after = second != MARK_NONE && !second_on_time;
    swap[1] = pending_after;
    bank[0] = 0;
    valid[0] = 0;
    bank[1] = bank[0] ^ swap[0];
    valid[1] = valid[0] | swap[0];
    bank[2] = bank[1] ^ swap[1];
    valid[2] = valid[1] | swap[1];
    read_want[0] = {pending_before, valid[0], bank[0]};
    read_want[1] = {pending_after, valid[1], bank[1]};
    read_want[2] = {1'b0, valid[2], bank[2]};

    // a write's latency is found with writes of zero, which change nothing
    latency = 2;
    probes_done = 0;
    probe_at = -1;
    second_request = -1;
    second_done = 0;
    second_start = second == MARK_PULSE ? second_at : at(FIELD_FRAME + 1, 0);
    read_count = 0;
    bank_wrong = 0;
    pending_wrong = 0;
    request_open = 0;
    ack_pending = 0;

    reset_partition();
    for (cycle = 0; cycle < at(FRAMES, 0); cycle++) begin
      frame = cycle / SLOTS;
      slot = cycle % SLOTS;

      // symbol frame
      seq_slot = 4'(slot);
      seq_start = slot == 0;
      smp_valid = frame > 0 && frame != BUBBLE_FRAME &&
                  !(bubble_after && (frame == FIELD_FRAME + 1 || frame == NEXT_FIELD_FRAME + 1));
      smp_i = smp_valid ? 10'(3 * frame + 1) : 10'd0;
      smp_q = smp_valid ? 10'(-frame) : 10'd0;
      ctl_field_sync = smp_valid && (frame == FIELD_FRAME || frame == NEXT_FIELD_FRAME);

      // ready pulses
      ctl_shadow_ready = (first == MARK_PULSE && cycle == at(EARLY_FRAME, 3)) ||
                         (second == MARK_PULSE && cycle == second_at);

      // register master
      if (ack_pending) begin
        ack_pending = 0;
        request_open = 0;
        reg_req = 1'b0;
        reg_we = 1'b0;
      end
      if (!request_open) begin
        if (first == MARK_WRITE && cycle == at(EARLY_FRAME, 3))
          start_request(cycle, 1'b1, 16'h0004);
        else if (second == MARK_WRITE && probes_done < PROBES && probe_at < 0 && frame >= PROBE_FRAME + probes_done &&
                 frame < BEFORE_READ_FRAME - 1 && slot == ((second_at - latency) % SLOTS + SLOTS) % SLOTS) begin
          probe_at = cycle;
          start_request(cycle, 1'b1, 16'h0000);
        end else if (second_request >= 0 && cycle == second_request) begin
          second_start = cycle;
          start_request(cycle, 1'b1, 16'h0004);
        end
        else if (cycle == at(BEFORE_READ_FRAME, 3) || cycle == at(AFTER_READ_FRAME, 3) || cycle == at(LAST_READ_FRAME, 3))
          start_request(cycle, 1'b0, 16'h0000);
      end

      @(posedge clk);

      // outputs of this cycle
      want_bank = cycle <= field_end[0] ? bank[0] : cycle <= field_end[1] ? bank[1] : bank[2];
      want_valid = cycle <= field_end[0] ? valid[0] : cycle <= field_end[1] ? valid[1] : valid[2];
      if ((ctl_live_bank !== want_bank || ctl_live_valid !== want_valid) && !bank_wrong) begin
        bank_wrong = 1;
        error($sformatf("ctl_live_bank %b ctl_live_valid %b in %s, expected %b %b", ctl_live_bank, ctl_live_valid,
                        where(cycle), want_bank, want_valid));
      end
      if (cycle >= at(EARLY_FRAME + 1, 0) && cycle <= second_start)
        want_pending = pending_before;
      else if (cycle >= at(FIELD_FRAME + 2, 0) && cycle <= field_end[1])
        want_pending = pending_after;
      else if (cycle > field_end[1] + 2)
        want_pending = 1'b0;
      else
        want_pending = 1'bx;
      if (want_pending !== 1'bx && ctl_shadow_pending !== want_pending && !pending_wrong) begin
        pending_wrong = 1;
        error($sformatf("ctl_shadow_pending %b in %s, expected %b", ctl_shadow_pending, where(cycle), want_pending));
      end

      if (reg_ack === 1'b1) begin
        if (!request_open)
          error($sformatf("reg_ack without a request in %s", where(cycle)));
        ack_cycle = cycle;
        ack_data = reg_rdata;
        ack_pending = 1;
        if (request_cycle == probe_at) begin
          probes_done++;
          probe_at = -1;
          if (ack_cycle - request_cycle == latency) begin
            second_request = second_at - latency;
            probes_done = PROBES;
          end else begin
            latency = ack_cycle - request_cycle;
          end
        end else if (request_write && request_data == 16'h0004 && request_cycle == second_request) begin
          second_done = 1;
          if (ack_cycle != second_at)
            error($sformatf("the second mark was acknowledged in %s, wanted in %s", where(ack_cycle), where(second_at)));
        end else if (!request_write) begin
          if (read_count < 3 && ack_data[2:0] !== read_want[read_count])
            error($sformatf("MF_STATUS read 0x%0h in %s, expected 0x%0h", ack_data[2:0], where(request_cycle),
                            read_want[read_count]));
          read_count++;
        end
      end else if (request_open && cycle - request_cycle > ACK_LIMIT) begin
        error($sformatf("no reg_ack %0d cycles after the request of %s", ACK_LIMIT, where(request_cycle)));
        ack_pending = 1;
      end
      #1.0;
    end

    if (second == MARK_WRITE && second_request < 0)
      error($sformatf("no request slot found that is acknowledged in chip slot %0d", second_at % SLOTS));
    else if (second == MARK_WRITE && !second_done)
      error("the second mark was never acknowledged");
    if (read_count != 3)
      error($sformatf("%0d of 3 MF_STATUS reads answered", read_count));

    cases++;
    if (case_errors > 0) begin
      failed_cases++;
      $display("FAIL  %s (%0d errors)", case_name, case_errors);
    end else begin
      $display("pass  %s (swap at the field sync %0d, pending after it %0d, swap at the next %0d)", case_name, swap[0],
               pending_after, swap[1]);
    end
  endtask

  initial begin
    int second_at;
    @(posedge clk);
    for (int bubble = 0; bubble < 2; bubble++) begin
      for (int first = MARK_NONE; first <= MARK_WRITE; first++) begin
        run_case(first, MARK_NONE, 0, bubble[0]);
        for (int second = MARK_PULSE; second <= MARK_WRITE; second++) begin
          // pulses in chip slots 10 and 11 of the field sync's frame and slot 0 of the
          // next, writes acknowledged in slots 0 to 2 of the next frame
          for (int index = 0; index < 3; index++) begin
            second_at = second == MARK_PULSE ? at(FIELD_FRAME, 10) + index : at(FIELD_FRAME + 1, index);
            run_case(first, second, second_at, bubble[0]);
          end
        end
      end
    end
    if (failed_cases == 0)
      $display("UNIT SIM PASS  %0d cases", cases);
    else
      $display("UNIT SIM FAIL  %0d of %0d cases", failed_cases, cases);
    $finish;
  end

endmodule
