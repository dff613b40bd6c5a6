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
  input  logic [2:0]  end_good,
  input  logic [2:0]  end_bytes [3],
  input  logic [1:0]  closeout,
  input  logic [5:0]  mark,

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
  logic        slot_pending [3];
  logic [6:0]  slot_start_line [3];
  logic [2:0]  slot_start_seg [3];
  logic [31:0] slot_time [3];
  logic [10:0] slot_base [3];
  logic [3:0]  slot_cycle_words [3];
  logic        slot_errored [3];
  logic [1:0]  slot_first [3];
  logic [1:0]  group [3];

  logic [4:0]  descriptor_valid;
  logic [1:0]  descriptor_line_select [5];
  logic [1:0]  descriptor_first [5];
  logic [1:0]  descriptor_group [5];
  logic [1:0]  descriptor_status [5];
  logic [13:0] descriptor_length [5];
  logic [6:0]  descriptor_start_line [5];
  logic [2:0]  descriptor_start_seg [5];
  logic [31:0] descriptor_time [5];
  logic [3:0]  descriptor_channel [5];
  logic [6:0]  descriptor_line [5];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_pending[k] = 1'b0;
      slot_start_line[k] = '0;
      slot_start_seg[k] = '0;
      slot_time[k] = '0;
      slot_base[k] = '0;
      slot_cycle_words[k] = '0;
      slot_errored[k] = 1'b0;
      slot_first[k] = '0;
    end
    descriptor_valid = '0;
    for (int d = 0; d < 5; d++) begin
      descriptor_line_select[d] = '0;
      descriptor_first[d] = '0;
      descriptor_group[d] = '0;
      descriptor_status[d] = GOOD;
      descriptor_length[d] = '0;
      descriptor_start_line[d] = '0;
      descriptor_start_seg[d] = '0;
      descriptor_time[d] = '0;
      descriptor_channel[d] = '0;
      descriptor_line[d] = '0;
    end
    group[0] = 2'd0;
    group[1] = chained[1] ? 2'd0 : 2'd1;
    group[2] = chained[2] ? ((prior[2] == 2'd1) ? group[1] : 2'd0) : 2'd2;
    for (int k = 0; k < 3; k++) begin
      logic        pending;
      logic [6:0]  packet_line;
      logic [2:0]  packet_segment;
      logic [31:0] packet_time;
      logic [10:0] base;
      logic [3:0]  cycle_words;
      logic [10:0] packet_words;
      logic        errored;
      logic [1:0]  first;
      logic [6:0]  frame [3];
      logic [2:0]  error_index;
      logic [2:0]  end_index;
      logic        cut;
      logic [1:0]  cut_line;
      logic        closed_out;
      // state in: from the earlier slot of the channel or from the channel registers
      if (chained[k]) begin
        pending = slot_pending[prior[k]];
        packet_line = slot_start_line[prior[k]];
        packet_segment = slot_start_seg[prior[k]];
        packet_time = slot_time[prior[k]];
        base = slot_base[prior[k]];
        cycle_words = slot_cycle_words[prior[k]];
        errored = slot_errored[prior[k]];
        first = slot_first[prior[k]];
      end else begin
        pending = pending_q[channel[k]];
        packet_line = start_line_q[channel[k]];
        packet_segment = start_seg_q[channel[k]];
        packet_time = time_q[channel[k]];
        base = words_q[channel[k]];
        cycle_words = '0;
        errored = errored_q[channel[k]];
        first = 2'd0;
      end
      frame[0] = cur[k];
      frame[1] = ahead[k];
      frame[2] = third[k];
      error_index = (k == 0) ? 3'd0 : 3'(2 * k - 1);
      end_index = 3'(2 * k);
      cut = bank_trunc[k] | line_trunc[k];
      cut_line = bank_trunc[k] ? bank_trunc_line[k] : line_trunc_line[k];
      // the packet's words so far: the count before this cycle plus the few written in it
      packet_words = add_words(base, cycle_words);
      // marks after the end of the channel's last slot, or from the start of the cycle, up to this slot
      for (int m = 0; m < 2 * k; m++) begin
        if (mark[m] && (!chained[k] || m > 2 * int'(prior[k]))) begin
          errored = errored | pending;
        end
      end
      // error close by a start of packet
      if (present[k] && err_close[k] && pending && k > 0) begin
        descriptor_valid[error_index] = 1'b1;
        descriptor_line_select[error_index] = err_line[k];
        descriptor_first[error_index] = first;
        descriptor_group[error_index] = group[k];
        descriptor_status[error_index] = ERROR;
        descriptor_length[error_index] = {packet_words, 3'd0};
        descriptor_start_line[error_index] = packet_line;
        descriptor_start_seg[error_index] = packet_segment;
        descriptor_time[error_index] = packet_time;
        descriptor_channel[error_index] = channel[k];
        descriptor_line[error_index] = frame[err_line[k]];
        pending = 1'b0;
      end
      // start of packet
      if (present[k] && starts[k]) begin
        pending = 1'b1;
        packet_line = frame[start_line[k]];
        packet_segment = start_seg[k];
        packet_time = decode_time;
        base = '0;
        cycle_words = '0;
        errored = 1'b0;
        first = start_line[k];
      end
      // words written, then a refused word or a line without room
      cycle_words = cycle_words + written[k];
      packet_words = add_words(base, cycle_words);
      if (present[k] && pending && cut) begin
        descriptor_valid[end_index] = 1'b1;
        descriptor_line_select[end_index] = cut_line;
        descriptor_first[end_index] = first;
        descriptor_group[end_index] = group[k];
        descriptor_status[end_index] = TRUNCATED;
        descriptor_length[end_index] = {packet_words, 3'd0};
        descriptor_start_line[end_index] = packet_line;
        descriptor_start_seg[end_index] = packet_segment;
        descriptor_time[end_index] = packet_time;
        descriptor_channel[end_index] = channel[k];
        descriptor_line[end_index] = frame[cut_line];
        pending = 1'b0;
      end
      // an ignored control word before the end marks the packet that it closes
      if (mark[2 * k]) begin
        errored = errored | pending;
      end
      // end of packet, good or with error; slot c never carries a close-out
      closed_out = k < 2 && closeout[k];
      if (present[k] && ends[k] && pending) begin
        descriptor_valid[end_index] = 1'b1;
        descriptor_line_select[end_index] = end_line[k];
        descriptor_first[end_index] = first;
        descriptor_group[end_index] = group[k];
        descriptor_status[end_index] = (errored || !end_good[k] || closed_out) ? ERROR : GOOD;
        descriptor_length[end_index] = byte_length(packet_words, add_fewer(base, cycle_words), end_good[k] & ~closed_out, end_bytes[k]);
        descriptor_start_line[end_index] = packet_line;
        descriptor_start_seg[end_index] = packet_segment;
        descriptor_time[end_index] = packet_time;
        descriptor_channel[end_index] = channel[k];
        descriptor_line[end_index] = frame[end_line[k]];
        pending = 1'b0;
      end
      slot_pending[k] = pending;
      slot_start_line[k] = packet_line;
      slot_start_seg[k] = packet_segment;
      slot_time[k] = packet_time;
      slot_base[k] = base;
      slot_cycle_words[k] = cycle_words;
      slot_errored[k] = errored;
      slot_first[k] = first;
    end
  end

  // the slot of a descriptor is the number of ends in its line before it
  logic [1:0] initial_ends [3][3];
  logic [4:0] descriptor_slot;
  logic [1:0] group_ends [3][3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      initial_ends[g][0] = ends_q[channel[g]][0];
      initial_ends[g][1] = ends_q[channel[g]][1];
      initial_ends[g][2] = 2'd0;
    end
    for (int d = 0; d < 5; d++) begin
      logic [1:0] count;
      count = initial_ends[descriptor_group[d]][descriptor_line_select[d]];
      for (int e = 0; e < d; e++) begin
        if (descriptor_valid[e] && descriptor_group[e] == descriptor_group[d] && descriptor_line_select[e] == descriptor_line_select[d]) begin
          count = count + 2'd1;
        end
      end
      descriptor_slot[d] = count[0];
    end
    for (int g = 0; g < 3; g++) begin
      for (int l = 0; l < 3; l++) begin
        logic [1:0] count;
        count = initial_ends[g][l];
        for (int d = 0; d < 5; d++) begin
          if (descriptor_valid[d] && descriptor_group[d] == 2'(g) && descriptor_line_select[d] == 2'(l)) begin
            count = count + 2'd1;
          end
        end
        group_ends[g][l] = count;
      end
    end
  end

  // whether each line continues into a later one: the last event of the channel that reaches the line decides
  logic [2:0] group_tails [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_tails[g] = {1'b0, tail_q[channel[g]]};
      for (int k = 0; k < 3; k++) begin
        if (present[k] && group[k] == 2'(g)) begin
          // error close of the open packet
          if (k > 0 && descriptor_valid[2 * k - 1]) begin
            for (int l = 0; l < 3; l++) begin
              if (2'(l) >= descriptor_first[2 * k - 1] && 2'(l) < descriptor_line_select[2 * k - 1]) begin
                group_tails[g][l] = 1'b1;
              end
            end
            group_tails[g][descriptor_line_select[2 * k - 1]] = 1'b0;
          end
          // start: the new packet claims its first four segments
          if (starts[k]) begin
            for (int l = 0; l < 3; l++) begin
              if (2'(l) >= start_line[k] && 2'(l) <= reserve_line[k]) begin
                group_tails[g][l] = 1'b1;
              end
            end
          end
          // truncation or end
          if (descriptor_valid[2 * k]) begin
            for (int l = 0; l < 3; l++) begin
              if (2'(l) >= descriptor_first[2 * k] && 2'(l) < descriptor_line_select[2 * k]) begin
                group_tails[g][l] = 1'b1;
              end
            end
            group_tails[g][descriptor_line_select[2 * k]] = 1'b0;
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
      end_tails[k] = group_tails[group[k]];
      if (slot_pending[k]) begin
        for (int l = 0; l < 3; l++) begin
          if (2'(l) >= slot_first[k] && 2'(l) <= claim_line[k]) begin
            end_tails[k][l] = 1'b1;
          end
        end
      end
    end
  end

  // line closes reported by the tracker
  logic [3:0] closing_slot_valid;
  logic [1:0] closing_slot [4];
  logic       closing_shift [4];
  logic [1:0] closing_ends [4][3];
  logic [2:0] closing_tails [4];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      closing_slot_valid[f] = 1'b0;
      closing_slot[f] = 2'd0;
      for (int k = 0; k < 3; k++) begin
        if (last_of[k] && fin_channel[f] == channel[k]) begin
          closing_slot_valid[f] = 1'b1;
          closing_slot[f] = 2'(k);
        end
      end
      closing_shift[f] = fin_valid[f] & fin_close[f];
      if (closing_slot_valid[f]) begin
        closing_ends[f] = group_ends[group[closing_slot[f]]];
        closing_tails[f] = end_tails[closing_slot[f]];
      end else begin
        closing_ends[f][0] = ends_q[fin_channel[f]][0];
        closing_ends[f][1] = ends_q[fin_channel[f]][1];
        closing_ends[f][2] = 2'd0;
        closing_tails[f] = {1'b0, tail_q[fin_channel[f]]};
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
        if (mark != 6'd0) begin
          errored_q[c] <= errored_q[c] | pending_q[c];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (last_of[k]) begin
          pending_q[channel[k]] <= slot_pending[k];
          start_line_q[channel[k]] <= slot_start_line[k];
          start_seg_q[channel[k]] <= slot_start_seg[k];
          time_q[channel[k]] <= slot_time[k];
          words_q[channel[k]] <= add_words(slot_base[k], slot_cycle_words[k]);
          errored_q[channel[k]] <= slot_errored[k] | (slot_pending[k] & ((mark >> (2 * k + 1)) != 6'd0));
          ends_q[channel[k]][0] <= group_ends[group[k]][0];
          ends_q[channel[k]][1] <= group_ends[group[k]][1];
          tail_q[channel[k]] <= end_tails[k][1:0];
        end
      end
      // a closed line hands its place to the next one
      for (int f = 0; f < 4; f++) begin
        if (closing_shift[f]) begin
          ends_q[fin_channel[f]][0] <= closing_ends[f][1];
          ends_q[fin_channel[f]][1] <= closing_ends[f][2];
          tail_q[fin_channel[f]] <= closing_tails[f][2:1];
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
      close_valid <= {closing_shift[3], closing_shift[2], closing_shift[1], closing_shift[0]};
      close_mask <= '0;
      for (int f = 0; f < 4; f++) begin
        if (closing_shift[f]) begin
          close_mask[fin_channel[f]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      close_line[f] <= fin_line[f];
      close_next[f] <= fin_next[f];
      close_ends[f] <= closing_ends[f][0];
      close_cont[f] <= closing_tails[f][0];
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    if (clear) begin
      desc_valid <= '0;
      refusal <= '0;
    end else begin
      desc_valid <= descriptor_valid;
      refusal <= present & refused;
    end
  end

  always_ff @(posedge clk) begin
    desc_slot <= descriptor_slot;
    for (int d = 0; d < 5; d++) begin
      desc_line[d] <= descriptor_line[d];
      desc_channel[d] <= descriptor_channel[d];
      desc_status[d] <= descriptor_status[d];
      desc_data[d] <= {descriptor_status[d], descriptor_channel[d], descriptor_start_line[d], descriptor_start_seg[d], descriptor_length[d], 2'b00, descriptor_time[d]};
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
          assert (!(present[g] && group_ends[g][l] == 2'd3))
            else $error("third packet end in one line");
        end
      end
    end
  end

endmodule
