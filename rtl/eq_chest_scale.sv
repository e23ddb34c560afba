module eq_chest_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic        conjugate,
  input  logic [2:0]  digit,
  input  logic [26:0] gain,
  input  logic signed [5:0] sidelobe,
  output logic [5:0]  tap
);

  logic               one;
  logic               two;
  logic               minus;
  logic [27:0]        multiple;
  logic [27:0]        term;
  logic [13:0]        upper;
  logic [13:0]        lower;
  logic               owed;
  logic [14:0]        lower_next;
  logic [27:0]        start;
  logic [13:0]        settled;
  logic signed [6:0]  whole;
  logic signed [5:0]  limited;

  // radix-4 Booth digit, most significant first
  assign one = digit[1] ^ digit[0];
  assign two = (digit == 3'b011) || (digit == 3'b100);
  assign minus = digit[2] ^ conjugate;
  assign multiple = one ? {1'b0, gain} : (two ? {gain, 1'b0} : 28'd0);
  assign term = multiple ^ {28{minus}};

  // product = upper 2^14 + lower, times 4 plus the term each step
  // the carry out of the lower half enters the upper half one step late,
  // when it is worth 4, to keep the halves apart. clear loads 16 - 2 S, which
  // the eight steps scale to the rounding offset 2^20 less the known sidelobe
  // 2^17 S, in two's complement across both halves.
  assign start = 28'sd16 - (28'(sidelobe) <<< 1);
  assign lower_next = {1'b0, lower[11:0], 2'b00} + {1'b0, term[13:0]} + {14'd0, minus};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
      lower <= '0;
      owed <= 1'b0;
    end else if (clear) begin
      upper <= start[27:14];
      lower <= start[13:0];
      owed <= 1'b0;
    end else if (step) begin
      upper <= {upper[11:0], 2'b00} + term[27:14] + {11'd0, owed, lower[13:12]};
      lower <= lower_next[13:0];
      owed <= lower_next[14];
    end
  end

  // round, clamp, and drop taps of magnitude 1
  assign settled = upper + {13'd0, owed};
  assign whole = settled[13:7];

  always_comb begin
    limited = whole[5:0];
    if (whole < -7'sd31) begin
      limited = -6'sd31;
    end
    if (whole > 7'sd31) begin
      limited = 6'sd31;
    end
    tap = limited;
    if ((limited == 6'sd1) || (limited == -6'sd1)) begin
      tap = 6'd0;
    end
  end

endmodule
