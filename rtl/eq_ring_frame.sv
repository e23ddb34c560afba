module eq_ring_frame (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_regs_rst_n,
  input  logic        ring_fs,
  input  logic        ring_di,
  output logic        ring_do,
  output logic        request_toggle,
  output logic        command_write,
  output logic [12:0] command_addr,
  output logic [15:0] command_data,
  input  logic        ack_toggle,
  input  logic        core_ready,
  input  logic [15:0] response_data
);

  logic [31:0] shift_word;
  logic [31:0] received;
  logic        ack_level;
  logic        ready_level;
  logic        ack_seen;
  logic        busy;
  logic        done;
  logic        accept;
  logic        reject;
  logic        complete;
  logic        command_valid;
  logic [31:0] response;

  // core side handshake
  eq_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack_toggle),
    .q(ack_level)
  );

  eq_sync u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_ready),
    .q(ready_level)
  );

  // frame decode
  assign received = {shift_word[30:0], ring_di};
  assign accept = ring_fs & received[31] & ~busy;
  assign reject = ring_fs & received[31] & busy;
  assign complete = busy & (ack_level != ack_seen);

  always_comb begin
    if (accept) begin
      response = {2'b00, received[30], received[28:16], 16'h0000};
    end else begin
      response = {done, reject, command_valid & command_write,
                  command_valid ? command_addr : 13'd0, done ? command_data : 16'h0000};
    end
  end

  // the frame logic stays in reset until the core side reports its half of
  // the handshake clear, so no stale toggle is taken for an access
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_word <= '0;
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      command_valid <= 1'b0;
    end else if (!ready_level) begin
      shift_word <= '0;
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      if (ring_fs) begin
        shift_word <= response;
      end else begin
        shift_word <= received;
      end

      if (accept) begin
        request_toggle <= ~request_toggle;
        busy <= 1'b1;
        done <= 1'b0;
        command_valid <= 1'b1;
      end

      if (complete) begin
        ack_seen <= ~ack_seen;
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The core side may be taking the command in the cycle in which RING_RST_N
  // falls, so the command is not cleared by it. It changes only at an accept,
  // which needs the core side's report after a ring reset, and command_valid
  // keeps it out of the response until then.
  always_ff @(posedge ring_clk or negedge ring_regs_rst_n) begin
    if (!ring_regs_rst_n) begin
      command_write <= 1'b0;
      command_addr <= '0;
      command_data <= '0;
    end else begin
      if (accept && ready_level) begin
        command_write <= received[30];
        command_addr <= received[28:16];
        command_data <= received[15:0];
      end

      if (complete && ready_level && !command_write) begin
        command_data <= response_data;
      end
    end
  end

  assign ring_do = shift_word[31];

endmodule
