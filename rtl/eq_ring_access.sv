module eq_ring_access (
  input  logic        clk,
  input  logic        regs_rst_n,
  input  logic        ring_clear_n,
  input  logic        core_rst_n,
  input  logic        request_toggle,
  input  logic        command_write,
  input  logic [12:0] command_addr,
  input  logic [15:0] command_data,
  output logic        ack_toggle,
  output logic        core_ready,
  output logic [15:0] response_data,
  output logic        regs_write,
  output logic [1:0]  regs_addr,
  output logic [15:0] regs_wdata,
  input  logic [15:0] regs_rdata,
  output logic        dreg_req,
  output logic        dreg_we,
  output logic [11:0] dreg_addr,
  output logic [15:0] dreg_wdata,
  input  logic [15:0] dreg_rdata,
  input  logic        dreg_ack,
  output logic        mf_req,
  output logic        mf_we,
  output logic [11:0] mf_addr,
  output logic [15:0] mf_wdata,
  input  logic [15:0] mf_rdata,
  input  logic        mf_ack
);

  logic        request_synced;
  logic [1:0]  request_delay;
  logic        request_level;
  logic        request_seen;
  logic        in_flight;
  logic        decode;
  logic        access_write;
  logic [12:0] access_addr;
  logic [15:0] access_wdata;
  logic        start;
  logic        chip_space;
  logic        dfe_space;
  logic        mf_space;
  logic        local_done;
  logic        unit_done;
  logic        complete;

  // request toggle from the ring domain
  eq_sync u_request_sync (
    .clk(clk),
    .rst_n(regs_rst_n),
    .d(request_toggle),
    .q(request_synced)
  );

  // The ring reset clears the ring side's toggle at once. Two stages here,
  // cleared with the ring reset, keep that change from reaching the access
  // sequence as a request, since the clear arrives through two stages too.
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      request_delay <= '0;
    end else if (!ring_clear_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[0], request_synced};
    end
  end

  assign request_level = request_delay[1];

  // reset report to the ring domain
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      core_ready <= 1'b0;
    end else if (!ring_clear_n) begin
      core_ready <= 1'b0;
    end else if (!request_seen && !ack_toggle) begin
      core_ready <= 1'b1;
    end
  end

  // address decode
  assign chip_space = access_addr[12:2] == '0;
  assign dfe_space = access_addr[12:11] == 2'b00 && access_addr[10:8] >= 3'd2 && access_addr[10:8] <= 3'd4;
  assign mf_space = access_addr[12];

  // an access is in flight from its start until its ack toggle
  assign in_flight = request_seen != ack_toggle;

  assign start = core_ready && !in_flight && request_level != request_seen;
  assign local_done = decode && (!(dfe_space || mf_space) || !core_rst_n);
  assign unit_done = (dreg_req && dreg_ack) || (mf_req && mf_ack);
  assign complete = local_done || unit_done;

  // access sequence
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      decode <= 1'b0;
      dreg_req <= 1'b0;
      mf_req <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      response_data <= '0;
    end else begin
      if (start) begin
        request_seen <= request_level;
        decode <= 1'b1;
        access_write <= command_write;
        access_addr <= command_addr;
        access_wdata <= command_data;
      end

      if (decode) begin
        decode <= 1'b0;
        dreg_req <= dfe_space && core_rst_n;
        mf_req <= mf_space && core_rst_n;
      end

      if (unit_done) begin
        dreg_req <= 1'b0;
        mf_req <= 1'b0;
      end

      if (complete) begin
        ack_toggle <= ~ack_toggle;
        if (local_done && chip_space) begin
          response_data <= regs_rdata;
        end else if (dreg_req) begin
          response_data <= dreg_rdata;
        end else if (mf_req) begin
          response_data <= mf_rdata;
        end else begin
          response_data <= '0;
        end
      end

      // after a ring reset, an access in flight finishes first and the
      // toggles are cleared before the report goes back
      if (!core_ready && !in_flight) begin
        request_seen <= 1'b0;
        ack_toggle <= 1'b0;
      end
    end
  end

  assign regs_write = decode && chip_space && access_write;
  assign regs_addr = access_addr[1:0];
  assign regs_wdata = access_wdata;

  assign dreg_we = access_write;
  assign dreg_addr = access_addr[11:0];
  assign dreg_wdata = access_wdata;

  assign mf_we = access_write;
  assign mf_addr = access_addr[11:0];
  assign mf_wdata = access_wdata;

endmodule
