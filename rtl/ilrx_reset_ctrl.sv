module ilrx_reset_ctrl (
  input  logic core_clk,
  input  logic sw_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic sw_rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic core_rst,
  output logic core_queue_rst,
  output logic core_config_rst,
  output logic sw_rst,
  output logic sw_queue_rst,
  output logic ring_rst,
  output logic write_reset_seen
);

  logic       core_reset;
  logic       core_pending;
  logic       core_request;
  logic       core_done;
  logic       core_hold;
  logic [1:0] core_cleared;
  logic       core_acknowledge;
  logic       sw_request_sync;
  logic       sw_acknowledge_sync;

  logic       sw_reset;
  logic       sw_pending;
  logic       sw_request;
  logic       sw_done;
  logic       sw_hold;
  logic [1:0] sw_cleared;
  logic       sw_acknowledge;
  logic       core_request_sync;
  logic       core_acknowledge_sync;
  logic       core_request_seen;

  // domain resets
  ilrx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset)
  );

  ilrx_reset_sync u_sw_reset_sync (
    .clk       (sw_clk),
    .rst_n     (sw_rst_n),
    .scan_mode (scan_mode),
    .rst       (sw_reset)
  );

  ilrx_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // queue reset handshake, core side
  // a reset leaves a pending request and holds the domain in reset until the handshake ends.
  // the request rises once the last acknowledge has fallen. the other side clears its queue
  // state and acknowledges, and only then does this side clear its own, because the other side
  // reads it (line table, commit counts, free FIFO) until it holds. the request falls two cycles
  // after that clear, so that the cleared values cross ahead of its fall
  assign core_done = core_request && sw_acknowledge_sync && core_hold && &core_cleared && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_pending <= 1'b1;
      core_acknowledge <= 1'b0;
    end else begin
      core_pending <= core_pending && !core_done;
      core_acknowledge <= core_hold && sw_request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    core_request <= (core_pending && !sw_acknowledge_sync) || (core_request && !core_done);
    core_hold <= sw_request_sync || sw_acknowledge_sync;
    core_cleared <= {core_cleared[0], core_hold};
  end

  // the write side clears its queue state on either of its resets, so its domain reset waits
  // for the hold too. it takes no input before that, as the configuration transfer is reset at once
  assign core_config_rst = core_reset || core_pending;
  assign core_rst = core_pending && core_hold;
  assign core_queue_rst = core_hold;

  ilrx_sync u_sw_request_sync (
    .clk (core_clk),
    .d   (sw_request),
    .q   (sw_request_sync)
  );

  ilrx_sync u_sw_acknowledge_sync (
    .clk (core_clk),
    .d   (sw_acknowledge),
    .q   (sw_acknowledge_sync)
  );

  // queue reset handshake, switch side
  assign sw_done = sw_request && core_acknowledge_sync && sw_hold && &sw_cleared && !sw_reset;

  always_ff @(posedge sw_clk) begin
    if (sw_reset) begin
      sw_pending <= 1'b1;
      sw_acknowledge <= 1'b0;
    end else begin
      sw_pending <= sw_pending && !sw_done;
      sw_acknowledge <= sw_hold && core_request_sync;
    end
  end

  always_ff @(posedge sw_clk) begin
    sw_request <= (sw_pending && !core_acknowledge_sync) || (sw_request && !sw_done);
    sw_hold <= core_request_sync || core_acknowledge_sync;
    sw_cleared <= {sw_cleared[0], sw_hold};
  end

  assign sw_rst = sw_reset || sw_pending;
  assign sw_queue_rst = sw_hold;

  ilrx_sync u_core_request_sync (
    .clk (sw_clk),
    .d   (core_request),
    .q   (core_request_sync)
  );

  ilrx_sync u_core_acknowledge_sync (
    .clk (sw_clk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_sync)
  );

  // write side reset alone
  // a core request that rises while the switch side is out of reset. during a switch reset
  // the request counts as seen, so that no pulse follows a reset of both sides
  always_ff @(posedge sw_clk) begin
    if (sw_rst) begin
      core_request_seen <= 1'b1;
      write_reset_seen <= 1'b0;
    end else begin
      core_request_seen <= core_request_sync;
      write_reset_seen <= core_request_sync && !core_request_seen;
    end
  end

endmodule
