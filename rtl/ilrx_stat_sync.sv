module ilrx_stat_sync #(
  parameter int WIDTH = 784
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] core_counters,
  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_counters
);

  logic             request_sync;
  logic             acknowledge;
  logic [WIDTH-1:0] held;

  logic             request;
  logic             acknowledge_sync;

  // core side
  // the copy is taken on the rising request and held until the next one. the handshake
  // takes no core reset, so that a reset never changes the held copy while the ring reads it
  ilrx_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (request_sync && !acknowledge) begin
      held <= core_counters;
    end
  end

  // ring side
  ilrx_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      ring_counters <= '0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      ring_counters <= held;
    end else if (!request && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

endmodule
