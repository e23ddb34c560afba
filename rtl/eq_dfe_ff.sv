module eq_dfe_ff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slot,
  input  logic        dfe_frame,
  input  logic        dfe_spill,
  input  logic        dfe_next,
  input  logic [11:0] mf_i,
  input  logic [11:0] mf_q,
  input  logic [7:0]  error,
  input  logic        error_adapt,
  input  logic [3:0]  error_shift,
  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [3:0]  ring_tap,
  input  logic        ring_q,
  input  logic [15:0] ring_wdata,
  output logic        ring_done,
  output logic [15:0] ring_rdata,
  output logic [16:0] yff
);

  function automatic logic [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [16:0] sat17(input logic signed [18:0] value);
    if (value > 19'sd65535) begin
      return 17'h0FFFF;
    end
    if (value < -19'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  // slot flags, decoded a cycle ahead; slot 0 is set at reset because the
  // frame counter leaves reset in slot 0
  logic        use_slot;
  logic [3:0]  use_tap;
  logic        first_slot;
  logic        last_sample;
  logic        update_alt;
  logic        sum_slot;
  logic        sum_first;
  logic        sum_end;
  logic [10:0] step_here;
  logic [10:0] update_here;
  logic        frame_start;
  logic        frame_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_slot <= 1'b0;
      use_tap <= '0;
      first_slot <= 1'b1;
      last_sample <= 1'b0;
      update_alt <= 1'b1;
      sum_slot <= 1'b0;
      sum_first <= 1'b0;
      sum_end <= 1'b0;
      step_here <= '0;
      update_here <= '0;
    end else begin
      use_slot <= dfe_frame && (slot != 4'd11);
      use_tap <= slot;
      first_slot <= slot == 4'd11;
      last_sample <= slot == 4'd9;
      update_alt <= (slot == 4'd11) || (slot == 4'd9);
      sum_slot <= (dfe_frame && (slot >= 4'd2)) || (dfe_spill && (slot == 4'd0));
      sum_first <= dfe_frame && (slot == 4'd2);
      sum_end <= dfe_spill && (slot == 4'd1);
      for (int k = 0; k < 11; k++) begin
        step_here[k] <= dfe_frame && (slot == 4'(k));
        update_here[k] <= dfe_frame && (slot == 4'(k + 1));
      end
    end
  end

  assign frame_start = dfe_frame && first_slot;
  assign frame_next = dfe_next && (slot == 4'd11);

  // slot 0 of a DFE frame puts m[n] at the head, and slots 1 to 11 rotate
  // head and ring by one place each, which lines them up again for the next
  // frame, and then tap k's m[n-k] is in place 11 in slot k + 2 and its
  // update's m[n-2-k] in place 3 in slot k; slot 0 follows no turn, so tap 0
  // finds it in place 2, and tap 10 takes m[n-12] from oldest
  logic        head_clk;
  logic        ring_clk;
  logic        frame_clk;
  logic        error_clk;
  logic [23:0] head;
  logic [23:0] ring [1:11];
  logic [23:0] oldest;
  logic [7:0]  error_use;
  logic        adapt_use;
  logic [3:0]  shift_use;

  eq_clk_gate u_head_gate (
    .clk(clk),
    .enable(dfe_frame || !rst_n),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  eq_clk_gate u_ring_gate (
    .clk(clk),
    .enable(use_slot || !rst_n),
    .test_enable(scan_en),
    .gclk(ring_clk)
  );

  eq_clk_gate u_frame_gate (
    .clk(clk),
    .enable(frame_start || !rst_n),
    .test_enable(scan_en),
    .gclk(frame_clk)
  );

  eq_clk_gate u_error_gate (
    .clk(clk),
    .enable(frame_next || !rst_n),
    .test_enable(scan_en),
    .gclk(error_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= first_slot ? {mf_i, mf_q} : ring[1];
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < 12; i++) begin
        ring[i] <= '0;
      end
    end else begin
      for (int i = 1; i < 11; i++) begin
        ring[i] <= ring[i+1];
      end
      ring[11] <= head;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
    end else begin
      oldest <= head;
    end
  end

  // e[n-2] is taken at the end of the frame before D(n), since the update
  // of tap 0 starts in slot 0
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_use <= '0;
      adapt_use <= 1'b0;
      shift_use <= '0;
    end else begin
      error_use <= error;
      adapt_use <= error_adapt;
      shift_use <= error_shift;
    end
  end

  // tap read port for the sum and the ring
  logic [15:0] tap_i [0:10];
  logic [15:0] tap_q [0:10];
  logic        skip_i [0:10];
  logic        skip_q [0:10];
  logic [3:0]  tap_select;
  logic [15:0] selected_i;
  logic [15:0] selected_q;
  logic [23:0] sample_use;

  assign tap_select = use_slot ? use_tap : ring_tap;
  assign sample_use = ring[11];

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int k = 0; k < 11; k++) begin
      if (tap_select == k) begin
        selected_i = tap_i[k];
        selected_q = tap_q[k];
      end
    end
  end

  // sum
  logic signed [15:0] use_i;
  logic signed [15:0] use_q;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic signed [31:0] sum;
  logic signed [18:0] sum_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_i <= '0;
      use_q <= '0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      use_i <= selected_i;
      use_q <= selected_q;
      product_i <= use_i * $signed(sample_use[23:12]);
      product_q <= use_q * $signed(sample_use[11:0]);
    end
  end

  assign sum_round = 19'((sum + 32'sd4096) >>> 13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      yff <= '0;
    end else begin
      if (sum_slot) begin
        sum <= (sum_first ? 32'sd0 : sum) + product_i - product_q;
      end
      if (sum_end) begin
        yff <= sat17(sum_round);
      end
    end
  end

  // update of tap k with e[n-2]: product in slot k, shift in slot k + 1 and
  // add in slot k + 2, which for tap 10 is slot 0 of the next frame
  logic [23:0]        sample_update;
  logic signed [19:0] update_product_i;
  logic signed [19:0] update_product_q;
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  logic               round_i;
  logic               round_q;
  logic               skip_step_i;
  logic               skip_step_q;
  logic signed [16:0] update_step_i;
  logic signed [16:0] update_step_q;
  logic               update_carry_i;
  logic               update_carry_q;
  logic               update_adapt;
  logic [15:0]        next_i;
  logic [15:0]        next_q;

  // the update sample is in place 3 except in slot 0 (place 2) and in the
  // slot of tap 10's product (oldest); update_alt, set for either, has the
  // outer select to itself, so that first_slot's other loads (the head, the
  // frame gate and the ring write) stay off the product's path, which missed
  // setup by 0.178 ns behind first_slot's buffered fanout once the chip's
  // clock tree was balanced (trial run 58, closure runs' record)
  always_comb begin
    sample_update = ring[3];
    if (update_alt) begin
      sample_update = last_sample ? oldest : ring[2];
    end
  end

  // round(v, s) is (v >> s) plus bit s - 1 of v, and that bit goes in as the
  // carry of the add; the Q tap subtracts, so its step is inverted and the
  // carry complemented
  assign shifted_i = update_product_i >>> shift_use;
  assign shifted_q = ~(update_product_q >>> shift_use);

  always_comb begin
    round_i = 1'b0;
    round_q = 1'b0;
    for (int s = 1; s < 16; s++) begin
      if (shift_use == s) begin
        round_i = update_product_i[s-1];
        round_q = update_product_q[s-1];
      end
    end
  end

  // a step beyond 17 bits saturates the 16-bit tap either way, so it is
  // clamped there to keep the add short; a tap written by the ring since its
  // last update gets a zero step instead
  function automatic logic [16:0] clamp17(input logic signed [19:0] value);
    if (value > 20'sd65535) begin
      return 17'h0FFFF;
    end
    if (value < -20'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  always_comb begin
    skip_step_i = 1'b0;
    skip_step_q = 1'b0;
    for (int k = 0; k < 11; k++) begin
      if (step_here[k]) begin
        skip_step_i = skip_i[k];
        skip_step_q = skip_q[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_product_i <= '0;
      update_product_q <= '0;
      update_step_i <= '0;
      update_step_q <= '0;
      update_carry_i <= 1'b0;
      update_carry_q <= 1'b0;
      update_adapt <= 1'b0;
    end else begin
      update_product_i <= $signed(error_use) * $signed(sample_update[23:12]);
      update_product_q <= $signed(error_use) * $signed(sample_update[11:0]);
      update_step_i <= skip_step_i ? 17'd0 : clamp17(shifted_i);
      update_step_q <= skip_step_q ? 17'd0 : clamp17(shifted_q);
      update_carry_i <= round_i && !skip_step_i;
      update_carry_q <= !round_q && !skip_step_q;
      update_adapt <= adapt_use;
    end
  end

  // carry-select add, because area mapping turns a plain adder into a ripple
  // chain: the upper bits are formed for both carries of the lower byte
  function automatic logic [15:0] add_step(input logic [15:0] tap, input logic [16:0] step, input logic carry);
    logic [8:0]  low;
    logic [9:0]  high_zero;
    logic [9:0]  high_one;
    logic [17:0] total;
    low = 9'(tap[7:0]) + 9'(step[7:0]) + 9'(carry);
    high_zero = 10'($signed(tap[15:8])) + 10'($signed(step[16:8]));
    high_one = 10'($signed(tap[15:8])) + 10'($signed(step[16:8])) + 10'd1;
    total = {low[8] ? high_one : high_zero, low[7:0]};
    return sat16(21'($signed(total)));
  endfunction

  assign next_i = add_step(use_i, update_step_i, update_carry_i);
  assign next_q = add_step(use_q, update_step_q, update_carry_q);

  // ring access
  logic ring_write;
  logic ring_read;

  assign ring_write = ring_req && ring_we && first_slot;
  assign ring_read = ring_req && !ring_we && !use_slot;
  assign ring_done = ring_write || ring_read;
  assign ring_rdata = ring_q ? selected_q : selected_i;

  // tap registers
  logic [15:0] bus_i;
  logic [15:0] bus_q;

  // a ring write lands in slot 0, where only tap 10 can be finishing its
  // update, so the other taps load from one bus and tap 10 alone has its own
  // select, and the write also cancels the tap's update in the next DFE frame
  assign bus_i = (ring_write && !ring_q) ? ring_wdata : next_i;
  assign bus_q = (ring_write && ring_q) ? ring_wdata : next_q;

  for (genvar k = 0; k < 11; k++) begin : g_tap
    logic        write_i;
    logic        write_q;
    logic        load_i;
    logic        load_q;
    logic        clk_i;
    logic        clk_q;
    logic [15:0] value_i;
    logic [15:0] value_q;
    logic        pending_i;
    logic        pending_q;

    assign write_i = ring_write && (ring_tap == k) && !ring_q;
    assign write_q = ring_write && (ring_tap == k) && ring_q;
    assign load_i = write_i || (update_here[k] && (update_adapt || pending_i));
    assign load_q = write_q || (update_here[k] && (update_adapt || pending_q));

    eq_clk_gate u_gate_i (
      .clk(clk),
      .enable(load_i || !rst_n),
      .test_enable(scan_en),
      .gclk(clk_i)
    );

    eq_clk_gate u_gate_q (
      .clk(clk),
      .enable(load_q || !rst_n),
      .test_enable(scan_en),
      .gclk(clk_q)
    );

    always_ff @(posedge clk_i or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= (k == 3) ? 16'd4096 : 16'd0;
        pending_i <= 1'b0;
      end else begin
        value_i <= (k == 10) ? (write_i ? ring_wdata : next_i) : bus_i;
        pending_i <= write_i;
      end
    end

    always_ff @(posedge clk_q or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
        pending_q <= 1'b0;
      end else begin
        value_q <= (k == 10) ? (write_q ? ring_wdata : next_q) : bus_q;
        pending_q <= write_q;
      end
    end

    assign tap_i[k] = value_i;
    assign tap_q[k] = value_q;
    assign skip_i[k] = pending_i;
    assign skip_q[k] = pending_q;
  end

endmodule
