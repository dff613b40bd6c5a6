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
  output logic         end_a_good,
  output logic [2:0]   end_a_bytes,
  output logic         end_b_good,
  output logic [2:0]   end_b_bytes,
  output logic [2:0]   mark,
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
  logic [7:0] is_event;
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
  logic [7:0] good_event;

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
      is_event[w] = is_ctrl[w] & (is_burst[w] | has_eop[w]);
    end
    rank[0] = 2'd0;
    for (int w = 1; w < 8; w++) begin
      rank[w] = (rank[w-1] == 2'd2) ? 2'd2 : rank[w-1] + 2'(is_event[w-1]);
    end
    for (int w = 0; w < 8; w++) begin
      bad[w] = is_ctrl[w] & (in_crc[w] | (is_event[w] & rank[w] == 2'd2));
      good_event[w] = is_event[w] & ~bad[w];
    end
  end

  // first and second accepted events, and the control word after each
  logic [7:0] first_ctrl;
  logic [7:0] good_ctrl;
  logic [7:0] first_good;
  logic [7:0] next_good0;
  logic [7:0] event0;
  logic [7:0] event1;
  logic [7:0] after0;
  logic [7:0] after1;
  logic [7:0] ctrl_above0;
  logic [7:0] ctrl_above1;
  logic [7:0] next_ctrl0;
  logic [7:0] next_ctrl1;
  logic       any_ctrl;
  logic       has0;
  logic       has1;
  logic [7:0] rest;

  assign first_ctrl = is_ctrl & (~is_ctrl + 8'd1);
  // an ignored control word leaves the current burst open
  assign good_ctrl = is_ctrl & ~bad;
  assign first_good = good_ctrl & (~good_ctrl + 8'd1);
  assign event0 = good_event & (~good_event + 8'd1);
  assign rest = good_event & ~event0;
  assign event1 = rest & (~rest + 8'd1);
  assign any_ctrl = is_ctrl != 8'd0;
  assign has0 = event0 != 8'd0;
  assign has1 = event1 != 8'd0;
  // words above a one-hot position
  assign after0 = ~((event0 << 1) - 8'd1) & ~event0 & {8{has0}};
  assign after1 = ~((event1 << 1) - 8'd1) & ~event1 & {8{has1}};
  assign ctrl_above0 = is_ctrl & after0;
  assign ctrl_above1 = is_ctrl & after1;
  assign next_ctrl0 = ctrl_above0 & (~ctrl_above0 + 8'd1);
  assign next_ctrl1 = ctrl_above1 & (~ctrl_above1 + 8'd1);
  assign next_good0 = (good_ctrl & after0) & (~(good_ctrl & after0) + 8'd1);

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
  logic [3:0] pos0;
  logic [3:0] pos1;
  logic [3:0] pos_next0;
  logic [3:0] pos_next1;

  assign pos_first = index_of(first_ctrl);
  assign pos0 = index_of(event0);
  assign pos1 = index_of(event1);
  assign pos_next0 = index_of(next_ctrl0);
  assign pos_next1 = index_of(next_ctrl1);

  // fields of the two events
  logic       burst0;
  logic       burst1;
  logic       sop0;
  logic       sop1;
  logic       eop0;
  logic       eop1;
  logic       good0;
  logic       good1;
  logic [2:0] bytes0;
  logic [2:0] bytes1;
  logic       low0;
  logic       low1;
  logic       ok0;
  logic       ok1;
  logic [3:0] channel0;
  logic [3:0] channel1;

  always_comb begin
    burst0 = 1'b0;
    burst1 = 1'b0;
    sop0 = 1'b0;
    sop1 = 1'b0;
    eop0 = 1'b0;
    eop1 = 1'b0;
    good0 = 1'b0;
    good1 = 1'b0;
    bytes0 = '0;
    bytes1 = '0;
    low0 = 1'b0;
    low1 = 1'b0;
    ok0 = 1'b0;
    ok1 = 1'b0;
    channel0 = '0;
    channel1 = '0;
    for (int w = 0; w < 8; w++) begin
      burst0 = burst0 | (event0[w] & is_burst[w]);
      burst1 = burst1 | (event1[w] & is_burst[w]);
      sop0 = sop0 | (event0[w] & word_sop[w]);
      sop1 = sop1 | (event1[w] & word_sop[w]);
      eop0 = eop0 | (event0[w] & has_eop[w]);
      eop1 = eop1 | (event1[w] & has_eop[w]);
      good0 = good0 | (event0[w] & eop_good[w]);
      good1 = good1 | (event1[w] & eop_good[w]);
      bytes0 = bytes0 | ({3{event0[w]}} & eop_bytes[w]);
      bytes1 = bytes1 | ({3{event1[w]}} & eop_bytes[w]);
      low0 = low0 | (event0[w] & channel_low[w]);
      low1 = low1 | (event1[w] & channel_low[w]);
      ok0 = ok0 | (event0[w] & channel_low[w] & channel_on[w]);
      ok1 = ok1 | (event1[w] & channel_low[w] & channel_on[w]);
      channel0 = channel0 | ({4{event0[w]}} & word_channel[w]);
      channel1 = channel1 | ({4{event1[w]}} & word_channel[w]);
    end
  end

  // slots: a carries the open burst, b and c are opened by the two events
  logic       open_b;
  logic       open_c;
  logic       shut_b;
  logic       shut_c;
  logic       end_at0;
  logic       end_at1;
  logic       last_opens;
  logic [3:0] count_a;
  logic [3:0] count_b;
  logic [3:0] count_c;

  assign open_b = has0 & burst0 & ok0;
  assign open_c = has1 & burst1 & ok1;
  // a burst of a disabled channel takes a slot with no words, to close that channel's open packet
  assign shut_b = has0 & burst0 & low0 & ~ok0;
  assign shut_c = has1 & burst1 & low1 & ~ok1;
  assign end_at0 = has0 & eop0 & (first_good == event0) & burst_q;
  assign end_at1 = has1 & eop1 & (next_good0 == event1) & open_b;
  assign count_a = discard_q ? 4'd0 : pos_first;
  assign count_b = open_b ? 4'(pos_next0 - pos0 - 4'd1) : 4'd0;
  assign count_c = open_c ? 4'(pos_next1 - pos1 - 4'd1) : 4'd0;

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
  assign last_opens = (open_c & (final_good == event1)) | (open_b & (final_good == event0));

  // error marks by position relative to the two events
  logic [7:0] before0;
  logic [7:0] between;
  logic [7:0] beyond1;

  assign before0 = has0 ? (event0 - 8'd1) : 8'hff;
  assign between = has0 ? (after0 & (has1 ? (event1 - 8'd1) : 8'hff)) : 8'd0;
  assign beyond1 = after1;

  always_ff @(posedge clk) begin
    if (clear) begin
      aligned_q <= 1'b0;
      halted_q <= 1'b0;
      burst_q <= 1'b0;
      discard_q <= 1'b0;
      burst_channel_q <= '0;
    end else begin
      // alignment is watched only while input is taken, so no loss is counted before the configuration
      aligned_q <= in_aligned & in_accepting;
      if (loss) begin
        halted_q <= 1'b1;
      end else if (resume) begin
        halted_q <= 1'b0;
      end
      if (loss || (halted_q && !resume)) begin
        burst_q <= 1'b0;
      end else if (taking && any_good) begin
        burst_q <= last_opens;
        burst_channel_q <= (open_c & (final_good == event1)) ? channel1 : channel0;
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
      mark <= '0;
    end else begin
      align_loss <= loss;
      grp_loss <= loss;
      a_valid <= taking & burst_q;
      b_valid <= taking & (open_b | shut_b);
      c_valid <= taking & (open_c | shut_c);
      a_end <= taking & end_at0;
      b_end <= taking & end_at1;
      mark <= {|(bad & beyond1), |(bad & between), |(bad & before0)};
    end
  end

  always_ff @(posedge clk) begin
    a_channel <= burst_channel_q;
    a_count <= count_a;
    b_channel <= channel0;
    b_sop <= sop0;
    b_disabled <= ~ok0;
    b_count <= count_b;
    b_word <= 3'(pos0 + 4'd1);
    c_channel <= channel1;
    c_sop <= sop1;
    c_disabled <= ~ok1;
    c_count <= count_c;
    c_word <= 3'(pos1 + 4'd1);
    end_a_good <= good0;
    end_a_bytes <= bytes0;
    end_b_good <= good1;
    end_b_bytes <= bytes1;
    data <= in_data;
  end

endmodule
