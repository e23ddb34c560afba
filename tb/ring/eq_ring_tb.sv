module eq_ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CORE_CLK at 137.5 MHz to the picosecond, so that its edges can be predicted
  localparam real CORE_HALF_NS = 3.636;
  localparam real RING_HALF_NS = 50.0;
  localparam real RING_INPUT_NS = 30.0;
  localparam real RESET_SKEW_NS = 0.3;
  localparam real DEPOSIT_NS = 1.0;
  localparam real RELEASE_NS = 2.0;
  localparam real RING_RESET_NS = 500.0;
  localparam real SETTLE_NS = 600.0;
  localparam real EDGE_MARGIN_NS = 1.0;

  localparam int COPIES = 3;
  localparam int EDGES = 12;
  localparam int MAX_SPLIT = 8;
  localparam int LOG = 16;

  localparam logic [12:0] REG_ID = 13'h0000;
  localparam logic [12:0] REG_MU = 13'h0003;
  localparam logic [12:0] REG_FF_I0 = 13'h0200;
  localparam logic [15:0] ID_VALUE = 16'h5EA1;
  localparam logic [15:0] MU_RESET = 16'hDCDB;
  localparam logic [15:0] OLD_WDATA = 16'h3C3C;
  localparam logic [15:0] CUT_WDATA = 16'h1234;
  localparam logic [15:0] CHECK_WDATA = 16'h5A5A;

  // log entries
  localparam logic [3:0] LOG_DFE_WRITE = 4'h1;
  localparam logic [3:0] LOG_MF_WRITE = 4'h2;
  localparam logic [3:0] LOG_MU = 4'h3;
  localparam logic [3:0] LOG_CTRL = 4'h4;

  logic       core_clk = 1'b0;
  logic       ring_clk_in = 1'b0;
  logic       rst_n_in = 1'b1;
  logic [2:0] ring_rst_n_in = 3'b111;
  logic       ring_fs = 1'b0;
  logic       ring_di = 1'b0;
  wire  [2:0] ring_do;
  bit         logging = 0;

  logic [31:0] events [COPIES][LOG];
  int          event_count [COPIES];

  // copy 0 takes RING_RST_N just before the edge under test, copies 1 and 2
  // just after it, and copy 2 then takes a mix of the registers of the two
  for (genvar index = 0; index < COPIES; index++) begin : copy
    wire        dreg_req;
    wire        dreg_we;
    wire [11:0] dreg_addr;
    wire [15:0] dreg_wdata;
    logic       dreg_ack = 1'b0;
    logic [15:0] dreg_rdata = '0;
    wire        mreg_req;
    wire        mreg_we;
    wire [11:0] mreg_addr;
    wire [15:0] mreg_wdata;
    logic       mreg_ack = 1'b0;
    logic [15:0] mreg_rdata = '0;
    wire [15:0] mu;
    wire        rx_soft_reset;
    wire        core_soft_reset;
    wire        dd_enable;
    wire        est_enable;
    logic [15:0] last_mu;
    logic [3:0]  last_ctrl;
    int          dreg_wait = 0;
    int          mreg_wait = 0;

    ring_unit unit (
      .core_clk(core_clk),
      .rx_clk_in(1'b0),
      .ring_clk_in(ring_clk_in),
      .rst_n_in(rst_n_in),
      .ring_rst_n_in(ring_rst_n_in[index]),
      .test_mode(1'b0),
      .ring_fs(ring_fs),
      .ring_di(ring_di),
      .ring_do(ring_do[index]),
      .seg_locked(1'b0),
      .live_valid(1'b0),
      .live_bank(1'b0),
      .shadow_pending(1'b0),
      .trained(1'b0),
      .est_busy(1'b0),
      .overflow_event(1'b0),
      .disc_event(1'b0),
      .dreg_req(dreg_req),
      .dreg_we(dreg_we),
      .dreg_addr(dreg_addr),
      .dreg_wdata(dreg_wdata),
      .dreg_rdata(dreg_rdata),
      .dreg_ack(dreg_ack),
      .mreg_req(mreg_req),
      .mreg_we(mreg_we),
      .mreg_addr(mreg_addr),
      .mreg_wdata(mreg_wdata),
      .mreg_rdata(mreg_rdata),
      .mreg_ack(mreg_ack),
      .chest_req(1'b0),
      .chest_we(1'b0),
      .chest_addr(12'h000),
      .chest_wdata(16'h0000),
      .chest_ack(),
      .rx_soft_reset(rx_soft_reset),
      .core_soft_reset(core_soft_reset),
      .dd_enable(dd_enable),
      .est_enable(est_enable),
      .mu(mu),
      .lock(),
      .alarm()
    );

    // unit slaves answer two cycles into a request, reads with a value made
    // from the address
    always @(posedge core_clk) begin
      dreg_ack <= 1'b0;
      if (dreg_req === 1'b1 && dreg_ack !== 1'b1) begin
        dreg_wait <= dreg_wait + 1;
        if (dreg_wait == 2) begin
          dreg_wait <= 0;
          dreg_ack <= 1'b1;
          dreg_rdata <= {4'h1, dreg_addr};
          if (dreg_we === 1'b1)
            add_event(index, {LOG_DFE_WRITE, dreg_addr, dreg_wdata});
        end
      end
      mreg_ack <= 1'b0;
      if (mreg_req === 1'b1 && mreg_ack !== 1'b1) begin
        mreg_wait <= mreg_wait + 1;
        if (mreg_wait == 2) begin
          mreg_wait <= 0;
          mreg_ack <= 1'b1;
          mreg_rdata <= {4'h2, mreg_addr};
          if (mreg_we === 1'b1)
            add_event(index, {LOG_MF_WRITE, mreg_addr, mreg_wdata});
        end
      end
    end

    // register writes seen at the unit's outputs
    always @(posedge core_clk) begin
      if (logging && mu !== last_mu)
        add_event(index, {LOG_MU, 12'h000, mu});
      if (logging && {est_enable, dd_enable, core_soft_reset, rx_soft_reset} !== last_ctrl)
        add_event(index, {LOG_CTRL, 24'h000000, est_enable, dd_enable, core_soft_reset, rx_soft_reset});
      last_mu <= mu;
      last_ctrl <= {est_enable, dd_enable, core_soft_reset, rx_soft_reset};
    end
  end

  `include "ring_registers.svh"

  initial begin
    #1.3;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  initial begin
    #23.1;
    forever #(RING_HALF_NS) ring_clk_in = !ring_clk_in;
  end

  realtime core_rise = 0.0;
  always @(posedge core_clk)
    core_rise = $realtime;

  function automatic void add_event(int index, logic [31:0] entry);
    if (event_count[index] < LOG)
      events[index][event_count[index]] = entry;
    event_count[index]++;
  endfunction

  // run state
  string copy_name [COPIES];
  string copy_error [COPIES];
  int    scenarios = 0;
  int    failed_scenarios = 0;
  int    split [MAX_SPLIT];
  int    split_count;
  bit    split_known;
  bit    split_changed;
  logic [31:0] seen [COPIES];
  realtime fs_time;
  event  fs_edge;

  function automatic void copy_fail(int index, string message);
    if (copy_error[index] == "")
      copy_error[index] = message;
  endfunction

  function automatic logic [31:0] command(bit write, logic [12:0] address, logic [15:0] data);
    return {1'b1, write, 1'b0, address, data};
  endfunction

  function automatic string access_name(bit write, logic [12:0] address);
    return $sformatf("%s of 0x%04h", write ? "write" : "read", address);
  endfunction

  // one frame, from the input point after a RING_CLK edge to the input point
  // after the RING_FS edge; seen is what RING_DO showed, the response loaded at
  // the previous RING_FS edge
  task automatic send_frame(input logic [31:0] word);
    for (int position = 31; position >= 0; position--) begin
      for (int index = 0; index < COPIES; index++)
        seen[index][position] = ring_do[index];
      ring_di = word[position];
      ring_fs = position == 0;
      @(posedge ring_clk_in);
      if (position == 0) begin
        fs_time = $realtime;
        -> fs_edge;
      end
      #(RING_INPUT_NS);
    end
    ring_fs = 1'b0;
    ring_di = 1'b0;
  endtask

  task automatic ring_align();
    @(posedge ring_clk_in);
    #(RING_INPUT_NS);
  endtask

  // Accesses back to back: the poll after each command shows it accepted and
  // in flight, and the next command's frame shows it done. The last access is
  // checked for DONE only when a closing poll is asked for.
  bit          access_write [4];
  logic [12:0] access_address [4];
  logic [15:0] access_data [4];
  logic [15:0] access_wanted [4];

  function automatic void add_access(int index, bit write, logic [12:0] address, logic [15:0] data, logic [15:0] wanted);
    access_write[index] = write;
    access_address[index] = address;
    access_data[index] = data;
    access_wanted[index] = wanted;
  endfunction

  task automatic ring_sequence(input int count, input bit closing_poll);
    bit accepted [COPIES];
    logic [31:0] want;
    int last;
    for (int index = 0; index < COPIES; index++)
      accepted[index] = 0;
    for (int step = 0; step <= count; step++) begin
      if (step < count)
        send_frame(command(access_write[step], access_address[step], access_data[step]));
      else if (closing_poll)
        send_frame('0);

      // done
      last = step - 1;
      if (step > 0 && (step < count || closing_poll)) begin
        want = {2'b10, access_write[last], access_address[last],
                access_write[last] ? access_data[last] : access_wanted[last]};
        for (int index = 0; index < COPIES; index++) begin
          if (accepted[index] && seen[index] !== want)
            copy_fail(index, $sformatf("%s: response 0x%08h a frame after the command, expected 0x%08h",
                                       access_name(access_write[last], access_address[last]), seen[index], want));
        end
      end

      // accepted
      if (step < count) begin
        send_frame('0);
        want = {2'b00, access_write[step], access_address[step], 16'h0000};
        for (int index = 0; index < COPIES; index++) begin
          accepted[index] = seen[index] === want;
          if (!accepted[index])
            copy_fail(index, $sformatf("%s: response 0x%08h to the command, expected 0x%08h",
                                       access_name(access_write[step], access_address[step]), seen[index], want));
        end
      end
    end
  endtask

  function automatic realtime next_core_rise(realtime after);
    realtime period;
    realtime rise;
    period = 2.0 * CORE_HALF_NS;
    rise = core_rise;
    while (rise <= after)
      rise += period;
    return rise;
  endfunction

  // RING_RST_N around the core edge under test, then the split of copy 2
  task automatic cut(input int edge_index, input int pattern);
    realtime edge_time;
    int count;
    @(fs_edge);
    edge_time = next_core_rise(fs_time) + (edge_index - 1) * 2.0 * CORE_HALF_NS;
    #(edge_time - RESET_SKEW_NS - $realtime);
    ring_rst_n_in[0] = 1'b0;
    #(2.0 * RESET_SKEW_NS);
    ring_rst_n_in[2:1] = 2'b00;
    #(DEPOSIT_NS - RESET_SKEW_NS);

    // registers on which the two resets disagree
    count = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_value(0, index) !== register_value(1, index)) begin
        if (!split_known && count < MAX_SPLIT)
          split[count] = index;
        else if (split_known && (count >= split_count || split[count] != index))
          split_changed = 1;
        count++;
      end
    end
    if (!split_known) begin
      split_count = count;
      split_known = 1;
    end else if (count != split_count) begin
      split_changed = 1;
    end

    for (int bit_index = 0; bit_index < split_count && bit_index < MAX_SPLIT; bit_index++) begin
      if (pattern[bit_index])
        deposit_from_first(split[bit_index]);
    end
    #(RELEASE_NS - DEPOSIT_NS);
    for (int bit_index = 0; bit_index < split_count && bit_index < MAX_SPLIT; bit_index++) begin
      if (pattern[bit_index])
        release_register(split[bit_index]);
    end
  endtask

  function automatic string split_name(int pattern);
    string name;
    name = "";
    for (int bit_index = 0; bit_index < split_count && bit_index < MAX_SPLIT; bit_index++) begin
      if (pattern[bit_index] && name != "")
        name = {name, ", ", register_name(split[bit_index])};
      else if (pattern[bit_index])
        name = register_name(split[bit_index]);
    end
    if (name == "")
      name = "nothing";
    return name;
  endfunction

  // the write under the reset may complete or not, and nothing else is written
  function automatic bit log_allowed(int index);
    if (event_count[index] == 1)
      return events[index][0] === {LOG_MU, 12'h000, CHECK_WDATA};
    if (event_count[index] == 2)
      return events[index][0] === {LOG_MU, 12'h000, CUT_WDATA} && events[index][1] === {LOG_MU, 12'h000, CHECK_WDATA};
    return 0;
  endfunction

  function automatic string log_text(int index);
    string text;
    text = "";
    for (int entry = 0; entry < event_count[index] && entry < LOG; entry++)
      text = {text, $sformatf(" %08h", events[index][entry])};
    return text;
  endfunction

  task automatic run_scenario(input int edge_index, input int pattern);
    realtime wait_ns;
    string result;
    bit failed;

    for (int index = 0; index < COPIES; index++) begin
      copy_error[index] = "";
      event_count[index] = 0;
    end
    // RST_N falls from high, since a reset held from time zero has no edge
    logging = 0;
    ring_rst_n_in = 3'b111;
    ring_fs = 1'b0;
    ring_di = 1'b0;
    rst_n_in = 1'b0;
    repeat (4) @(posedge core_clk);
    #(1.7);
    rst_n_in = 1'b1;
    #(SETTLE_NS);
    logging = 1;

    // two reads first, so that the write under the reset leaves the handshake
    // toggles set, and the access registers hold a read of another address
    // with other data until that write starts
    ring_align();
    add_access(0, 1'b0, REG_MU, 16'h0000, MU_RESET);
    add_access(1, 1'b0, REG_FF_I0, OLD_WDATA, {4'h1, REG_FF_I0[11:0]});
    ring_sequence(2, 1'b0);

    // the RING_FS edge of the write is placed at least a margin ahead of the
    // next core edge, so that copy 0's reset comes after it
    ring_align();
    while (next_core_rise($realtime + 32 * 2.0 * RING_HALF_NS - RING_INPUT_NS) -
           ($realtime + 32 * 2.0 * RING_HALF_NS - RING_INPUT_NS) < EDGE_MARGIN_NS)
      ring_align();
    fork
      cut(edge_index, pattern);
    join_none
    send_frame(command(1'b1, REG_MU, CUT_WDATA));
    wait_ns = fs_time + edge_index * 2.0 * CORE_HALF_NS + RING_RESET_NS - $realtime;
    #(wait_ns);
    ring_rst_n_in = 3'b111;
    #(SETTLE_NS);

    // every copy must answer again
    ring_align();
    add_access(0, 1'b0, REG_ID, 16'h0000, ID_VALUE);
    add_access(1, 1'b1, REG_MU, CHECK_WDATA, 16'h0000);
    add_access(2, 1'b0, REG_MU, 16'h0000, CHECK_WDATA);
    ring_sequence(3, 1'b1);
    repeat (4) @(posedge core_clk);
    for (int index = 0; index < COPIES; index++) begin
      if (!log_allowed(index))
        copy_fail(index, $sformatf("stray write: register writes seen%s", log_text(index)));
    end

    scenarios++;
    failed = 0;
    result = "";
    for (int index = 0; index < COPIES; index++) begin
      if (copy_error[index] != "") begin
        failed = 1;
        result = {result, $sformatf("\n  FAIL  %s: %s", copy_name[index], copy_error[index])};
      end
    end
    if (split_changed) begin
      failed = 1;
      result = {result, "\n  FAIL  the registers that differ changed between runs of this edge"};
    end
    if (failed)
      failed_scenarios++;
    if (split_count == 0)
      $display("%s  core edge %0d after RING_FS, no register differs%s", failed ? "FAIL" : "pass", edge_index, result);
    else
      $display("%s  core edge %0d after RING_FS, copy 2 takes from copy 0: %s (of %s)%s", failed ? "FAIL" : "pass",
               edge_index, split_name(pattern), split_name((1 << split_count) - 1), result);
  endtask

  initial begin
    int patterns;
    copy_name[0] = "copy 0 (RING_RST_N before the edge)";
    copy_name[1] = "copy 1 (RING_RST_N after the edge)";
    copy_name[2] = "copy 2 (split)";
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      split_known = 0;
      split_changed = 0;
      split_count = 0;
      patterns = 1;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        run_scenario(edge_index, pattern);
        if (pattern == 0) begin
          if (split_count > MAX_SPLIT) begin
            $display("FAIL  core edge %0d: %0d registers differ, more than the %0d that are split", edge_index, split_count, MAX_SPLIT);
            failed_scenarios++;
          end
          patterns = 1 << (split_count > MAX_SPLIT ? MAX_SPLIT : split_count);
        end
      end
    end
    if (failed_scenarios == 0)
      $display("UNIT SIM PASS  %0d runs", scenarios);
    else
      $display("UNIT SIM FAIL  %0d of %0d runs", failed_scenarios, scenarios);
    $finish;
  end

endmodule
