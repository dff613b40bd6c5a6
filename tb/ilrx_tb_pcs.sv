`timescale 1ns/1fs

module ilrx_tb_pcs
  import ilrx_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic [15:0]  xoff,
  output logic         pcs_valid,
  output logic [511:0] pcs_data,
  output logic [7:0]   pcs_ctrl,
  output logic [7:0]   pcs_crc_err,
  output logic         pcs_aligned
);

  localparam int TAKE = 0;
  localparam int WAIT_HIGH = 1;
  localparam int WAIT_LOW = 2;

  typedef struct packed {
    logic         valid;
    logic         aligned;
    logic [7:0]   ctrl;
    logic [7:0]   crc;
    logic [511:0] data;
  } raw_cycle_t;

  longint cycle = 0;
  bit checking = 0;
  bit core_reset = 0;
  longint core_reset_cycle = 0;
  int accept = WAIT_HIGH;
  bit [15:0] xoff_seen = '1;
  bit xoff_quiet = 0;
  longint xoff_cycles = 0;
  longint valid_cycles = 0;
  longint driven_cycles = 0;

  // sources
  int queue_bytes [CHANNELS][$];
  bit queue_error [CHANNELS][$];
  int fill [CHANNELS];
  int size_a [CHANNELS];
  int size_b [CHANNELS];
  bit fill_toggle [CHANNELS];
  int short_percent = 20;
  int error_percent = 0;

  // packets in transmission
  bit busy [CHANNELS];
  int total_words [CHANNELS];
  int sent_words [CHANNELS];
  int send_bytes [CHANNELS];
  bit send_error [CHANNELS];
  int serial [CHANNELS];
  int next_serial = 1;

  // link state
  int burst_left = 0;
  int burst_channel = 0;
  bit burst_last = 0;
  bit [3:0] control_eop = 0;
  longint position = 0;
  longint last_burst_position = -8;
  int round = 0;
  bit honor_xoff = 0;
  bit interleave = 1;
  bit burst_short = 0;
  int burst_words = 32;
  int gap_percent = 0;
  bit idle_valid = 1;
  bit [15:0] send_mask = '1;
  bit [15:0] hold_mask = '0;
  bit crc_next = 0;
  int aligned_low = 0;
  raw_cycle_t raw [$];

  // link model
  bit open [CHANNELS];
  int open_id [CHANNELS];
  bit marked [CHANNELS];
  bit burst_open = 0;
  int burst_ch = 0;
  int burst_target = -1;
  bit discarding = 0;
  bit was_aligned = 1;
  longint last_activity [CHANNELS];
  bit activity_known [CHANNELS];
  longint last_start [CHANNELS];
  int last_id [CHANNELS];
  int write_pos [CHANNELS];
  int packet_pos [CHANNELS];
  int high [CHANNELS];
  int high_cycle [CHANNELS][32];
  longint word_cycle [CHANNELS];

  initial begin
    pcs_valid = 0;
    pcs_data = '0;
    pcs_ctrl = '0;
    pcs_crc_err = '0;
    pcs_aligned = 1;
    for (int c = 0; c < channel_count; c++) begin
      fill[c] = 0;
      size_a[c] = 64;
      size_b[c] = 64;
      fill_toggle[c] = 0;
      busy[c] = 0;
      total_words[c] = 0;
      sent_words[c] = 0;
      send_bytes[c] = 0;
      send_error[c] = 0;
      serial[c] = 0;
      open[c] = 0;
      open_id[c] = 0;
      last_activity[c] = 0;
      last_id[c] = -1;
      for (int k = 0; k < 32; k++)
        high_cycle[c][k] = 0;
    end
    clear_model();
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // model reset

  function automatic void clear_model();
    for (int c = 0; c < channel_count; c++) begin
      open[c] = 0;
      marked[c] = 0;
      activity_known[c] = 0;
      last_start[c] = -1;
      write_pos[c] = c % 8;
      packet_pos[c] = c % 8;
      high[c] = c % 8 - 1;
    end
    burst_open = 0;
    burst_target = -1;
    discarding = 0;
    was_aligned = 1;
  endfunction

  // a data domain reset, after which everything in flight may be lost
  function automatic void note_reset(bit core);
    epoch++;
    for (int c = 0; c < channel_count; c++)
      for (int k = 0; k < pending[c].size(); k++)
        packets[pending[c][k]].vanish = 1;
    if (core) begin
      counter_epoch = epoch;
      clear_results();
    end
    clear_model();
    accept = WAIT_HIGH;
  endfunction

  // sources

  function automatic void add_packet(int channel, int bytes, bit error = 0);
    queue_bytes[channel].push_back(bytes);
    queue_error[channel].push_back(error);
  endfunction

  function automatic void refill(int c);
    int bytes;
    int low;
    int high;
    bit error;
    error = error_percent > 0 && random_range(0, 0, 99) < error_percent;
    case (fill[c])
      1: begin
        low = 64;
        high = 1500;
        if (random_range(0, 0, 99) < short_percent) begin
          low = 8;
          high = 40;
        end
        bytes = random_range(0, low, high);
      end
      2: begin
        bytes = fill_toggle[c] ? size_b[c] : size_a[c];
        fill_toggle[c] = !fill_toggle[c];
      end
      default: bytes = size_a[c];
    endcase
    add_packet(c, bytes, error);
  endfunction

  function automatic void stop();
    for (int c = 0; c < channel_count; c++) begin
      fill[c] = 0;
      queue_bytes[c].delete();
      queue_error[c].delete();
    end
  endfunction

  function automatic bit idle();
    if (burst_left != 0 || control_eop != 0 || raw.size() != 0)
      return 0;
    for (int c = 0; c < channel_count; c++)
      if (busy[c] || queue_bytes[c].size() != 0 || fill[c] != 0)
        return 0;
    return 1;
  endfunction

  // words given by a run, eight to a cycle, each with its control flag in bit 64
  function automatic void send_words(bit [64:0] words [$]);
    raw_cycle_t next;
    int w;
    w = 0;
    next.valid = 1;
    next.aligned = 1;
    next.crc = 0;
    for (int k = 0; k < words.size(); k++) begin
      next.data[64*w +: 64] = words[k][63:0];
      next.ctrl[w] = words[k][64];
      w++;
      if (w == cycle_words) begin
        raw.push_back(next);
        w = 0;
      end
    end
  endfunction

  // one cycle given whole, with its CRC flags
  function automatic void send_cycle(bit [511:0] data, bit [7:0] ctrl, bit [7:0] crc);
    raw_cycle_t next;
    next.valid = 1;
    next.aligned = 1;
    next.data = data;
    next.ctrl = ctrl;
    next.crc = crc;
    raw.push_back(next);
  endfunction

  function automatic void send_idle(int cycles, bit aligned);
    raw_cycle_t next;
    next.valid = 1;
    next.aligned = aligned;
    next.ctrl = '1;
    next.crc = 0;
    for (int k = 0; k < cycles; k++) begin
      for (int w = 0; w < cycle_words; w++)
        next.data[64*w +: 64] = control_word(0, 0, 4'b0000, 0, 0);
      raw.push_back(next);
    end
  endfunction

  // cycles without pcs_valid, with pcs_aligned as given
  function automatic void send_gap(int cycles, bit aligned);
    raw_cycle_t next;
    for (int k = 0; k < cycles; k++) begin
      next.valid = 0;
      next.aligned = aligned;
      next.ctrl = 8'(random64(0));
      next.crc = 8'(random64(0));
      for (int w = 0; w < cycle_words; w++)
        next.data[64*w +: 64] = random64(0);
      raw.push_back(next);
    end
  endfunction

  // abandon every packet in transmission, as a transmitter does after a link restart
  function automatic void restart();
    burst_left = 0;
    control_eop = 0;
    for (int c = 0; c < channel_count; c++)
      busy[c] = 0;
    last_burst_position = position - 8;
  endfunction

  function automatic int pick();
    int c;
    if (!interleave && busy[burst_channel] && !hold_mask[burst_channel] && !(honor_xoff && xoff_seen[burst_channel]))
      return burst_channel;
    for (int k = 0; k < channel_count; k++) begin
      c = (round + k) % CHANNELS;
      if ((!send_mask[c] && !busy[c]) || hold_mask[c] || (honor_xoff && xoff_seen[c]))
        continue;
      if (!interleave && !busy[c] && busy[burst_channel])
        continue;
      if (busy[c] || queue_bytes[c].size() != 0 || fill[c] != 0)
        return c;
    end
    return -1;
  endfunction

  // one cycle of the link
  function automatic raw_cycle_t build_cycle();
    raw_cycle_t out;
    int events;
    int c;
    int words;
    bit last;
    bit sop;
    bit placed;
    out.aligned = aligned_low == 0;
    if (aligned_low > 0)
      aligned_low--;
    out.data = {random64(0), random64(0), random64(0), random64(0), random64(0), random64(0), random64(0), random64(0)};
    out.ctrl = 8'(random64(0));
    out.crc = 8'(random64(0));
    out.valid = 1;
    if (gap_percent > 0 && random_range(0, 0, 99) < gap_percent) begin
      out.valid = 0;
      return out;
    end
    if (!idle_valid && burst_left == 0 && control_eop == 0 && pick() < 0) begin
      out.valid = 0;
      return out;
    end
    events = 0;
    for (int w = 0; w < cycle_words; w++) begin
      if (burst_left > 0) begin
        c = burst_channel;
        out.data[64*w +: 64] = data_word(c, serial[c], sent_words[c], 0);
        out.ctrl[w] = 0;
        sent_words[c]++;
        burst_left--;
        if (burst_left == 0 && burst_last) begin
          control_eop = eop_code(send_bytes[c], send_error[c]);
          busy[c] = 0;
        end
      end else begin
        placed = 0;
        c = pick();
        // With burst_short only the 32 bytes between burst control words limit the events of a
        // cycle, so up to three ends can fall in one cycle.
        if (c >= 0 && position - last_burst_position >= (burst_short ? 5 : 4) && (burst_short || events < 2)) begin
          sop = !busy[c];
          if (sop && queue_bytes[c].size() == 0)
            refill(c);
          if (sop)
            words = (queue_bytes[c][0] + 7) / 8;
          else
            words = total_words[c] - sent_words[c];
          if (words > burst_words)
            words = burst_words;
          last = sop ? words == (queue_bytes[c][0] + 7) / 8 : sent_words[c] + words == total_words[c];
          if (burst_short || events == 0 || !last || w + words + 1 > 7) begin
            if (sop) begin
              send_bytes[c] = queue_bytes[c].pop_front();
              send_error[c] = queue_error[c].pop_front();
              total_words[c] = (send_bytes[c] + 7) / 8;
              sent_words[c] = 0;
              serial[c] = next_serial;
              next_serial++;
              busy[c] = 1;
            end
            out.data[64*w +: 64] = control_word(1, sop, control_eop, c, 0);
            out.crc[w] = crc_next;
            crc_next = 0;
            events++;
            last_burst_position = position;
            burst_channel = c;
            burst_left = words;
            burst_last = last;
            if (interleave)
              round = (c + 1) % CHANNELS;
            placed = 1;
          end
        end
        if (!placed) begin
          out.data[64*w +: 64] = control_word(0, 0, control_eop, 0, 0);
          out.crc[w] = 0;
          if (control_eop != 0)
            events++;
        end
        out.ctrl[w] = 1;
        control_eop = 0;
      end
      position++;
    end
    return out;
  endfunction

  // link model, one accepted cycle

  function automatic void activity(int c, longint at);
    last_activity[c] = at;
    activity_known[c] = 1;
  endfunction

  function automatic void close_packet(int c, bit error, int last_bytes, longint at);
    int id;
    id = open_id[c];
    packets[id].status = (error || marked[c]) ? 1 : 0;
    if (error || last_bytes == 0 || packets[id].words == 0)
      packets[id].bytes = 8 * packets[id].words;
    else
      packets[id].bytes = 8 * (packets[id].words - 1) + last_bytes;

    // the length field counts at most 2,047 words
    if (packets[id].words > 2047)
      packets[id].bytes = (error || last_bytes % 8 == 0) ? 16376 : (word_cycle[c] == at ? 16376 : 16368) + last_bytes;

    packets[id].closed = 1;
    packets[id].end_ns = $realtime;
    if (packets[id].words == 0)
      packets[id].vanish = 1;
    open[c] = 0;
    marked[c] = 0;
    write_pos[c] = packet_pos[c] + (packets[id].words > 4 ? packets[id].words : 4);
    activity(c, at);
  endfunction

  function automatic void start_packet(int c, longint at);
    int gap;
    int id;
    gap = activity_known[c] ? int'(at - last_activity[c]) : -1;
    if (gap > cfg_flush + 1 && write_pos[c] % 8 != 0)
      write_pos[c] = (write_pos[c] / 8 + 1) * 8 + c % 8;
    id = new_packet(c, at, gap, last_start[c] == at);
    open[c] = 1;
    open_id[c] = id;
    marked[c] = 0;
    last_start[c] = at;
    last_id[c] = id;
    packet_pos[c] = write_pos[c];
    if (write_pos[c] + 3 > high[c])
      high[c] = write_pos[c] + 3;
    activity(c, at);
  endfunction

  function automatic void append_word(int id, bit [63:0] word, longint at);
    int c;
    c = packets[id].channel;
    add_word(id, word);
    word_cycle[c] = at;
    if (packet_pos[c] + packets[id].words - 1 > high[c])
      high[c] = packet_pos[c] + packets[id].words - 1;
    activity(c, at);
  endfunction

  function automatic void model_cycle(raw_cycle_t in, longint at);
    int bursts;
    bit [63:0] word;
    bit [3:0] eop;
    int c;
    int last_bytes;
    if (accept != TAKE)
      return;
    if (!in.aligned) begin
      if (was_aligned) begin
        align_losses++;
        for (int k = 0; k < channel_count; k++)
          if (open[k])
            close_packet(k, 1, 0, at);
        burst_open = 0;
        discarding = 0;
      end
      was_aligned = 0;
      return;
    end
    was_aligned = 1;
    if (!in.valid)
      return;
    bursts = 0;
    for (int w = 0; w < cycle_words; w++) begin
      word = in.data[64*w +: 64];
      if (in.ctrl[w]) begin
        eop = word[60:57];
        if (word[62])
          bursts++;
        if (in.crc[w] || (word[62] && bursts > 2)) begin
          for (int k = 0; k < channel_count; k++)
            if (open[k])
              marked[k] = 1;
          discarding = 1;
          continue;
        end
        discarding = 0;
        if (eop != 0 && burst_open && burst_ch < CHANNELS && open[burst_ch]) begin
          last_bytes = eop[3] ? (eop[2:0] == 0 ? 8 : int'(eop[2:0])) : 0;
          close_packet(burst_ch, !eop[3], last_bytes, at);
        end
        if (word[62]) begin
          c = int'(word[39:32]);
          burst_open = 1;
          burst_ch = c;
          burst_target = -1;
          if (c < CHANNELS && cfg_enable[c]) begin
            if (word[61]) begin
              if (open[c])
                close_packet(c, 1, 0, at);
              start_packet(c, at);
            end
            activity(c, at);
            if (open[c])
              burst_target = open_id[c];
          end else if (c < CHANNELS) begin
            // a burst of a disabled channel closes its open packet with error
            if (open[c])
              close_packet(c, 1, 0, at);
            if (word[61])
              discarded_starts[c]++;
          end
        end else begin
          burst_open = 0;
        end
      end else if (!discarding && burst_open && burst_target >= 0) begin
        append_word(burst_target, word, at);
      end
    end
  endfunction

  // lines held by a channel that reads nothing: every line up to the highest claimed segment,
  // and the line ahead, up to the line cap
  function automatic int lines_below(int c, int highest);
    int lines;
    lines = (highest < 0 ? 0 : highest / 8) + 2;
    return lines > cfg_cap[c] ? cfg_cap[c] : lines;
  endfunction

  function automatic int lines_held(int c);
    return lines_below(c, high[c]);
  endfunction

  function automatic int lines_held_before(int c, int age);
    if (cycle < 64'(age))
      return lines_below(c, c % 8 - 1);
    return lines_below(c, high_cycle[c][int'((cycle - 64'(age)) % 32)]);
  endfunction

  // drive and check at the falling edge

  always @(negedge core_clk) begin
    raw_cycle_t now;
    xoff_seen = xoff;
    if (checking) begin
      if ($isunknown(xoff))
        fail("xoff unknown after reset");
      if (core_reset && cycle - core_reset_cycle >= 3 && xoff !== '1)
        fail($sformatf("xoff %h during core reset", xoff));
      if (accept == TAKE && xoff !== '1)
        for (int c = 0; c < channel_count; c++)
          if (!cfg_enable[c] && xoff[c] !== 1'b1)
            fail($sformatf("xoff[%0d] low while channel %0d is disabled", c, c));

      // no channel reaches its threshold and the pool stays full while every channel is granted
      if (xoff_quiet && accept == TAKE && xoff !== '0)
        fail($sformatf("xoff %h with no channel near its threshold", xoff));
    end
    if (accept == WAIT_HIGH && xoff === '1)
      accept = WAIT_LOW;
    if (accept == WAIT_LOW && xoff !== '1 && !$isunknown(xoff)) begin
      accept = TAKE;
      restart();
    end
    if (accept == TAKE && xoff != 0)
      xoff_cycles++;
    // An if-else here, with a call on each side, is compiled by the simulator into one
    // expression that runs both calls, so the cycle always passes through the queue.
    if (raw.size() == 0)
      raw.push_back(build_cycle());
    now = raw.pop_front();
    pcs_valid <= now.valid;
    pcs_data <= now.data;
    pcs_ctrl <= now.ctrl;
    pcs_crc_err <= now.crc;
    pcs_aligned <= now.aligned;
    driven_cycles++;
    if (now.valid)
      valid_cycles++;
    model_cycle(now, cycle + 1);
    for (int c = 0; c < channel_count; c++)
      high_cycle[c][int'((cycle + 1) % 32)] = high[c];
  end

endmodule
