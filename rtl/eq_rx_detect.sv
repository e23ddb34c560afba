module eq_rx_detect (
  input  logic clk,
  input  logic rst_n,
  input  logic update,
  input  logic positive,
  input  logic disc,
  output logic seg_flag,
  output logic field_flag,
  output logic locked
);

  // first 24 PN511 symbols, oldest in bit 23, a 1 being the +5 level
  localparam logic [23:0] PN511_PREFIX = 24'h017FCA;
  localparam logic [3:0] SEG_PATTERN = 4'b1001;

  logic [23:0] signs;
  logic [23:0] signs_next;
  logic [9:0]  count;
  logic [9:0]  count_next;
  logic [2:0]  confidence;
  logic        pattern_match;
  logic [23:0] prefix_diff;
  logic        diff_one;
  logic        diff_two;
  logic        prefix_ok;

  assign signs_next = {signs[22:0], positive};
  assign pattern_match = (signs_next[3:0] == SEG_PATTERN);
  assign count_next = (count == 10'd831) ? 10'd0 : count + 10'd1;

  // segment counter and confidence, one step per sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the history reads as all positive and the first sample gets c = 0
      signs <= '1;
      count <= 10'd831;
      confidence <= 3'd0;
    end else if (update) begin
      signs <= signs_next;
      if (disc) begin
        count <= count_next;
        confidence <= 3'd0;
      end else if (confidence == 3'd0) begin
        count <= pattern_match ? 10'd3 : count_next;
        confidence <= pattern_match ? 3'd1 : 3'd0;
      end else begin
        count <= count_next;
        if (count_next == 10'd3) begin
          if (!pattern_match) begin
            confidence <= confidence - 3'd1;
          end else if (confidence != 3'd7) begin
            confidence <= confidence + 3'd1;
          end
        end
      end
    end
  end

  // field sync prefix, at most one sign differing
  assign prefix_diff = signs ^ PN511_PREFIX;

  always_comb begin
    diff_one = 1'b0;
    diff_two = 1'b0;
    for (int i = 0; i < 24; i++) begin
      diff_two = diff_two | (diff_one & prefix_diff[i]);
      diff_one = diff_one | prefix_diff[i];
    end
  end

  // The prefix match takes a register of its own, because its 24 inputs can
  // lie far apart. field_flag is then valid one cycle after the other flags,
  // two cycles after the update in slot 7, and is first taken in slot 11.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_ok <= 1'b0;
    end else begin
      prefix_ok <= !diff_two;
    end
  end

  // flags of the last sample, valid from the cycle after its update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_flag <= 1'b0;
      field_flag <= 1'b0;
      locked <= 1'b0;
    end else begin
      seg_flag <= (confidence >= 3'd3) && (count == 10'd0);
      field_flag <= (confidence >= 3'd3) && (count == 10'd27) && prefix_ok;
      locked <= (confidence >= 3'd3);
    end
  end

endmodule
