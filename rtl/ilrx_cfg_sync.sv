module ilrx_cfg_sync #(
  parameter int               WIDTH = 376,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic [WIDTH-1:0] ring_config,
  input  logic             ring_changed,
  input  logic             core_clk,
  input  logic             core_rst,
  output logic [WIDTH-1:0] core_config,
  output logic             core_ready
);

  logic             request;
  logic             pending;
  logic             start;
  logic [WIDTH-1:0] held;
  logic             acknowledge_sync;
  logic             need_sync;

  logic             request_sync;
  logic             acknowledge;
  logic             need;
  logic             capture;

  // ring side
  // a ring reset leaves a transfer pending, so the reset values reach the core
  assign start = !request && !acknowledge_sync && (pending || need_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      request <= start || (request && !acknowledge_sync);
      pending <= (pending && !start) || ring_changed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      held <= ring_config;
    end
  end

  ilrx_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ilrx_sync u_need_sync (
    .clk (ring_clk),
    .d   (need),
    .q   (need_sync)
  );

  // core side
  // the acknowledge follows the request through a core reset, so that the handshake never
  // stalls, and a core reset asks for a new transfer instead
  ilrx_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      need <= 1'b1;
      core_ready <= 1'b0;
      core_config <= RESET_VALUE;
    end else if (capture) begin
      need <= 1'b0;
      core_ready <= 1'b1;
      core_config <= held;
    end
  end

endmodule
