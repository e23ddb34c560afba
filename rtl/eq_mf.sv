module eq_mf #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [3:0]  seq_slot,
  input  logic        seq_start,
  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  output logic        mf_valid,
  output logic [11:0] mf_i,
  output logic [11:0] mf_q,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,
  input  logic        ctl_field_sync,
  input  logic        ctl_shadow_ready,
  output logic        ctl_live_bank,
  output logic        ctl_live_valid,
  output logic        ctl_shadow_pending
);

  logic local_rst_n;

  // The port's release is retimed here so that the reset tree of the whole
  // partition gets a full cycle, not what is left of the port budget.
  eq_reset_sync u_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(local_rst_n)
  );

  localparam int TAPS = 11 * LANES;
  localparam int ROW_BITS = 20 * LANES;

  // input registers
  logic [3:0]  slot;
  logic        frame_start;
  logic        symbol_frame;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        field_sync;
  logic        shadow_ready;
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [15:0] request_data;

  // the slot resets to 11 because eq_seq resets to slot 0 and the partition
  // runs one cycle behind it
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      slot <= 4'd11;
      frame_start <= 1'b0;
      symbol_frame <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      field_sync <= 1'b0;
      shadow_ready <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      slot <= seq_slot;
      frame_start <= seq_start;
      symbol_frame <= smp_valid;
      sample_i <= smp_i;
      sample_q <= smp_q;
      field_sync <= ctl_field_sync;
      shadow_ready <= ctl_shadow_ready;
      request <= reg_req;
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  assign scan_out = '0;

  logic write_slot;
  logic frame_end;

  assign write_slot = frame_start;
  assign frame_end = (slot == 4'd11);

  // symbol count and bank state
  logic [3:0] symbol_count;
  logic       frame_was_symbol;
  logic       live_bank;
  logic       live_valid;
  logic       shadow_pending;
  logic       swap;
  logic       status_mark;

  assign swap = frame_end && symbol_frame && field_sync && shadow_pending;

  // a ready mark in the cycle of the swap comes after the limit for that swap,
  // so it stays pending for the next field sync
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      symbol_count <= '0;
      frame_was_symbol <= 1'b0;
      live_bank <= 1'b0;
      live_valid <= 1'b0;
      shadow_pending <= 1'b0;
    end else begin
      if (frame_end && symbol_frame) begin
        symbol_count <= symbol_count + 4'd1;
      end
      if (frame_end) begin
        frame_was_symbol <= symbol_frame;
      end
      if (swap) begin
        live_bank <= !live_bank;
        live_valid <= 1'b1;
        shadow_pending <= shadow_ready || status_mark;
      end else if (shadow_ready || status_mark) begin
        shadow_pending <= 1'b1;
      end
    end
  end

  assign ctl_live_bank = live_bank;
  assign ctl_live_valid = live_valid;
  assign ctl_shadow_pending = shadow_pending;

  // register port decode
  logic       decode_tap;
  logic [3:0] decode_lane;
  logic [3:0] decode_offset;
  logic [3:0] decode_row;
  logic [15:0] control_read;

  always_comb begin
    decode_lane = 4'd0;
    decode_offset = request_address[3:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (request_address[6:0] >= 7'(11 * lane)) begin
        decode_lane = 4'(lane);
        decode_offset = 4'(request_address[6:0] - 7'(11 * lane));
      end
    end
    decode_row = 4'd10 - decode_offset;
    decode_tap = (request_address[11:9] == 3'd0) && (request_address[7:0] < 8'(TAPS));
  end

  // control registers from 0x1F00
  always_comb begin
    case (request_address)
      12'hF00: control_read = {13'd0, shadow_pending, live_valid, live_bank};
      default: control_read = 16'd0;
    endcase
  end

  // register port state
  logic       port_pending;
  logic       port_bank;
  logic [3:0] port_row;
  logic [9:0] port_lanes;
  logic [1:0] read_wait;
  logic       ack_hold;
  logic       accept;
  logic       port_row_valid;
  logic       tap_write_now;
  logic       shadow_read_now;
  logic       live_read_now;
  logic [1:0] port_macro;
  logic [11:0] port_field;

  logic [1:0][10:0] tap_valid;
  logic [119:0] tap_capture;
  logic         capture_tap_valid;

  assign accept = request && !port_pending && (read_wait == 2'd0) && !reg_ack && !ack_hold;
  assign status_mark = accept && request_write && (request_address == 12'hF00) && request_data[2];

  assign port_row_valid = tap_valid[port_bank][port_row];
  assign port_macro[0] = |port_lanes[4:0];
  assign port_macro[1] = |port_lanes[9:5];

  assign tap_write_now = port_pending && request_write && write_slot;
  assign shadow_read_now = port_pending && !request_write && write_slot && (port_bank != live_bank);
  assign live_read_now = port_pending && !request_write && !write_slot && (port_bank == live_bank) && (slot == port_row + 4'd1);

  always_comb begin
    port_field = '0;
    for (int lane = 0; lane < 10; lane++) begin
      port_field = port_field | (tap_capture[12 * lane +: 12] & {12{port_lanes[lane]}});
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      port_pending <= 1'b0;
      port_bank <= 1'b0;
      port_row <= '0;
      port_lanes <= '0;
      read_wait <= '0;
      ack_hold <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      ack_hold <= reg_ack;
      read_wait <= {read_wait[0], shadow_read_now || live_read_now};

      if (accept && decode_tap) begin
        port_pending <= 1'b1;
        port_bank <= request_address[8];
        port_row <= decode_row;
        port_lanes <= 10'd1 << decode_lane;
      end else if (accept) begin
        reg_ack <= 1'b1;
        reg_rdata <= request_write ? 16'd0 : control_read;
      end

      if (tap_write_now) begin
        port_pending <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= 16'd0;
      end

      if (shadow_read_now || live_read_now) begin
        port_pending <= 1'b0;
      end

      // row data is in the tap capture registers two cycles after the read
      if (read_wait[1]) begin
        reg_ack <= 1'b1;
        reg_rdata <= {4'd0, capture_tap_valid ? port_field : 12'd0};
      end
    end
  end

  // tap row valid flags
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      tap_valid <= '0;
    end else if (tap_write_now) begin
      tap_valid[port_bank][port_row] <= 1'b1;
    end
  end

  // tap macros
  logic       tap_bank_select;
  logic [3:0] tap_row_select;
  logic       tap_read;
  logic [1:0] tap_write;
  logic [63:0] tap_din [2];
  logic [63:0] tap_mask [2];
  logic [63:0] tap_dout [2];

  assign tap_bank_select = write_slot ? port_bank : live_bank;
  assign tap_row_select = write_slot ? port_row : slot - 4'd1;
  assign tap_read = !write_slot || shadow_read_now;

  // a write to a row not yet valid fills the rest of the row, in both
  // macros, with zero
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      tap_write[macro] = tap_write_now && (port_macro[macro] || !port_row_valid);
      tap_din[macro] = '0;
      tap_mask[macro] = '1;
      for (int field = 0; field < 5; field++) begin
        tap_din[macro][12 * field +: 12] = request_data[11:0] & {12{port_lanes[5 * macro + field]}};
        if (port_row_valid) begin
          tap_mask[macro][12 * field +: 12] = {12{port_lanes[5 * macro + field]}};
        end
      end
      if (port_row_valid) begin
        tap_mask[macro][63:60] = 4'd0;
      end
    end
  end

  eq_sram_64x64 u_tap0 (
    .clk(clk),
    .men(tap_read || tap_write[0]),
    .wen(tap_write[0]),
    .ren(tap_read),
    .addr({1'b0, tap_bank_select, tap_row_select}),
    .din(tap_din[0]),
    .mask(tap_mask[0]),
    .dout(tap_dout[0])
  );

  eq_sram_64x64 u_tap1 (
    .clk(clk),
    .men(tap_read || tap_write[1]),
    .wen(tap_write[1]),
    .ren(tap_read),
    .addr({1'b0, tap_bank_select, tap_row_select}),
    .din(tap_din[1]),
    .mask(tap_mask[1]),
    .dout(tap_dout[1])
  );

  // delay line
  logic [15:0]  delay_valid;
  logic [3:0]   delay_row;
  logic         delay_write;
  logic         delay_read;
  logic [199:0] delay_din;
  logic [63:0]  delay_dout [4];
  logic [199:0] delay_capture;
  logic [ROW_BITS-21:0] previous_row;

  assign delay_row = write_slot ? symbol_count : symbol_count + slot + 4'd5;
  assign delay_write = write_slot && symbol_frame;
  assign delay_read = !write_slot;
  assign delay_din = 200'({previous_row, sample_i, sample_q});

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      delay_valid <= '0;
    end else if (delay_write) begin
      delay_valid[symbol_count] <= 1'b1;
    end
  end

  eq_sram_64x64 u_dl0 (
    .clk(clk),
    .men(delay_write || delay_read),
    .wen(delay_write),
    .ren(delay_read),
    .addr({2'b00, delay_row}),
    .din({14'd0, delay_din[49:0]}),
    .mask('1),
    .dout(delay_dout[0])
  );

  eq_sram_64x64 u_dl1 (
    .clk(clk),
    .men(delay_write || delay_read),
    .wen(delay_write),
    .ren(delay_read),
    .addr({2'b00, delay_row}),
    .din({14'd0, delay_din[99:50]}),
    .mask('1),
    .dout(delay_dout[1])
  );

  eq_sram_64x64 u_dl2 (
    .clk(clk),
    .men(delay_write || delay_read),
    .wen(delay_write),
    .ren(delay_read),
    .addr({2'b00, delay_row}),
    .din({14'd0, delay_din[149:100]}),
    .mask('1),
    .dout(delay_dout[2])
  );

  eq_sram_64x64 u_dl3 (
    .clk(clk),
    .men(delay_write || delay_read),
    .wen(delay_write),
    .ren(delay_read),
    .addr({2'b00, delay_row}),
    .din({14'd0, delay_din[199:150]}),
    .mask('1),
    .dout(delay_dout[3])
  );

  // capture registers next to the macros, with the row flags of each read
  logic issue_delay_valid;
  logic issue_tap_valid;
  logic issue_live;
  logic issue_read;
  logic capture_delay_valid;
  logic capture_live;
  logic capture_read;
  logic lane_enable;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      delay_capture <= '0;
      tap_capture <= '0;
      issue_delay_valid <= 1'b0;
      issue_tap_valid <= 1'b0;
      issue_live <= 1'b0;
      issue_read <= 1'b0;
      capture_delay_valid <= 1'b0;
      capture_tap_valid <= 1'b0;
      capture_live <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      delay_capture <= {delay_dout[3][49:0], delay_dout[2][49:0], delay_dout[1][49:0], delay_dout[0][49:0]};
      tap_capture <= {tap_dout[1][59:0], tap_dout[0][59:0]};
      issue_delay_valid <= delay_valid[delay_row];
      issue_tap_valid <= tap_valid[tap_bank_select][tap_row_select];
      issue_live <= live_valid;
      issue_read <= !write_slot;
      capture_delay_valid <= issue_delay_valid;
      capture_tap_valid <= issue_tap_valid;
      capture_live <= issue_live;
      capture_read <= issue_read;
    end
  end

  // an invalid row, a write slot or any slot before the first swap zeroes
  // both factors of the lane products, since a zero tap alone leaves the
  // product of an unwritten delay row unknown in four-state simulation
  assign lane_enable = capture_read && capture_live && capture_delay_valid && capture_tap_valid;

  // slot-1 row, kept for the next symbol's write
  logic row_load;
  logic row_clk;

  assign row_load = symbol_frame && (slot == 4'd3);

  // gates stay open in reset, so a simulation that starts with the reset
  // already low still loads the reset values
  eq_clk_gate u_row_gate (
    .clk(clk),
    .enable(row_load || !local_rst_n),
    .test_enable(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      previous_row <= '0;
    end else begin
      previous_row <= capture_delay_valid ? delay_capture[ROW_BITS-21:0] : '0;
    end
  end

  // lanes
  logic signed [16:0] product [2][10];

  for (genvar lane = 0; lane < 10; lane++) begin : gen_lane
    if (lane < LANES) begin : gen_used
      eq_mf_lane u_lane (
        .clk(clk),
        .rst_n(local_rst_n),
        .sample(lane_enable ? delay_capture[20 * lane +: 20] : 20'd0),
        .tap(tap_capture[12 * lane +: 12]),
        .tap_enable(lane_enable),
        .product_i(product[0][lane]),
        .product_q(product[1][lane])
      );
    end else begin : gen_unused
      assign product[0][lane] = '0;
      assign product[1][lane] = '0;
    end
  end

  // lane outputs registered again, because lanes 5 to 9 lie across the TAP1
  // and DL2 macro pair from the adder tree and the crossing takes a cycle
  logic signed [16:0] product_late [2][10];

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      for (int part = 0; part < 2; part++) begin
        for (int lane = 0; lane < 10; lane++) begin
          product_late[part][lane] <= '0;
        end
      end
    end else begin
      product_late <= product;
    end
  end

  // adder tree, lanes 0-4 and 5-9 summed apart, two levels a cycle
  logic signed [18:0] quad_sum [2][2];
  logic signed [16:0] fifth_lane [2][2];
  logic signed [20:0] lane_sum [2];
  logic signed [17:0] pair_sum [2][2][2];
  logic signed [19:0] half_sum [2][2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int half = 0; half < 2; half++) begin
        pair_sum[part][half][0] = 18'(product_late[part][5 * half]) + 18'(product_late[part][5 * half + 1]);
        pair_sum[part][half][1] = 18'(product_late[part][5 * half + 2]) + 18'(product_late[part][5 * half + 3]);
        half_sum[part][half] = 20'(quad_sum[part][half]) + 20'(fifth_lane[part][half]);
      end
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      for (int part = 0; part < 2; part++) begin
        for (int half = 0; half < 2; half++) begin
          quad_sum[part][half] <= '0;
          fifth_lane[part][half] <= '0;
        end
        lane_sum[part] <= '0;
      end
    end else begin
      for (int part = 0; part < 2; part++) begin
        for (int half = 0; half < 2; half++) begin
          quad_sum[part][half] <= 19'(pair_sum[part][half][0]) + 19'(pair_sum[part][half][1]);
          fifth_lane[part][half] <= product_late[part][5 * half + 4];
        end
        lane_sum[part] <= 21'(half_sum[part][0]) + 21'(half_sum[part][1]);
      end
    end
  end

  // the slot-1 sum reaches the accumulator in slot 9, eight cycles after its
  // read, so in that slot the finished sum of the previous frame goes to the
  // output and the accumulator restarts
  logic signed [24:0] accumulator [2];
  logic result_slot;

  assign result_slot = (slot == 4'd9);

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      accumulator[0] <= '0;
      accumulator[1] <= '0;
    end else begin
      for (int part = 0; part < 2; part++) begin
        if (result_slot) begin
          accumulator[part] <= 25'(lane_sum[part]);
        end else begin
          accumulator[part] <= accumulator[part] + 25'(lane_sum[part]);
        end
      end
    end
  end

  // output at chip slot 11
  function automatic logic [11:0] round_saturate(input logic signed [24:0] value);
    logic signed [24:0] rounded;
    rounded = (value + 25'sd8) >>> 4;
    if (rounded > 25'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -25'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  logic output_load;
  logic output_clk;

  assign output_load = result_slot && frame_was_symbol;

  eq_clk_gate u_output_gate (
    .clk(clk),
    .enable(output_load || !local_rst_n),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      mf_valid <= 1'b0;
    end else begin
      mf_valid <= output_load;
    end
  end

  always_ff @(posedge output_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      mf_i <= '0;
      mf_q <= '0;
    end else begin
      mf_i <= round_saturate(accumulator[0]);
      mf_q <= round_saturate(accumulator[1]);
    end
  end

endmodule
