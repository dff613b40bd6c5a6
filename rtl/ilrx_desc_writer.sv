module ilrx_desc_writer (
  input  logic        clk,
  input  logic        clear,
  input  logic [31:0] decode_time,

  input  logic [2:0]  present,
  input  logic [2:0]  chained,
  input  logic [1:0]  prior [3],
  input  logic [3:0]  channel [3],
  input  logic [6:0]  cur [3],
  input  logic [6:0]  ahead [3],
  input  logic [6:0]  third [3],
  input  logic [2:0]  starts,
  input  logic [2:0]  refused,
  input  logic [1:0]  start_line [3],
  input  logic [1:0]  reserve_line [3],
  input  logic [2:0]  start_seg [3],
  input  logic [2:0]  err_close,
  input  logic [1:0]  err_line [3],
  input  logic [3:0]  written [3],
  input  logic [2:0]  bank_trunc,
  input  logic [1:0]  bank_trunc_line [3],
  input  logic [2:0]  line_trunc,
  input  logic [1:0]  line_trunc_line [3],
  input  logic [2:0]  ends,
  input  logic [1:0]  end_line [3],
  input  logic [1:0]  claim_line [3],
  input  logic [1:0]  end_good,
  input  logic [2:0]  end_bytes [2],
  input  logic [1:0]  closeout,
  input  logic [2:0]  mark,

  input  logic [3:0]  fin_valid,
  input  logic [3:0]  fin_channel [4],
  input  logic [3:0]  fin_close,
  input  logic [6:0]  fin_line [4],
  input  logic [6:0]  fin_next [4],

  output logic [4:0]  desc_valid,
  output logic [4:0]  desc_slot,
  output logic [6:0]  desc_line [5],
  output logic [63:0] desc_data [5],
  output logic [3:0]  desc_channel [5],
  output logic [1:0]  desc_status [5],
  output logic [2:0]  refusal,
  output logic [3:0]  refusal_channel [3],

  output logic [3:0]  close_valid,
  output logic [6:0]  close_line [4],
  output logic [6:0]  close_next [4],
  output logic [1:0]  close_ends [4],
  output logic        close_cont [4],
  output logic [15:0] close_mask
);

  localparam logic [1:0] GOOD = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] TRUNCATED = 2'd2;

  // open packet of each channel that still owes a descriptor
  logic [15:0] pending_q;
  logic [6:0]  start_line_q [16];
  logic [2:0]  start_seg_q [16];
  logic [31:0] time_q [16];
  logic [10:0] words_q [16];
  logic [15:0] errored_q;

  // packet ends so far in the current and ahead line, and whether each continues into a later line
  logic [1:0]  ends_q [16][2];
  logic [1:0]  tail_q [16];

  // bytes of a good end: all words but the last in full, the last as the end field says (0 for 8)
  function automatic logic [13:0] byte_length(input logic [10:0] words, input logic [10:0] fewer, input logic good, input logic [2:0] last);
    if (good && words != 11'd0 && last != 3'd0) begin
      return {fewer, last};
    end
    return {words, 3'd0};
  endfunction

  function automatic logic [10:0] add_words(input logic [10:0] words, input logic [3:0] more);
    logic [11:0] sum;
    sum = 12'(words) + 12'(more);
    return sum[11] ? 11'h7ff : sum[10:0];
  endfunction

  // one word fewer, formed beside the count so that no decrement follows it
  function automatic logic [10:0] add_fewer(input logic [10:0] words, input logic [3:0] more);
    logic [11:0] sum;
    sum = 12'(words) + 12'(more) - 12'd1;
    return sum[11] ? 11'h7ff : sum[10:0];
  endfunction

  // slots in link order: error close, start, words, truncation, marks, end;
  // only single bits run through the slots, counts and line bits are formed beside them
  logic        s_pending [3];
  logic [6:0]  s_start_line [3];
  logic [2:0]  s_start_seg [3];
  logic [31:0] s_time [3];
  logic [10:0] s_base [3];
  logic [3:0]  s_cycle_words [3];
  logic        s_errored [3];
  logic [1:0]  s_first [3];
  logic [1:0]  group [3];

  logic [4:0]  d_valid;
  logic [1:0]  d_line_sel [5];
  logic [1:0]  d_first [5];
  logic [1:0]  d_group [5];
  logic [1:0]  d_status [5];
  logic [13:0] d_length [5];
  logic [6:0]  d_start_line [5];
  logic [2:0]  d_start_seg [5];
  logic [31:0] d_time [5];
  logic [3:0]  d_channel [5];
  logic [6:0]  d_line [5];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      s_pending[k] = 1'b0;
      s_start_line[k] = '0;
      s_start_seg[k] = '0;
      s_time[k] = '0;
      s_base[k] = '0;
      s_cycle_words[k] = '0;
      s_errored[k] = 1'b0;
      s_first[k] = '0;
    end
    d_valid = '0;
    for (int d = 0; d < 5; d++) begin
      d_line_sel[d] = '0;
      d_first[d] = '0;
      d_group[d] = '0;
      d_status[d] = GOOD;
      d_length[d] = '0;
      d_start_line[d] = '0;
      d_start_seg[d] = '0;
      d_time[d] = '0;
      d_channel[d] = '0;
      d_line[d] = '0;
    end
    group[0] = 2'd0;
    group[1] = chained[1] ? 2'd0 : 2'd1;
    group[2] = chained[2] ? ((prior[2] == 2'd1) ? group[1] : 2'd0) : 2'd2;
    for (int k = 0; k < 3; k++) begin
      logic        pend;
      logic [6:0]  sline;
      logic [2:0]  sseg;
      logic [31:0] stime;
      logic [10:0] base;
      logic [3:0]  fresh;
      logic [10:0] wrds;
      logic        errd;
      logic [1:0]  first;
      logic [6:0]  frame [3];
      logic [2:0]  de;
      logic [2:0]  dx;
      logic        cut;
      logic [1:0]  cut_line;
      // state in: from the earlier slot of the channel or from the channel registers
      if (chained[k]) begin
        pend = s_pending[prior[k]];
        sline = s_start_line[prior[k]];
        sseg = s_start_seg[prior[k]];
        stime = s_time[prior[k]];
        base = s_base[prior[k]];
        fresh = s_cycle_words[prior[k]];
        errd = s_errored[prior[k]];
        first = s_first[prior[k]];
      end else begin
        pend = pending_q[channel[k]];
        sline = start_line_q[channel[k]];
        sseg = start_seg_q[channel[k]];
        stime = time_q[channel[k]];
        base = words_q[channel[k]];
        fresh = '0;
        errd = errored_q[channel[k]];
        first = 2'd0;
      end
      frame[0] = cur[k];
      frame[1] = ahead[k];
      frame[2] = third[k];
      de = (k == 0) ? 3'd0 : 3'(2 * k - 1);
      dx = 3'(2 * k);
      cut = bank_trunc[k] | line_trunc[k];
      cut_line = bank_trunc[k] ? bank_trunc_line[k] : line_trunc_line[k];
      // the packet's words so far: the count before this cycle plus the few written in it
      wrds = add_words(base, fresh);
      // marks between the channel's last slot and this one
      for (int m = 0; m < k; m++) begin
        if (mark[m] && (!chained[k] || m > int'(prior[k]))) begin
          errd = errd | pend;
        end
      end
      // error close by a start of packet
      if (present[k] && err_close[k] && pend && k > 0) begin
        d_valid[de] = 1'b1;
        d_line_sel[de] = err_line[k];
        d_first[de] = first;
        d_group[de] = group[k];
        d_status[de] = ERROR;
        d_length[de] = {wrds, 3'd0};
        d_start_line[de] = sline;
        d_start_seg[de] = sseg;
        d_time[de] = stime;
        d_channel[de] = channel[k];
        d_line[de] = frame[err_line[k]];
        pend = 1'b0;
      end
      // start of packet
      if (present[k] && starts[k]) begin
        pend = 1'b1;
        sline = frame[start_line[k]];
        sseg = start_seg[k];
        stime = decode_time;
        base = '0;
        fresh = '0;
        errd = 1'b0;
        first = start_line[k];
      end
      // words written, then a refused word or a line without room
      fresh = fresh + written[k];
      wrds = add_words(base, fresh);
      if (present[k] && pend && cut) begin
        d_valid[dx] = 1'b1;
        d_line_sel[dx] = cut_line;
        d_first[dx] = first;
        d_group[dx] = group[k];
        d_status[dx] = TRUNCATED;
        d_length[dx] = {wrds, 3'd0};
        d_start_line[dx] = sline;
        d_start_seg[dx] = sseg;
        d_time[dx] = stime;
        d_channel[dx] = channel[k];
        d_line[dx] = frame[cut_line];
        pend = 1'b0;
      end
      // an ignored control word in the slot marks the packet before the end that closes it
      if (mark[k]) begin
        errd = errd | pend;
      end
      // end of packet, good or with error
      if (present[k] && ends[k] && pend && k < 2) begin
        d_valid[dx] = 1'b1;
        d_line_sel[dx] = end_line[k];
        d_first[dx] = first;
        d_group[dx] = group[k];
        d_status[dx] = (errd || !end_good[k] || closeout[k]) ? ERROR : GOOD;
        d_length[dx] = byte_length(wrds, add_fewer(base, fresh), end_good[k] & ~closeout[k], end_bytes[k]);
        d_start_line[dx] = sline;
        d_start_seg[dx] = sseg;
        d_time[dx] = stime;
        d_channel[dx] = channel[k];
        d_line[dx] = frame[end_line[k]];
        pend = 1'b0;
      end
      s_pending[k] = pend;
      s_start_line[k] = sline;
      s_start_seg[k] = sseg;
      s_time[k] = stime;
      s_base[k] = base;
      s_cycle_words[k] = fresh;
      s_errored[k] = errd;
      s_first[k] = first;
    end
  end

  // the slot of a descriptor is the number of ends in its line before it
  logic [1:0] init_ends [3][3];
  logic [4:0] d_slot;
  logic [1:0] g_ends [3][3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      init_ends[g][0] = ends_q[channel[g]][0];
      init_ends[g][1] = ends_q[channel[g]][1];
      init_ends[g][2] = 2'd0;
    end
    for (int d = 0; d < 5; d++) begin
      logic [1:0] count;
      count = init_ends[d_group[d]][d_line_sel[d]];
      for (int e = 0; e < d; e++) begin
        if (d_valid[e] && d_group[e] == d_group[d] && d_line_sel[e] == d_line_sel[d]) begin
          count = count + 2'd1;
        end
      end
      d_slot[d] = count[0];
    end
    for (int g = 0; g < 3; g++) begin
      for (int l = 0; l < 3; l++) begin
        logic [1:0] count;
        count = init_ends[g][l];
        for (int d = 0; d < 5; d++) begin
          if (d_valid[d] && d_group[d] == 2'(g) && d_line_sel[d] == 2'(l)) begin
            count = count + 2'd1;
          end
        end
        g_ends[g][l] = count;
      end
    end
  end

  // whether each line continues into a later one: the last event of the channel that reaches the line decides
  logic [2:0] g_tails [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      g_tails[g] = {1'b0, tail_q[channel[g]]};
      for (int k = 0; k < 3; k++) begin
        if (present[k] && group[k] == 2'(g)) begin
          // error close of the open packet
          if (k > 0 && d_valid[2 * k - 1]) begin
            for (int l = 0; l < 3; l++) begin
              if (2'(l) >= d_first[2 * k - 1] && 2'(l) < d_line_sel[2 * k - 1]) begin
                g_tails[g][l] = 1'b1;
              end
            end
            g_tails[g][d_line_sel[2 * k - 1]] = 1'b0;
          end
          // start: the new packet claims its first four segments
          if (starts[k]) begin
            for (int l = 0; l < 3; l++) begin
              if (2'(l) >= start_line[k] && 2'(l) <= reserve_line[k]) begin
                g_tails[g][l] = 1'b1;
              end
            end
          end
          // truncation or end
          if (d_valid[2 * k]) begin
            for (int l = 0; l < 3; l++) begin
              if (2'(l) >= d_first[2 * k] && 2'(l) < d_line_sel[2 * k]) begin
                g_tails[g][l] = 1'b1;
              end
            end
            g_tails[g][d_line_sel[2 * k]] = 1'b0;
          end
        end
      end
    end
  end

  // last slot of each channel in the cycle; an open packet continues through the lines it claims
  logic [2:0] last_of;
  logic [2:0] end_tails [3];

  always_comb begin
    last_of[0] = present[0] & ~(present[1] & chained[1]) & ~(present[2] & chained[2] & prior[2] == 2'd0);
    last_of[1] = present[1] & ~(present[2] & chained[2] & prior[2] == 2'd1);
    last_of[2] = present[2];
    for (int k = 0; k < 3; k++) begin
      end_tails[k] = g_tails[group[k]];
      if (s_pending[k]) begin
        for (int l = 0; l < 3; l++) begin
          if (2'(l) >= s_first[k] && 2'(l) <= claim_line[k]) begin
            end_tails[k][l] = 1'b1;
          end
        end
      end
    end
  end

  // line closes reported by the tracker
  logic [3:0] fin_slot_valid;
  logic [1:0] fin_slot [4];
  logic       fin_shift [4];
  logic [1:0] fin_ends [4][3];
  logic [2:0] fin_tails [4];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      fin_slot_valid[f] = 1'b0;
      fin_slot[f] = 2'd0;
      for (int k = 0; k < 3; k++) begin
        if (last_of[k] && fin_channel[f] == channel[k]) begin
          fin_slot_valid[f] = 1'b1;
          fin_slot[f] = 2'(k);
        end
      end
      fin_shift[f] = fin_valid[f] & fin_close[f];
      if (fin_slot_valid[f]) begin
        fin_ends[f] = g_ends[group[fin_slot[f]]];
        fin_tails[f] = end_tails[fin_slot[f]];
      end else begin
        fin_ends[f][0] = ends_q[fin_channel[f]][0];
        fin_ends[f][1] = ends_q[fin_channel[f]][1];
        fin_ends[f][2] = 2'd0;
        fin_tails[f] = {1'b0, tail_q[fin_channel[f]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pending_q <= '0;
      errored_q <= '0;
      for (int c = 0; c < 16; c++) begin
        ends_q[c][0] <= '0;
        ends_q[c][1] <= '0;
        tail_q[c] <= '0;
        words_q[c] <= '0;
      end
    end else begin
      // marks reach open packets of channels without slots in the cycle
      for (int c = 0; c < 16; c++) begin
        if (mark != 3'd0) begin
          errored_q[c] <= errored_q[c] | pending_q[c];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (last_of[k]) begin
          pending_q[channel[k]] <= s_pending[k];
          start_line_q[channel[k]] <= s_start_line[k];
          start_seg_q[channel[k]] <= s_start_seg[k];
          time_q[channel[k]] <= s_time[k];
          words_q[channel[k]] <= add_words(s_base[k], s_cycle_words[k]);
          errored_q[channel[k]] <= s_errored[k] | (s_pending[k] & ((mark >> (k + 1)) != 3'd0));
          ends_q[channel[k]][0] <= g_ends[group[k]][0];
          ends_q[channel[k]][1] <= g_ends[group[k]][1];
          tail_q[channel[k]] <= end_tails[k][1:0];
        end
      end
      // a closed line hands its place to the next one
      for (int f = 0; f < 4; f++) begin
        if (fin_shift[f]) begin
          ends_q[fin_channel[f]][0] <= fin_ends[f][1];
          ends_q[fin_channel[f]][1] <= fin_ends[f][2];
          tail_q[fin_channel[f]] <= fin_tails[f][2:1];
        end
      end
    end
  end

  // close records: ends and continue bit of the closed line
  always_ff @(posedge clk) begin
    if (clear) begin
      close_valid <= '0;
      close_mask <= '0;
    end else begin
      close_valid <= {fin_shift[3], fin_shift[2], fin_shift[1], fin_shift[0]};
      close_mask <= '0;
      for (int f = 0; f < 4; f++) begin
        if (fin_shift[f]) begin
          close_mask[fin_channel[f]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      close_line[f] <= fin_line[f];
      close_next[f] <= fin_next[f];
      close_ends[f] <= fin_ends[f][0];
      close_cont[f] <= fin_tails[f][0];
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    if (clear) begin
      desc_valid <= '0;
      refusal <= '0;
    end else begin
      desc_valid <= d_valid;
      refusal <= present & refused;
    end
  end

  always_ff @(posedge clk) begin
    desc_slot <= d_slot;
    for (int d = 0; d < 5; d++) begin
      desc_line[d] <= d_line[d];
      desc_channel[d] <= d_channel[d];
      desc_status[d] <= d_status[d];
      desc_data[d] <= {d_status[d], d_channel[d], d_start_line[d], d_start_seg[d], d_length[d], 2'b00, d_time[d]};
    end
    for (int k = 0; k < 3; k++) begin
      refusal_channel[k] <= channel[k];
    end
  end

  // a line never holds more than two packet ends
  always_ff @(posedge clk) begin
    if (!clear) begin
      for (int g = 0; g < 3; g++) begin
        for (int l = 0; l < 3; l++) begin
          assert (!(present[g] && g_ends[g][l] == 2'd3))
            else $error("third packet end in one line");
        end
      end
    end
  end

endmodule
