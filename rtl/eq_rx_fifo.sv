module eq_rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [19:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [20:0] rd_data,
  output logic        empty,
  output logic        overflow_event
);

  logic [3:0][19:0] ring;
  logic [2:0]       ring_wr_bin;
  logic [2:0]       ring_wr_bin_next;
  logic [2:0]       ring_wr_gray;
  logic [1:0]       wr_start;
  logic             ring_write;

  logic [2:0]       ring_wr_gray_rd;
  logic [2:0]       ring_rd_bin;
  logic [2:0]       ring_rd_bin_next;
  logic [2:0]       ring_rd_gray;
  logic             take;
  logic [7:0][20:0] entries;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic             room;
  logic             push;
  logic             drop;
  logic             disc_pending;

  // write side
  // RX_CLK stops whenever the demodulator has no symbols, so a value taken
  // from the read side through a synchronizer on RX_CLK would be stale after
  // a stop. This side therefore takes nothing from the read side: every sample
  // goes into a short ring, and the read side decides whether it is kept.
  assign ring_wr_bin_next = ring_wr_bin + 3'd1;
  assign ring_write = wr_valid && wr_start[1];

  // writes start two RX_CLK edges after the reset release, so that the first
  // sample kept is the one sent in the fourth period
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_start <= 2'b00;
    end else begin
      wr_start <= {wr_start[0], 1'b1};
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      ring <= '0;
      ring_wr_bin <= 3'd0;
      ring_wr_gray <= 3'd0;
    end else if (ring_write) begin
      ring[ring_wr_bin[1:0]] <= wr_data;
      ring_wr_bin <= ring_wr_bin_next;
      ring_wr_gray <= ring_wr_bin_next ^ (ring_wr_bin_next >> 1);
    end
  end

  // read side
  eq_sync #(.WIDTH(3)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(ring_wr_gray),
    .q(ring_wr_gray_rd)
  );

  // a ring entry is taken one core cycle after the synchronized pointer shows
  // it, long before the ring wraps onto it four samples later
  assign take = (ring_rd_gray != ring_wr_gray_rd);
  assign ring_rd_bin_next = ring_rd_bin + 3'd1;

  assign empty = (count == 4'd0);
  assign rd_valid = rd_en && !empty;
  assign rd_data = entries[head];
  assign room = (count != 4'd8) || rd_valid;
  assign push = take && room;
  assign drop = take && !room;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      ring_rd_bin <= 3'd0;
      ring_rd_gray <= 3'd0;
      entries <= '0;
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      disc_pending <= 1'b1;
      overflow_event <= 1'b0;
    end else begin
      if (take) begin
        ring_rd_bin <= ring_rd_bin_next;
        ring_rd_gray <= ring_rd_bin_next ^ (ring_rd_bin_next >> 1);
      end

      if (push) begin
        entries[tail] <= {disc_pending, ring[ring_rd_bin[1:0]]};
        tail <= tail + 3'd1;
        disc_pending <= 1'b0;
      end

      if (drop) begin
        disc_pending <= 1'b1;
      end

      if (rd_valid) begin
        head <= head + 3'd1;
      end

      count <= count + {3'd0, push} - {3'd0, rd_valid};
      overflow_event <= drop;
    end
  end

endmodule
