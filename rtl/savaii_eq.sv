module savaii_eq (
  input  logic       RX_CLK,
  input  logic [9:0] RX_D,
  input  logic       CORE_CLK,
  input  logic       RST_N,
  input  logic       SCAN_EN,
  input  logic       TEST_MODE,
  output logic [9:0] EQ_SOFT,
  output logic       OUT_VALID,
  output logic       SEG_SYNC,
  output logic       FIELD_SYNC,
  output logic       OUT_CLK,
  input  logic       RING_CLK,
  input  logic       RING_RST_N,
  input  logic       RING_FS,
  input  logic       RING_DI,
  output logic       RING_DO,
  output logic       LOCK,
  output logic       ALARM
);

  logic        rx_clk_in;
  logic [9:0]  rx_d;
  logic        core_clk;
  logic        rst_n_in;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  eq_soft;
  logic [9:0]  pad_soft;
  logic        out_valid;
  logic        seg_sync;
  logic        field_sync;
  logic        out_clk;
  logic        ring_clk_in;
  logic        ring_rst_n_in;
  logic        ring_fs;
  logic        ring_di;
  logic        ring_do;
  logic        lock;
  logic        alarm;

  logic        rx_clk;
  logic        ring_clk;
  logic        regs_rst_n;
  logic        core_rst_n;
  logic        fifo_rst_n;
  logic        rx_rst_n;
  logic        ring_rst_n;
  logic        ring_regs_rst_n;
  logic        ring_clear_n;
  logic        rx_soft_reset;
  logic        core_soft_reset;

  logic [3:0]  seq_slot;
  logic        seq_start;
  logic        seq_pop;
  logic        fifo_empty;
  logic        smp_valid;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        smp_seg;
  logic        smp_fs;
  logic        smp_disc;
  logic        seg_locked;
  logic        overflow_event;
  logic        disc_event;

  logic        mf_valid;
  logic [11:0] mf_i;
  logic [11:0] mf_q;
  logic        mreg_req;
  logic        mreg_we;
  logic [11:0] mreg_addr;
  logic [15:0] mreg_wdata;
  logic [15:0] mreg_rdata;
  logic        mreg_ack;
  logic        shadow_ready;
  logic        live_bank;
  logic        live_valid;
  logic        shadow_pending;

  logic        chest_req;
  logic        chest_we;
  logic [11:0] chest_addr;
  logic [15:0] chest_wdata;
  logic        chest_ack;
  logic        est_busy;
  logic        est_enable;

  logic        dd_enable;
  logic [15:0] mu;
  logic        dreg_req;
  logic        dreg_we;
  logic [11:0] dreg_addr;
  logic [15:0] dreg_wdata;
  logic [15:0] dreg_rdata;
  logic        dreg_ack;
  logic [9:0]  out_soft;
  logic        soft_valid;
  logic        soft_seg;
  logic        soft_field;
  logic        trained;

  (* keep *) logic [7:0] scan_tail;

  // pad supply pins stay open here, because the platform joins vdd, vss,
  // iovdd and iovss by pin name at floorplan and the ring by abutment

  // west pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  sg13g2_IOPadIn u_pad_rx_d9 (.pad(RX_D[9]), .p2c(rx_d[9]));
  sg13g2_IOPadIn u_pad_rx_d8 (.pad(RX_D[8]), .p2c(rx_d[8]));
  sg13g2_IOPadIn u_pad_rx_d7 (.pad(RX_D[7]), .p2c(rx_d[7]));
  sg13g2_IOPadIn u_pad_rx_d6 (.pad(RX_D[6]), .p2c(rx_d[6]));
  sg13g2_IOPadIn u_pad_rx_d5 (.pad(RX_D[5]), .p2c(rx_d[5]));
  sg13g2_IOPadIn u_pad_rx_clk (.pad(RX_CLK), .p2c(rx_clk_in));
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  sg13g2_IOPadIn u_pad_rx_d4 (.pad(RX_D[4]), .p2c(rx_d[4]));
  sg13g2_IOPadIn u_pad_rx_d3 (.pad(RX_D[3]), .p2c(rx_d[3]));
  sg13g2_IOPadIn u_pad_rx_d2 (.pad(RX_D[2]), .p2c(rx_d[2]));
  sg13g2_IOPadIn u_pad_rx_d1 (.pad(RX_D[1]), .p2c(rx_d[1]));
  sg13g2_IOPadIn u_pad_rx_d0 (.pad(RX_D[0]), .p2c(rx_d[0]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // east pads
  sg13g2_IOPadOut16mA u_pad_eq_soft9 (.pad(EQ_SOFT[9]), .c2p(pad_soft[9]));
  sg13g2_IOPadOut16mA u_pad_eq_soft8 (.pad(EQ_SOFT[8]), .c2p(pad_soft[8]));
  sg13g2_IOPadOut16mA u_pad_eq_soft7 (.pad(EQ_SOFT[7]), .c2p(pad_soft[7]));
  sg13g2_IOPadOut16mA u_pad_eq_soft6 (.pad(EQ_SOFT[6]), .c2p(pad_soft[6]));
  sg13g2_IOPadOut16mA u_pad_eq_soft5 (.pad(EQ_SOFT[5]), .c2p(pad_soft[5]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(OUT_CLK), .c2p(out_clk));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad(OUT_VALID), .c2p(out_valid));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadOut16mA u_pad_eq_soft4 (.pad(EQ_SOFT[4]), .c2p(pad_soft[4]));
  sg13g2_IOPadOut16mA u_pad_eq_soft3 (.pad(EQ_SOFT[3]), .c2p(pad_soft[3]));
  sg13g2_IOPadOut16mA u_pad_eq_soft2 (.pad(EQ_SOFT[2]), .c2p(pad_soft[2]));
  sg13g2_IOPadOut16mA u_pad_eq_soft1 (.pad(EQ_SOFT[1]), .c2p(pad_soft[1]));
  sg13g2_IOPadOut16mA u_pad_eq_soft0 (.pad(EQ_SOFT[0]), .c2p(pad_soft[0]));

  // south pads, east to west
  sg13g2_IOPadOut16mA u_pad_field_sync (.pad(FIELD_SYNC), .c2p(field_sync));
  sg13g2_IOPadOut16mA u_pad_seg_sync (.pad(SEG_SYNC), .c2p(seg_sync));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  sg13g2_IOPadIn u_pad_core_clk (.pad(CORE_CLK), .p2c(core_clk));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(RST_N), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  sg13g2_IOPadIn u_pad_scan_en (.pad(SCAN_EN), .p2c(scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(TEST_MODE), .p2c(test_mode));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  // north pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  sg13g2_IOPadIn u_pad_ring_clk (.pad(RING_CLK), .p2c(ring_clk_in));
  sg13g2_IOPadIn u_pad_ring_rst_n (.pad(RING_RST_N), .p2c(ring_rst_n_in));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  sg13g2_IOPadIn u_pad_ring_fs (.pad(RING_FS), .p2c(ring_fs));
  sg13g2_IOPadIn u_pad_ring_di (.pad(RING_DI), .p2c(ring_di));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  sg13g2_IOPadOut16mA u_pad_ring_do (.pad(RING_DO), .c2p(ring_do));
  sg13g2_IOPadOut4mA u_pad_lock (.pad(LOCK), .c2p(lock));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  sg13g2_IOPadOut4mA u_pad_alarm (.pad(ALARM), .c2p(alarm));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // clocks and resets
  eq_clkrst u_clkrst (
    .core_clk(core_clk),
    .rx_clk_in(rx_clk_in),
    .ring_clk_in(ring_clk_in),
    .rst_n_in(rst_n_in),
    .ring_rst_n_in(ring_rst_n_in),
    .test_mode(test_mode),
    .rx_soft_reset(rx_soft_reset),
    .core_soft_reset(core_soft_reset),
    .rx_clk(rx_clk),
    .ring_clk(ring_clk),
    .regs_rst_n(regs_rst_n),
    .core_rst_n(core_rst_n),
    .fifo_rst_n(fifo_rst_n),
    .rx_rst_n(rx_rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_regs_rst_n(ring_regs_rst_n),
    .ring_clear_n(ring_clear_n)
  );

  // symbol frame
  eq_seq u_seq (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fifo_empty(fifo_empty),
    .seq_slot(seq_slot),
    .seq_start(seq_start),
    .seq_pop(seq_pop)
  );

  // receive
  eq_rx u_rx (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_d(rx_d),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fifo_rst_n(fifo_rst_n),
    .seq_slot(seq_slot),
    .seq_pop(seq_pop),
    .fifo_empty(fifo_empty),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_seg(smp_seg),
    .smp_fs(smp_fs),
    .smp_disc(smp_disc),
    .seg_locked(seg_locked),
    .overflow_event(overflow_event)
  );

  assign disc_event = smp_valid & smp_disc;

  // matched filter partition, chains are stitched at scan insertion
  eq_mf u_mf (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(),
    .seq_slot(seq_slot),
    .seq_start(seq_start),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .mf_valid(mf_valid),
    .mf_i(mf_i),
    .mf_q(mf_q),
    .reg_req(mreg_req),
    .reg_we(mreg_we),
    .reg_addr(mreg_addr),
    .reg_wdata(mreg_wdata),
    .reg_rdata(mreg_rdata),
    .reg_ack(mreg_ack),
    .ctl_field_sync(smp_fs),
    .ctl_shadow_ready(shadow_ready),
    .ctl_live_bank(live_bank),
    .ctl_live_valid(live_valid),
    .ctl_shadow_pending(shadow_pending)
  );

  // channel estimator
  eq_chest u_chest (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .seq_slot(seq_slot),
    .seq_start(seq_start),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_fs(smp_fs),
    .smp_disc(smp_disc),
    .live_bank(live_bank),
    .est_enable(est_enable),
    .mreg_req(chest_req),
    .mreg_we(chest_we),
    .mreg_addr(chest_addr),
    .mreg_wdata(chest_wdata),
    .mreg_ack(chest_ack),
    .shadow_ready(shadow_ready),
    .busy(est_busy)
  );

  // equalizer
  eq_dfe u_dfe (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .seq_slot(seq_slot),
    .seq_start(seq_start),
    .smp_valid(smp_valid),
    .smp_seg(smp_seg),
    .smp_fs(smp_fs),
    .smp_disc(smp_disc),
    .mf_valid(mf_valid),
    .mf_i(mf_i),
    .mf_q(mf_q),
    .live_valid(live_valid),
    .dd_enable(dd_enable),
    .mu(mu),
    .dreg_req(dreg_req),
    .dreg_we(dreg_we),
    .dreg_addr(dreg_addr),
    .dreg_wdata(dreg_wdata),
    .dreg_rdata(dreg_rdata),
    .dreg_ack(dreg_ack),
    .out_soft(out_soft),
    .out_valid(soft_valid),
    .out_seg(soft_seg),
    .out_field(soft_field),
    .trained(trained)
  );

  // output registers and OUT_CLK
  eq_out u_out (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .seq_slot(seq_slot),
    .out_soft(out_soft),
    .valid(soft_valid),
    .seg(soft_seg),
    .field(soft_field),
    .out_clk(out_clk),
    .eq_soft(eq_soft),
    .out_valid(out_valid),
    .seg_sync(seg_sync),
    .field_sync(field_sync)
  );

  // scan outputs
  // every tail is tied low by a cell of its own, so synthesis keeps the pad
  // muxes, and the stitcher finds each tail as the tied input of the mux in
  // front of its EQ_SOFT pad and drives it from the chain's last register
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_tail
    sg13g2_tielo u_tie (.L_LO(scan_tail[chain]));
  end

  assign pad_soft = {eq_soft[9:8], test_mode ? scan_tail : eq_soft[7:0]};

  // register ring
  eq_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_regs_rst_n(ring_regs_rst_n),
    .ring_fs(ring_fs),
    .ring_di(ring_di),
    .ring_do(ring_do),
    .clk(core_clk),
    .regs_rst_n(regs_rst_n),
    .ring_clear_n(ring_clear_n),
    .core_rst_n(core_rst_n),
    .rx_soft_reset(rx_soft_reset),
    .core_soft_reset(core_soft_reset),
    .dd_enable(dd_enable),
    .est_enable(est_enable),
    .mu(mu),
    .seg_locked(seg_locked),
    .live_valid(live_valid),
    .live_bank(live_bank),
    .shadow_pending(shadow_pending),
    .trained(trained),
    .est_busy(est_busy),
    .overflow_event(overflow_event),
    .disc_event(disc_event),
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
    .chest_req(chest_req),
    .chest_we(chest_we),
    .chest_addr(chest_addr),
    .chest_wdata(chest_wdata),
    .chest_ack(chest_ack),
    .lock(lock),
    .alarm(alarm)
  );

endmodule
