module ilrx_counters (
  input  logic         clk,
  input  logic         rst,

  input  logic [4:0]   desc_valid,
  input  logic [3:0]   desc_channel [5],
  input  logic [1:0]   desc_status [5],
  input  logic [2:0]   refusal,
  input  logic [3:0]   refusal_channel [3],
  input  logic         align_loss,

  output logic [255:0] stat_packets,
  output logic [255:0] stat_truncated,
  output logic [255:0] stat_errors,
  output logic [15:0]  stat_align
);

  localparam logic [1:0] GOOD = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;

  logic [15:0] packets_q [16];
  logic [15:0] truncated_q [16];
  logic [15:0] errors_q [16];
  logic [15:0] align_q;

  // events of one cycle per channel and kind
  logic [2:0] good_count [16];
  logic [2:0] trunc_count [16];
  logic [2:0] error_count [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      good_count[c] = '0;
      trunc_count[c] = '0;
      error_count[c] = '0;
      for (int d = 0; d < 5; d++) begin
        if (desc_valid[d] && desc_channel[d] == 4'(c)) begin
          if (desc_status[d] == GOOD) begin
            good_count[c] = good_count[c] + 3'd1;
          end else if (desc_status[d] == ERROR) begin
            error_count[c] = error_count[c] + 3'd1;
          end else begin
            trunc_count[c] = trunc_count[c] + 3'd1;
          end
        end
      end
      // packets refused at their start count as truncated
      for (int k = 0; k < 3; k++) begin
        if (refusal[k] && refusal_channel[k] == 4'(c)) begin
          trunc_count[c] = trunc_count[c] + 3'd1;
        end
      end
    end
  end

  // counts of the cycle are registered before they are added
  logic [2:0] good_q [16];
  logic [2:0] trunc_q [16];
  logic [2:0] error_q [16];
  logic       align_loss_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 16; c++) begin
        good_q[c] <= '0;
        trunc_q[c] <= '0;
        error_q[c] <= '0;
        packets_q[c] <= '0;
        truncated_q[c] <= '0;
        errors_q[c] <= '0;
      end
      align_loss_q <= 1'b0;
      align_q <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        good_q[c] <= good_count[c];
        trunc_q[c] <= trunc_count[c];
        error_q[c] <= error_count[c];
        packets_q[c] <= packets_q[c] + 16'(good_q[c]);
        truncated_q[c] <= truncated_q[c] + 16'(trunc_q[c]);
        errors_q[c] <= errors_q[c] + 16'(error_q[c]);
      end
      align_loss_q <= align_loss;
      align_q <= align_q + 16'(align_loss_q);
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      stat_packets[16*c +: 16] = packets_q[c];
      stat_truncated[16*c +: 16] = truncated_q[c];
      stat_errors[16*c +: 16] = errors_q[c];
    end
    stat_align = align_q;
  end

endmodule
