module eq_chest_load #(
  parameter int TAPS = 110,
  parameter int WINDOW_HIGH = 157
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [14:0] peak,
  input  logic        live_bank,
  output logic        est_read,
  output logic [7:0]  est_addr,
  input  logic [31:0] est_q,
  output logic        mreg_req,
  output logic        mreg_we,
  output logic [11:0] mreg_addr,
  output logic [15:0] mreg_wdata,
  input  logic        mreg_ack,
  output logic        done
);

  // phase of the tap under way: 0 none, 1 EST read, 2 EST data, 3 clear,
  // 4 to 11 digits 7 to 0
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] CLEAR = 4'd3;
  localparam logic [3:0] FIRST_DIGIT = 4'd4;
  localparam logic [3:0] LAST_DIGIT = 4'd11;

  logic        dividing;
  logic [4:0]  divide_step;
  logic [14:0] remainder;
  logic [15:0] remainder_next;
  logic        fits;
  logic        scaling;
  logic [26:0] gain;
  logic [3:0]  phase;
  logic        ready;
  logic        begin_tap;
  logic [6:0]  index;
  logic [6:0]  written;
  logic        last_sent;
  logic        send;
  logic [2:0]  digit_index;
  logic [16:0] extended_i;
  logic [16:0] extended_q;
  logic [2:0]  digit_i;
  logic [2:0]  digit_q;
  logic [5:0]  tap_i;
  logic [5:0]  tap_q;
  logic signed [5:0] sidelobe;

  // R = floor(2^21 / P), one quotient bit a cycle, then gain = 31 R
  assign remainder_next = {remainder[14:0], divide_step == 5'd0};
  assign fits = remainder_next >= {1'b0, peak};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_step <= 5'd0;
      remainder <= 15'd0;
      scaling <= 1'b0;
      gain <= 27'd0;
    end else if (start) begin
      dividing <= peak != 15'd0;
      divide_step <= 5'd0;
      remainder <= 15'd0;
      scaling <= 1'b0;
      gain <= 27'd0;
    end else if (dividing) begin
      remainder <= fits ? 15'(remainder_next - {1'b0, peak}) : remainder_next[14:0];
      gain <= {gain[25:0], fits};
      divide_step <= divide_step + 5'd1;
      dividing <= divide_step != 5'd21;
      scaling <= divide_step == 5'd21;
    end else if (scaling) begin
      gain <= {gain[21:0], 5'd0} - gain;
      scaling <= 1'b0;
    end
  end

  // taps, the next read from EST while the last waits for the port
  assign send = ready && (!mreg_req || mreg_ack);
  assign begin_tap = (phase == CLEAR) && (!ready || send);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      ready <= 1'b0;
      index <= 7'd0;
      written <= 7'd0;
      last_sent <= 1'b0;
      mreg_req <= 1'b0;
      mreg_we <= 1'b0;
      mreg_addr <= 12'd0;
      mreg_wdata <= 16'd0;
      done <= 1'b0;
    end else begin
      done <= mreg_ack && last_sent;
      if (start) begin
        phase <= (peak == 15'd0) ? READ : 4'd0;
        index <= 7'd0;
        written <= 7'd0;
      end else if (scaling) begin
        phase <= READ;
      end else if (phase == LAST_DIGIT) begin
        phase <= (index != 7'(TAPS - 1)) ? READ : 4'd0;
        index <= index + 7'd1;
      end else if (phase == CLEAR) begin
        phase <= begin_tap ? FIRST_DIGIT : CLEAR;
      end else if (phase != 4'd0) begin
        phase <= phase + 4'd1;
      end

      if (phase == LAST_DIGIT) begin
        ready <= 1'b1;
      end else if (send) begin
        ready <= 1'b0;
      end

      if (send) begin
        mreg_req <= 1'b1;
        mreg_we <= 1'b1;
        mreg_addr <= {3'd0, !live_bank, 1'b0, written};
        mreg_wdata <= {4'd0, tap_i, tap_q};
        written <= written + 7'd1;
        last_sent <= written == 7'(TAPS - 1);
      end else if (mreg_ack) begin
        mreg_req <= 1'b0;
        mreg_we <= 1'b0;
        last_sent <= 1'b0;
      end
    end
  end

  assign est_read = phase == READ;
  assign est_addr = 8'(WINDOW_HIGH) - {1'b0, index};

  // Booth digits of E, E[-1] taken as 0, each picked a cycle ahead
  assign digit_index = 3'(LAST_DIGIT - 4'd1 - phase);
  assign extended_i = {est_q[31:16], 1'b0};
  assign extended_q = {est_q[15:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digit_i <= 3'd0;
      digit_q <= 3'd0;
    end else begin
      digit_i <= extended_i[{1'b0, digit_index, 1'b0} +: 3];
      digit_q <= extended_q[{1'b0, digit_index, 1'b0} +: 3];
    end
  end

  // the main path's known sidelobe comes off the in-phase rail
  eq_chest_sidelobe u_sidelobe (
    .tap_index(index),
    .sidelobe(sidelobe)
  );

  eq_chest_scale u_scale_i (
    .clk(clk),
    .rst_n(rst_n),
    .clear(begin_tap),
    .step(phase >= FIRST_DIGIT),
    .conjugate(1'b0),
    .digit(digit_i),
    .gain(gain),
    .sidelobe(sidelobe),
    .tap(tap_i)
  );

  eq_chest_scale u_scale_q (
    .clk(clk),
    .rst_n(rst_n),
    .clear(begin_tap),
    .step(phase >= FIRST_DIGIT),
    .conjugate(1'b1),
    .digit(digit_q),
    .gain(gain),
    .sidelobe(6'sd0),
    .tap(tap_q)
  );

endmodule
