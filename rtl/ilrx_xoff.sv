module ilrx_xoff (
  input  logic         clk,
  input  logic         hold,
  input  logic [15:0]  cfg_enable,
  input  logic [111:0] cfg_xoff,
  input  logic [111:0] cfg_xon,
  input  logic [6:0]   cfg_pool_xoff,
  input  logic [6:0]   cfg_pool_xon,
  input  logic [6:0]   in_use [16],
  input  logic [7:0]   free_count,

  output logic [15:0]  xoff
);

  // hysteresis per channel and for the shared pool; where xon is at or above xoff, setting wins
  logic [15:0] channel_q;
  logic        pool_q;
  logic [15:0] channel_next;
  logic        pool_next;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (in_use[c] >= cfg_xoff[7*c +: 7]) begin
        channel_next[c] = 1'b1;
      end else if (in_use[c] <= cfg_xon[7*c +: 7]) begin
        channel_next[c] = 1'b0;
      end else begin
        channel_next[c] = channel_q[c];
      end
    end
    if (free_count < 8'(cfg_pool_xoff)) begin
      pool_next = 1'b1;
    end else if (free_count >= 8'(cfg_pool_xon)) begin
      pool_next = 1'b0;
    end else begin
      pool_next = pool_q;
    end
  end

  // all ones while the queues are in reset or before the first configuration
  always_ff @(posedge clk) begin
    if (hold) begin
      channel_q <= '0;
      pool_q <= 1'b0;
      xoff <= '1;
    end else begin
      channel_q <= channel_next;
      pool_q <= pool_next;
      xoff <= channel_next | {16{pool_next}} | ~cfg_enable;
    end
  end

endmodule
