module eq_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_regs_rst_n,
  input  logic        ring_fs,
  input  logic        ring_di,
  output logic        ring_do,
  input  logic        clk,
  input  logic        regs_rst_n,
  input  logic        ring_clear_n,
  input  logic        core_rst_n,
  output logic        rx_soft_reset,
  output logic        core_soft_reset,
  output logic        dd_enable,
  output logic        est_enable,
  output logic [15:0] mu,
  input  logic        seg_locked,
  input  logic        live_valid,
  input  logic        live_bank,
  input  logic        shadow_pending,
  input  logic        trained,
  input  logic        est_busy,
  input  logic        overflow_event,
  input  logic        disc_event,
  output logic        dreg_req,
  output logic        dreg_we,
  output logic [11:0] dreg_addr,
  output logic [15:0] dreg_wdata,
  input  logic [15:0] dreg_rdata,
  input  logic        dreg_ack,
  output logic        mreg_req,
  output logic        mreg_we,
  output logic [11:0] mreg_addr,
  output logic [15:0] mreg_wdata,
  input  logic [15:0] mreg_rdata,
  input  logic        mreg_ack,
  input  logic        chest_req,
  input  logic        chest_we,
  input  logic [11:0] chest_addr,
  input  logic [15:0] chest_wdata,
  output logic        chest_ack,
  output logic        lock,
  output logic        alarm
);

  logic        request_toggle;
  logic        command_write;
  logic [12:0] command_addr;
  logic [15:0] command_data;
  logic        ack_toggle;
  logic        core_ready;
  logic [15:0] response_data;
  logic        regs_write;
  logic [1:0]  regs_addr;
  logic [15:0] regs_wdata;
  logic [15:0] regs_rdata;
  logic        ring_mf_req;
  logic        ring_mf_we;
  logic [11:0] ring_mf_addr;
  logic [15:0] ring_mf_wdata;
  logic [15:0] ring_mf_rdata;
  logic        ring_mf_ack;

  // ring clock domain
  eq_ring_frame u_frame (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_regs_rst_n(ring_regs_rst_n),
    .ring_fs(ring_fs),
    .ring_di(ring_di),
    .ring_do(ring_do),
    .request_toggle(request_toggle),
    .command_write(command_write),
    .command_addr(command_addr),
    .command_data(command_data),
    .ack_toggle(ack_toggle),
    .core_ready(core_ready),
    .response_data(response_data)
  );

  // core side of the handshake and decoder
  eq_ring_access u_access (
    .clk(clk),
    .regs_rst_n(regs_rst_n),
    .ring_clear_n(ring_clear_n),
    .core_rst_n(core_rst_n),
    .request_toggle(request_toggle),
    .command_write(command_write),
    .command_addr(command_addr),
    .command_data(command_data),
    .ack_toggle(ack_toggle),
    .core_ready(core_ready),
    .response_data(response_data),
    .regs_write(regs_write),
    .regs_addr(regs_addr),
    .regs_wdata(regs_wdata),
    .regs_rdata(regs_rdata),
    .dreg_req(dreg_req),
    .dreg_we(dreg_we),
    .dreg_addr(dreg_addr),
    .dreg_wdata(dreg_wdata),
    .dreg_rdata(dreg_rdata),
    .dreg_ack(dreg_ack),
    .mf_req(ring_mf_req),
    .mf_we(ring_mf_we),
    .mf_addr(ring_mf_addr),
    .mf_wdata(ring_mf_wdata),
    .mf_rdata(ring_mf_rdata),
    .mf_ack(ring_mf_ack)
  );

  // chip registers
  eq_ring_regs u_regs (
    .clk(clk),
    .rst_n(regs_rst_n),
    .write(regs_write),
    .addr(regs_addr),
    .wdata(regs_wdata),
    .rdata(regs_rdata),
    .seg_locked(seg_locked),
    .live_valid(live_valid),
    .live_bank(live_bank),
    .shadow_pending(shadow_pending),
    .trained(trained),
    .est_busy(est_busy),
    .overflow_event(overflow_event),
    .disc_event(disc_event),
    .rx_soft_reset(rx_soft_reset),
    .core_soft_reset(core_soft_reset),
    .dd_enable(dd_enable),
    .est_enable(est_enable),
    .mu(mu),
    .lock(lock),
    .alarm(alarm)
  );

  // the arbiter is reset with the datapath, so no grant outlives a core soft reset
  eq_ring_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_req(ring_mf_req),
    .ring_we(ring_mf_we),
    .ring_addr(ring_mf_addr),
    .ring_wdata(ring_mf_wdata),
    .ring_ack(ring_mf_ack),
    .chest_req(chest_req),
    .chest_we(chest_we),
    .chest_addr(chest_addr),
    .chest_wdata(chest_wdata),
    .chest_ack(chest_ack),
    .rdata(ring_mf_rdata),
    .mreg_req(mreg_req),
    .mreg_we(mreg_we),
    .mreg_addr(mreg_addr),
    .mreg_wdata(mreg_wdata),
    .mreg_rdata(mreg_rdata),
    .mreg_ack(mreg_ack)
  );

endmodule
