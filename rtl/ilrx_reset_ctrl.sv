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

  logic queue_rst_n;

  logic core_reset;
  logic core_queue_reset;
  logic core_pending;
  logic core_cleared;
  logic core_running;
  logic sw_cleared_sync;

  logic sw_reset;
  logic sw_queue_reset;
  logic sw_pending;
  logic sw_cleared;
  logic sw_running;
  logic core_cleared_sync;
  logic sw_held_sync;
  logic sw_held_seen;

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

  // queue resets
  // either reset pin asserts both at once, and each is released two edges of its own clock
  // after both pins are high
  assign queue_rst_n = core_rst_n && sw_rst_n;

  ilrx_reset_sync u_core_queue_reset_sync (
    .clk       (core_clk),
    .rst_n     (queue_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_queue_reset)
  );

  ilrx_reset_sync u_sw_queue_reset_sync (
    .clk       (sw_clk),
    .rst_n     (queue_rst_n),
    .scan_mode (scan_mode),
    .rst       (sw_queue_reset)
  );

  // queue reset handshake
  // both levels fall asynchronously at once and then only rise. the other side's level is first
  // used at the second edge after the queue reset releases, when its synchronizer holds only
  // values sampled after the reset was asserted, so no level from before a reset is taken
  always_ff @(posedge core_clk or posedge core_queue_reset) begin
    if (core_queue_reset) begin
      core_cleared <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_cleared <= 1'b1;
      core_running <= core_running || (core_cleared && sw_cleared_sync);
    end
  end

  always_ff @(posedge sw_clk or posedge sw_queue_reset) begin
    if (sw_queue_reset) begin
      sw_cleared <= 1'b0;
      sw_running <= 1'b0;
    end else begin
      sw_cleared <= 1'b1;
      sw_running <= sw_running || (sw_cleared && core_cleared_sync);
    end
  end

  ilrx_sync u_sw_cleared_sync (
    .clk (core_clk),
    .d   (sw_cleared),
    .q   (sw_cleared_sync)
  );

  ilrx_sync u_core_cleared_sync (
    .clk (sw_clk),
    .d   (core_cleared),
    .q   (core_cleared_sync)
  );

  assign core_queue_rst = !core_running;
  assign sw_queue_rst = !sw_running;

  // a domain reset is held until its side runs
  always_ff @(posedge core_clk) begin
    core_pending <= core_reset || (core_pending && !core_running);
  end

  always_ff @(posedge sw_clk) begin
    sw_pending <= sw_reset || (sw_pending && !sw_running);
  end

  assign core_config_rst = core_reset || core_pending;
  assign core_rst = core_config_rst;
  assign sw_rst = sw_reset || sw_pending;

  // write side reset alone
  // a queue reset that starts while the switch side is out of reset. the hold rises
  // asynchronously, so it passes a synchronizer before its edge is taken
  ilrx_sync u_sw_held_sync (
    .clk (sw_clk),
    .d   (sw_queue_rst),
    .q   (sw_held_sync)
  );

  always_ff @(posedge sw_clk) begin
    if (sw_rst) begin
      sw_held_seen <= 1'b1;
      write_reset_seen <= 1'b0;
    end else begin
      sw_held_seen <= sw_held_sync;
      write_reset_seen <= sw_held_sync && !sw_held_seen;
    end
  end

endmodule
