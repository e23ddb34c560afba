module eq_clkrst (
  input  logic core_clk,
  input  logic rx_clk_in,
  input  logic ring_clk_in,
  input  logic rst_n_in,
  input  logic ring_rst_n_in,
  input  logic test_mode,
  input  logic rx_soft_reset,
  input  logic core_soft_reset,
  output logic rx_clk,
  output logic ring_clk,
  output logic regs_rst_n,
  output logic core_rst_n,
  output logic fifo_rst_n,
  output logic rx_rst_n,
  output logic ring_rst_n,
  output logic ring_regs_rst_n,
  output logic ring_clear_n
);

  logic core_soft;
  logic fifo_soft;
  logic core_arst_n;
  logic fifo_arst_n;
  logic ring_arst_n;
  logic ring_core_rst_n;

  // test clock muxes
  eq_clk_mux u_rx_clk_mux (
    .clk_func(rx_clk_in),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk(rx_clk)
  );

  eq_clk_mux u_ring_clk_mux (
    .clk_func(ring_clk_in),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk(ring_clk)
  );

  // the soft resets and RING_RST_N are masked in test mode, so during shift
  // every synchronizer flop is cleared by RST_N alone
  assign core_soft = core_soft_reset & ~test_mode;
  assign fifo_soft = (rx_soft_reset | core_soft_reset) & ~test_mode;
  assign core_arst_n = rst_n_in & ~core_soft;
  assign fifo_arst_n = rst_n_in & ~fifo_soft;
  assign ring_arst_n = rst_n_in & (ring_rst_n_in | test_mode);

  // core domain
  eq_reset_sync u_regs_reset (
    .clk(core_clk),
    .arst_n(rst_n_in),
    .test_mode(test_mode),
    .test_rst_n(rst_n_in),
    .rst_n(regs_rst_n)
  );

  eq_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(core_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_in),
    .rst_n(core_rst_n)
  );

  eq_reset_sync u_fifo_reset (
    .clk(core_clk),
    .arst_n(fifo_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_in),
    .rst_n(fifo_rst_n)
  );

  eq_reset_sync u_ring_core_reset (
    .clk(core_clk),
    .arst_n(ring_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_in),
    .rst_n(ring_core_rst_n)
  );

  // The core side of the ring takes the ring reset as a synchronous clear.
  // Cleared asynchronously, its registers would drop terms that registers
  // reset by RST_N alone sample on the same edge, and could split an access.
  eq_sync u_ring_core_sync (
    .clk(core_clk),
    .rst_n(regs_rst_n),
    .d(ring_core_rst_n),
    .q(ring_clear_n)
  );

  // rx domain
  eq_reset_sync u_rx_reset (
    .clk(rx_clk),
    .arst_n(fifo_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_in),
    .rst_n(rx_rst_n)
  );

  // ring domain
  eq_reset_sync u_ring_reset (
    .clk(ring_clk),
    .arst_n(ring_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_in),
    .rst_n(ring_rst_n)
  );

  // the command registers, which the core side may be taking when RING_RST_N
  // falls, are reset by RST_N alone
  eq_reset_sync u_ring_regs_reset (
    .clk(ring_clk),
    .arst_n(rst_n_in),
    .test_mode(test_mode),
    .test_rst_n(rst_n_in),
    .rst_n(ring_regs_rst_n)
  );

endmodule
