module ilrx_decoder (
  input  logic         clk,
  input  logic         clear,
  input  logic         accepting,
  input  logic [15:0]  cfg_enable,
  input  logic         closeout_busy,

  input  logic         pcs_valid,
  input  logic [511:0] pcs_data,
  input  logic [7:0]   pcs_ctrl,
  input  logic [7:0]   pcs_crc_err,
  input  logic         pcs_aligned,

  output logic         align_loss,
  output logic         grp_loss,
  output logic         a_valid,
  output logic [3:0]   a_channel,
  output logic [3:0]   a_count,
  output logic         a_end,
  output logic         b_valid,
  output logic [3:0]   b_channel,
  output logic         b_sop,
  output logic         b_disabled,
  output logic [3:0]   b_count,
  output logic [2:0]   b_word,
  output logic         b_end,
  output logic         c_valid,
  output logic [3:0]   c_channel,
  output logic         c_sop,
  output logic         c_disabled,
  output logic [3:0]   c_count,
  output logic [2:0]   c_word,
  output logic         c_end,
  output logic         end_a_good,
  output logic [2:0]   end_a_bytes,
  output logic         end_b_good,
  output logic [2:0]   end_b_bytes,
  output logic         end_c_good,
  output logic [2:0]   end_c_bytes,
  output logic [5:0]   mark,
  output logic [511:0] data
);

  // input register at the west edge
  logic         in_valid;
  logic [511:0] in_data;
  logic [7:0]   in_ctrl;
  logic [7:0]   in_crc;
  logic         in_aligned;
  logic         in_accepting;

  always_ff @(posedge clk) begin
    in_valid <= pcs_valid & accepting;
    in_accepting <= accepting;
    in_data <= pcs_data;
    in_ctrl <= pcs_ctrl;
    in_crc <= pcs_crc_err;
    in_aligned <= pcs_aligned;
  end

  // alignment and halt
  logic aligned_q;
  logic halted_q;
  logic burst_q;
  logic discard_q;
  logic [3:0] burst_channel_q;
  logic loss;
  logic resume;
  logic taking;

  // input is taken again from the first aligned cycle once the close-out is over
  assign loss = aligned_q & ~in_aligned;
  assign resume = halted_q & ~closeout_busy & in_aligned;
  assign taking = in_valid & (~halted_q | resume) & ~loss;

  // control word fields
  logic [7:0] is_ctrl;
  logic [7:0] is_burst;
  logic [7:0] word_sop;
  logic [7:0] has_eop;
  logic [7:0] eop_good;
  logic [2:0] eop_bytes [8];
  logic [7:0] channel_low;
  logic [7:0] channel_on;
  logic [3:0] word_channel [8];
  logic [1:0] rank [8];
  logic [7:0] bad;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      is_ctrl[w] = taking & in_ctrl[w];
      is_burst[w] = in_data[64*w + 62];
      word_sop[w] = in_data[64*w + 61];
      has_eop[w] = in_data[64*w + 57 +: 4] != 4'd0;
      eop_good[w] = in_data[64*w + 60];
      eop_bytes[w] = in_data[64*w + 57 +: 3];
      word_channel[w] = in_data[64*w + 32 +: 4];
      channel_low[w] = in_data[64*w + 36 +: 4] == 4'd0;
      channel_on[w] = cfg_enable[in_data[64*w + 32 +: 4]];
    end
    // only burst control words count against the two of a cycle, with or without a CRC error
    rank[0] = 2'd0;
    for (int w = 1; w < 8; w++) begin
      rank[w] = (rank[w-1] == 2'd2) ? 2'd2 : rank[w-1] + 2'(is_ctrl[w-1] & is_burst[w-1]);
    end
    for (int w = 0; w < 8; w++) begin
      bad[w] = is_ctrl[w] & (in_crc[w] | (is_burst[w] & rank[w] == 2'd2));
    end
  end

  function automatic logic [7:0] lowest(input logic [7:0] value);
    return value & (~value + 8'd1);
  endfunction

  // words above and below a one-hot position; with no position, none above and all below
  function automatic logic [7:0] above(input logic [7:0] onehot);
    return ~(onehot | (onehot - 8'd1));
  endfunction

  function automatic logic [7:0] below(input logic [7:0] onehot);
    return onehot - 8'd1;
  endfunction

  // the burst control words that open fragments b and c, and the control word that closes each fragment
  logic [7:0] first_ctrl;
  logic [7:0] good_ctrl;
  logic [7:0] good_burst;
  logic [7:0] opens_b;
  logic [7:0] opens_c;
  logic [7:0] close_a;
  logic [7:0] close_b;
  logic [7:0] close_c;
  logic [7:0] next_ctrl_b;
  logic [7:0] next_ctrl_c;
  logic       any_ctrl;

  assign first_ctrl = lowest(is_ctrl);
  // an ignored control word leaves the current burst open
  assign good_ctrl = is_ctrl & ~bad;
  assign good_burst = good_ctrl & is_burst;
  assign opens_b = lowest(good_burst);
  assign opens_c = lowest(good_burst & ~opens_b);
  assign close_a = lowest(good_ctrl);
  assign close_b = lowest(good_ctrl & above(opens_b));
  assign close_c = lowest(good_ctrl & above(opens_c));
  assign next_ctrl_b = lowest(is_ctrl & above(opens_b));
  assign next_ctrl_c = lowest(is_ctrl & above(opens_c));
  assign any_ctrl = is_ctrl != 8'd0;

  function automatic logic [3:0] index_of(input logic [7:0] onehot);
    logic [3:0] result;
    result = 4'd8;
    for (int w = 7; w >= 0; w--) begin
      if (onehot[w]) begin
        result = 4'(w);
      end
    end
    return result;
  endfunction

  logic [3:0] pos_first;
  logic [3:0] pos_b;
  logic [3:0] pos_c;
  logic [3:0] pos_next_b;
  logic [3:0] pos_next_c;

  assign pos_first = index_of(first_ctrl);
  assign pos_b = index_of(opens_b);
  assign pos_c = index_of(opens_c);
  assign pos_next_b = index_of(next_ctrl_b);
  assign pos_next_c = index_of(next_ctrl_c);

  // fields of the two burst control words and of the three closing words
  logic       sop_b;
  logic       sop_c;
  logic       low_b;
  logic       low_c;
  logic       ok_b;
  logic       ok_c;
  logic [3:0] channel_b;
  logic [3:0] channel_c;
  logic       eop_a;
  logic       eop_b;
  logic       eop_c;
  logic       good_a;
  logic       good_b;
  logic       good_c;
  logic [2:0] bytes_a;
  logic [2:0] bytes_b;
  logic [2:0] bytes_c;

  always_comb begin
    sop_b = 1'b0;
    sop_c = 1'b0;
    low_b = 1'b0;
    low_c = 1'b0;
    ok_b = 1'b0;
    ok_c = 1'b0;
    channel_b = '0;
    channel_c = '0;
    eop_a = 1'b0;
    eop_b = 1'b0;
    eop_c = 1'b0;
    good_a = 1'b0;
    good_b = 1'b0;
    good_c = 1'b0;
    bytes_a = '0;
    bytes_b = '0;
    bytes_c = '0;
    for (int w = 0; w < 8; w++) begin
      sop_b = sop_b | (opens_b[w] & word_sop[w]);
      sop_c = sop_c | (opens_c[w] & word_sop[w]);
      low_b = low_b | (opens_b[w] & channel_low[w]);
      low_c = low_c | (opens_c[w] & channel_low[w]);
      ok_b = ok_b | (opens_b[w] & channel_low[w] & channel_on[w]);
      ok_c = ok_c | (opens_c[w] & channel_low[w] & channel_on[w]);
      channel_b = channel_b | ({4{opens_b[w]}} & word_channel[w]);
      channel_c = channel_c | ({4{opens_c[w]}} & word_channel[w]);
      eop_a = eop_a | (close_a[w] & has_eop[w]);
      eop_b = eop_b | (close_b[w] & has_eop[w]);
      eop_c = eop_c | (close_c[w] & has_eop[w]);
      good_a = good_a | (close_a[w] & eop_good[w]);
      good_b = good_b | (close_b[w] & eop_good[w]);
      good_c = good_c | (close_c[w] & eop_good[w]);
      bytes_a = bytes_a | ({3{close_a[w]}} & eop_bytes[w]);
      bytes_b = bytes_b | ({3{close_b[w]}} & eop_bytes[w]);
      bytes_c = bytes_c | ({3{close_c[w]}} & eop_bytes[w]);
    end
  end

  // slots: a carries the open burst, b and c the bursts opened in the cycle
  logic       open_b;
  logic       open_c;
  logic       shut_b;
  logic       shut_c;
  logic       end_a;
  logic       end_b;
  logic       end_c;
  logic       last_opens;
  logic [3:0] count_a;
  logic [3:0] count_b;
  logic [3:0] count_c;

  assign open_b = ok_b;
  assign open_c = ok_c;
  // a burst of a disabled channel takes a slot with no words, to close that channel's open packet
  assign shut_b = low_b & ~ok_b;
  assign shut_c = low_c & ~ok_c;
  // an end is ignored when its fragment's burst is not open
  assign end_a = eop_a & burst_q;
  assign end_b = eop_b & open_b;
  assign end_c = eop_c & open_c;
  assign count_a = discard_q ? 4'd0 : pos_first;
  assign count_b = open_b ? 4'(pos_next_b - pos_b - 4'd1) : 4'd0;
  assign count_c = open_c ? 4'(pos_next_c - pos_c - 4'd1) : 4'd0;

  // the burst open after the last control word of the cycle
  logic [7:0] later_ctrl;
  logic [7:0] final_ctrl;
  logic [7:0] later_good;
  logic [7:0] final_good;
  logic       any_good;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      later_ctrl[w] = (is_ctrl >> (w + 1)) != 8'd0;
      later_good[w] = (good_ctrl >> (w + 1)) != 8'd0;
    end
    final_ctrl = is_ctrl & ~later_ctrl;
    final_good = good_ctrl & ~later_good;
  end

  assign any_good = good_ctrl != 8'd0;
  assign last_opens = (open_c & (final_good == opens_c)) | (open_b & (final_good == opens_b));

  // error marks in link order: before and after the closing word of fragments a, b and c
  logic [7:0] region [6];

  assign region[0] = below(close_a);
  assign region[1] = above(close_a) & below(opens_b);
  assign region[2] = above(opens_b) & below(close_b);
  assign region[3] = above(close_b) & below(opens_c);
  assign region[4] = above(opens_c) & below(close_c);
  assign region[5] = above(close_c);

  always_ff @(posedge clk) begin
    if (clear) begin
      aligned_q <= 1'b0;
      halted_q <= 1'b0;
      burst_q <= 1'b0;
      discard_q <= 1'b0;
      burst_channel_q <= '0;
    end else begin
      // alignment is watched only while input is taken, so no loss is counted before the
      // configuration or inside a close-out
      aligned_q <= in_aligned & in_accepting & (~halted_q | resume);
      if (loss) begin
        halted_q <= 1'b1;
      end else if (resume) begin
        halted_q <= 1'b0;
      end
      if (loss || (halted_q && !resume)) begin
        burst_q <= 1'b0;
      end else if (taking && any_good) begin
        burst_q <= last_opens;
        burst_channel_q <= (open_c & (final_good == opens_c)) ? channel_c : channel_b;
      end
      // data after an ignored control word is discarded up to the next accepted one
      if (loss || (halted_q && !resume)) begin
        discard_q <= 1'b0;
      end else if (taking && any_ctrl) begin
        discard_q <= (final_ctrl & bad) != 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      align_loss <= 1'b0;
      grp_loss <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      a_end <= 1'b0;
      b_end <= 1'b0;
      c_end <= 1'b0;
      mark <= '0;
    end else begin
      align_loss <= loss;
      grp_loss <= loss;
      a_valid <= taking & burst_q;
      b_valid <= taking & (open_b | shut_b);
      c_valid <= taking & (open_c | shut_c);
      a_end <= taking & end_a;
      b_end <= taking & end_b;
      c_end <= taking & end_c;
      for (int m = 0; m < 6; m++) begin
        mark[m] <= (bad & region[m]) != 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    a_channel <= burst_channel_q;
    a_count <= count_a;
    b_channel <= channel_b;
    b_sop <= sop_b;
    b_disabled <= ~ok_b;
    b_count <= count_b;
    b_word <= 3'(pos_b + 4'd1);
    c_channel <= channel_c;
    c_sop <= sop_c;
    c_disabled <= ~ok_c;
    c_count <= count_c;
    c_word <= 3'(pos_c + 4'd1);
    end_a_good <= good_a;
    end_a_bytes <= bytes_a;
    end_b_good <= good_b;
    end_b_bytes <= bytes_b;
    end_c_good <= good_c;
    end_c_bytes <= bytes_c;
    data <= in_data;
  end

endmodule
