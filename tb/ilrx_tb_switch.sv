`timescale 1ns/1fs

module ilrx_tb_switch
  import ilrx_tb_pkg::*;
(
  input  logic         sw_clk,
  output logic         deq_grant,
  output logic [3:0]   deq_channel,
  input  logic [15:0]  deq_ready,
  input  logic         deq_valid,
  input  logic [3:0]   deq_line_channel,
  input  logic [6:0]   deq_line,
  input  logic [511:0] deq_data,
  input  logic [1:0]   deq_desc_valid,
  input  logic [63:0]  deq_desc0,
  input  logic [63:0]  deq_desc1
);

  // what a grant may get
  localparam int ANSWER_IF_READY = 0;
  localparam int ANSWER_NONE = 1;
  localparam int ANSWER_NONE_OR_ABORT = 2;
  localparam int ANSWER_LINE = 3;

  localparam int WINDOW = 512;

  longint edge_count = 0;
  bit checking = 0;
  bit granting = 1;
  bit [15:0] grant_mask = '1;
  int grant_gap_percent = 0;
  int rr = 0;
  int probe_channel = -1;
  int probe_answer = ANSWER_NONE;
  longint excuse_from = -1;
  longint excuse_to = -1;
  bit [15:0] ready_seen = 0;

  bit grant_valid [64];
  int grant_channel [64];
  bit grant_ready [64];
  int grant_answer [64];
  longint grant_edge [64];

  // resets
  bit sw_reset = 0;
  longint sw_reset_edge = 0;
  int sb_epoch = 0;
  bit switch_pending = 0;
  bit switch_core = 0;
  int switch_epoch = 0;
  longint switch_edge = 0;

  // reassembly per channel
  int line_count [CHANNELS];
  bit [6:0] line_number [CHANNELS][WINDOW];
  bit [63:0] line_word [CHANNELS][WINDOW][8];
  int next_pos [CHANNELS];
  int trunc_id [CHANNELS];
  int trunc_start [CHANNELS];
  bit exact_restart = 0;
  int low_line [CHANNELS];
  bit started [CHANNELS];
  int abort_state [CHANNELS];
  bit ts_known = 0;
  bit [31:0] ts_offset = 0;
  bit ts_base_known = 0;
  longint ts_earliest = 0;
  longint ts_latest = 0;

  // figures
  int max_latency = 0;
  longint responses = 0;
  longint line_responses = 0;
  longint aborts = 0;
  longint descriptors = 0;
  longint idle_answers = 0;
  longint two_slot_lines = 0;

  // FNV-1a over every descriptor received, in order, so that runs on two versions of the design
  // can be compared from their logs. The second digest takes each start line by its place in
  // the channel's queue, since the free list may hand out other line numbers.
  bit [31:0] digest = 32'h811c_9dc5;
  bit [31:0] place_digest = 32'h811c_9dc5;
  longint digest_count = 0;
  bit trace = 0;

  initial begin
    void'($value$plusargs("trace_descriptors=%d", trace));
    deq_grant = 0;
    deq_channel = 0;
    for (int k = 0; k < 64; k++) begin
      grant_valid[k] = 0;
      grant_channel[k] = 0;
      grant_ready[k] = 0;
      grant_answer[k] = 0;
      grant_edge[k] = -1;
    end
    for (int c = 0; c < channel_count; c++) begin
      abort_state[c] = ABORT_NONE;
      for (int k = 0; k < WINDOW; k++)
        line_number[c][k] = 0;
    end
    clear_channels();
  end

  always @(posedge sw_clk)
    edge_count <= edge_count + 1;

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic void clear_channels();
    for (int c = 0; c < channel_count; c++) begin
      line_count[c] = 0;
      next_pos[c] = c % 8;
      trunc_id[c] = -1;
      trunc_start[c] = 0;
      low_line[c] = 0;
      started[c] = 0;
    end
    ts_known = 0;
  endfunction

  // A data domain reset was asserted. Lines answering grants from switch_edge on, and every
  // aborted descriptor, belong to the new queues.
  function automatic void note_reset(bit core, bit read_side);
    if (switch_pending)
      switch_core = switch_core && core && !read_side;
    else
      switch_core = core && !read_side;
    switch_pending = 1;
    switch_epoch = epoch;
    if (core)
      ts_base_known = 0;
    switch_edge = edge_count + (read_side ? 1 : 10);
    excuse_from = edge_count - 5;
    excuse_to = switch_edge + 4;
  endfunction

  function automatic bit excused(longint at);
    return at >= excuse_from && at <= excuse_to;
  endfunction

  function automatic void switch_queues();
    int id;
    int first;
    int delivered;
    int after;
    int flushed;
    string must;
    string may;
    int owed [CHANNELS];
    must = "";
    may = "";
    // an abort still owed at a further write side reset stays owed; a read side reset clears it
    for (int c = 0; c < channel_count; c++)
      owed[c] = (switch_core && (abort_state[c] == ABORT_MUST || abort_state[c] == ABORT_MAY)) ? abort_state[c] : ABORT_NONE;
    for (int c = 0; c < channel_count; c++) begin
      abort_state[c] = ABORT_NONE;
      if (!switch_core || line_count[c] == 0)
        continue;
      first = -1;
      for (int k = 0; k < pending[c].size(); k++)
        if (packets[pending[c][k]].epoch == sb_epoch && first < 0)
          first = pending[c][k];
      if (first < 0)
        continue;
      delivered = line_count[c];
      after = started[c] ? next_pos[c] : c % 8;
      flushed = (!started[c] || after % 8 == 0) ? after : (after / 8 + 1) * 8 + c % 8;
      if (after >= 8 * delivered)
        continue;
      if (after == flushed || flushed < 8 * delivered)
        abort_state[c] = ABORT_MUST;
      else if (packets[first].gap >= 0 && packets[first].gap < packets[first].flush_low - 12)
        abort_state[c] = ABORT_MUST;
      else if (packets[first].gap > packets[first].flush_high + 12)
        abort_state[c] = ABORT_NONE;
      else
        abort_state[c] = ABORT_MAY;
      if (abort_state[c] == ABORT_MUST && (packets[first].lossy || packets[first].words == 0))
        abort_state[c] = ABORT_MAY;
    end
    for (int c = 0; c < channel_count; c++) begin
      if (owed[c] == ABORT_MUST || (owed[c] == ABORT_MAY && abort_state[c] == ABORT_NONE))
        abort_state[c] = owed[c];
      if (abort_state[c] == ABORT_MUST)
        must = $sformatf("%s %0d", must, c);
      if (abort_state[c] == ABORT_MAY)
        may = $sformatf("%s %0d", may, c);
    end
    if (switch_core)
      note($sformatf("aborted descriptors expected on channels%s, allowed on%s", must == "" ? " none" : must, may == "" ? " none" : may));
    for (int c = 0; c < channel_count; c++)
      while (pending[c].size() != 0 && packets[pending[c][0]].epoch < switch_epoch) begin
        id = pending[c].pop_front();
        vanish(id, "reset");
      end
    clear_channels();
    sb_epoch = switch_epoch;
    switch_pending = 0;
  endfunction

  // a descriptor of length zero is matched by its timestamp, else by order
  function automatic int match_empty(int c, bit [31:0] stamp);
    int id;
    for (int k = 0; k < pending[c].size(); k++) begin
      id = pending[c][k];
      if (packets[id].epoch != sb_epoch)
        continue;
      if (packets[id].words > 0 && !packets[id].lossy)
        continue;
      if (ts_known && stamp - ts_offset != 32'(packets[id].start_cycle))
        continue;
      return id;
    end
    return -1;
  endfunction

  function automatic void check_descriptor(int c, int index, bit [63:0] desc);
    int status;
    int start_line;
    int start_seg;
    int length;
    bit [31:0] stamp;
    int after;
    int flushed;
    int far;
    int nearest;
    int start;
    int words;
    int id;
    int last;
    bit may_e;
    bit may_f;
    bit placed;
    int skipped;
    int claimed;
    bit [63:0] got;
    bit [63:0] want;
    status = int'(desc[63:62]);
    start_line = int'(desc[57:51]);
    start_seg = int'(desc[50:48]);
    length = int'(desc[47:34]);
    stamp = desc[31:0];
    descriptors++;
    if (int'(desc[61:58]) != c)
      fail($sformatf("descriptor %h in a line of channel %0d names channel %0d", desc, c, desc[61:58]));
    if (desc[33:32] != 0)
      fail($sformatf("descriptor %h has reserved bits set", desc));
    if (status == 3) begin
      fail($sformatf("aborted descriptor %h delivered with a line", desc));
      return;
    end

    // start line, the first line of that number from the line of the expected start on
    after = started[c] ? next_pos[c] : c % 8;
    start = -1;
    for (int j = after / 8; j <= index && start < 0; j++)
      if (line_number[c][j % WINDOW] == 7'(start_line))
        start = 8 * j + start_seg;
    if (start < 0) begin
      fail($sformatf("channel %0d descriptor %h: start line %0d is not among the lines delivered since the last packet", c, desc, start_line));
      return;
    end
    words = (length + 7) / 8;
    place_digest = fnv(fnv(place_digest, {desc[63:58], 7'd0, desc[50:0]}), 64'(start / 8));

    // the packet it closes
    if (length > 0) begin
      got = line_word[c][(start / 8) % WINDOW][start % 8];
      if (!first_word.exists(got)) begin
        fail($sformatf("channel %0d descriptor %h: word %h at its start begins no packet sent", c, desc, got));
        return;
      end
      id = first_word[got];
    end else begin
      id = match_empty(c, stamp);
      if (id < 0) begin
        fail($sformatf("channel %0d descriptor %h of length 0 matches no packet", c, desc));
        return;
      end
    end
    if (packets[id].channel != c || packets[id].epoch != sb_epoch || packets[id].result != PENDING) begin
      fail($sformatf("channel %0d descriptor %h names packet %0d of channel %0d that is not pending", c, desc, id, packets[id].channel));
      return;
    end
    skipped = 0;
    while (pending[c].size() != 0 && pending[c][0] != id) begin
      vanish(pending[c].pop_front(), $sformatf("no descriptor before the one of packet %0d", id));
      skipped++;
    end
    if (pending[c].size() == 0) begin
      fail($sformatf("channel %0d packet %0d described out of order", c, id));
      return;
    end
    void'(pending[c].pop_front());

    // The packet starts after the previous one, or in the next line after a flush. Each packet
    // skipped without a descriptor may have reserved four segments.
    // After a truncation by a full bank queue the words of the packet that were
    // already past the pointer update keep their segments, so the next start may
    // lie anywhere up to the end of the packet as sent. Where every truncation
    // comes from a bank queue, exact_restart takes only that end.
    far = next_pos[c];
    if (started[c] && trunc_id[c] >= 0)
      far = max2(far, trunc_start[c] + max2(packets[trunc_id[c]].words, 4));
    nearest = exact_restart ? far - next_pos[c] : 0;
    placed = 0;
    for (int k = 0; k <= skipped; k++) begin
      for (int extra = nearest; extra <= far - next_pos[c]; extra++) begin
        after = (started[c] ? next_pos[c] + extra : c % 8) + 4 * k;
        flushed = ((!started[c] && k == 0) || after % 8 == 0) ? after : (after / 8 + 1) * 8 + c % 8;
        may_e = 1;
        may_f = 1;
        if (skipped == 0 && started[c] && after != flushed && !packets[id].lossy) begin
          if (packets[id].gap >= 0 && packets[id].gap < packets[id].flush_low - 12)
            may_f = 0;
          if (packets[id].gap > packets[id].flush_high + 12)
            may_e = 0;
        end
        if ((start == after && may_e) || (start == flushed && may_f))
          placed = 1;
      end
    end
    if (!placed) begin
      after = started[c] ? next_pos[c] + nearest : c % 8;
      fail($sformatf("channel %0d packet %0d starts at line %0d segment %0d (position %0d), expected position %0d%s%s (idle %0d cycles, %0d packets skipped)",
                     c, id, start_line, start_seg, start, may_e ? after : flushed, (started[c] && far > after) ? $sformatf(" to %0d", far) : "",
                     (may_e && may_f && after != flushed) ? $sformatf(" or %0d", flushed) : "", packets[id].gap, skipped));
    end

    // status and length
    case (status)
      0, 1: begin
        if (!packets[id].closed)
          fail($sformatf("channel %0d packet %0d delivered with status %0d before its end was sent", c, id, status));
        else if (packets[id].status != status)
          fail($sformatf("channel %0d packet %0d delivered with status %0d, expected %0d", c, id, status, packets[id].status));
        else if (length != packets[id].bytes)
          fail($sformatf("channel %0d packet %0d length %0d, expected %0d", c, id, length, packets[id].bytes));
      end
      default: begin
        if (!packets[id].lossy)
          fail($sformatf("channel %0d packet %0d truncated to %0d of %0d bytes", c, id, length, packets[id].bytes));
        else if (length % 8 != 0 || (packets[id].closed ? length >= packets[id].bytes : length > 8 * packets[id].words))
          fail($sformatf("channel %0d packet %0d truncated length %0d does not fit %0d bytes sent", c, id, length, packets[id].bytes));
      end
    endcase

    // data
    for (int i = 0; i < words; i++) begin
      if ((start + i) / 8 > index) begin
        fail($sformatf("channel %0d packet %0d data reaches past the line of its descriptor", c, id));
        break;
      end
      got = line_word[c][((start + i) / 8) % WINDOW][(start + i) % 8];
      want = packet_word(id, i);
      if (got != want) begin
        fail($sformatf("channel %0d packet %0d word %0d is %h, expected %h", c, id, i, got, want));
        break;
      end
    end

    // the descriptor sits in the line of the last claimed segment, beyond a saturated length too
    claimed = status < 2 && packets[id].words > words ? packets[id].words : words;
    last = start + (claimed > 4 ? claimed : 4) - 1;
    if (last / 8 != index)
      fail($sformatf("channel %0d packet %0d descriptor delivered in line index %0d, its last claimed segment is in line index %0d", c, id, index, last / 8));

    // The counter's zero lies between the third edge after core_rst_n rises and the first
    // cycle in which the write side takes input.
    if (!ts_known) begin
      ts_offset = stamp - 32'(packets[id].start_cycle);
      ts_known = 1;
      if (ts_base_known && (packets[id].start_cycle - longint'(stamp) < ts_earliest || packets[id].start_cycle - longint'(stamp) > ts_latest))
        fail($sformatf("channel %0d packet %0d timestamp %0d puts the counter's zero at core cycle %0d, expected %0d to %0d",
                       c, id, stamp, packets[id].start_cycle - longint'(stamp), ts_earliest, ts_latest));
    end
    if (stamp - ts_offset != 32'(packets[id].start_cycle))
      fail($sformatf("channel %0d packet %0d timestamp %0d, expected %0d", c, id, stamp, 32'(packets[id].start_cycle) + ts_offset));

    next_pos[c] = start + (claimed > 4 ? claimed : 4);
    trunc_id[c] = status == 2 ? id : -1;
    trunc_start[c] = start;
    low_line[c] = next_pos[c] / 8;
    started[c] = 1;
    set_result(id, status, length);
  endfunction

  function automatic bit [31:0] fnv(bit [31:0] hash, bit [63:0] word);
    for (int b = 0; b < 8; b++)
      hash = (hash ^ 32'(word[8*b +: 8])) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic void add_digest(int c, bit [63:0] desc);
    digest = fnv(digest, desc);
    digest_count++;
    if (trace)
      note($sformatf("descriptor %0d on channel %0d: %h", digest_count, c, desc));
  endfunction

  function automatic void take_line(int c, int line, bit [511:0] data, bit [1:0] desc_valid, bit [63:0] desc0, bit [63:0] desc1);
    int index;
    index = line_count[c];
    if (index - low_line[c] >= WINDOW - 2) begin
      fail($sformatf("channel %0d delivered %0d lines past its last packet start", c, index - low_line[c]));
      return;
    end
    if (abort_state[c] == ABORT_MUST)
      fail($sformatf("channel %0d delivered a line before its aborted descriptor", c));
    abort_state[c] = ABORT_NONE;
    line_number[c][index % WINDOW] = 7'(line);
    for (int s = 0; s < 8; s++)
      line_word[c][index % WINDOW][s] = data[64*s +: 64];
    line_count[c]++;
    line_responses++;
    if (index == 0 && line != c)
      fail($sformatf("first line of channel %0d after a reset is %0d, expected %0d", c, line, c));
    if (index == 1 && line != 16 + c)
      fail($sformatf("second line of channel %0d after a reset is %0d, expected %0d", c, line, 16 + c));
    if (desc_valid == 2'b10)
      fail("deq_desc_valid is 10");
    if (desc_valid == 2'b11)
      two_slot_lines++;
    if (desc_valid[0])
      add_digest(c, desc0);
    if (desc_valid[1])
      add_digest(c, desc1);
    if (desc_valid[0])
      check_descriptor(c, index, desc0);
    if (desc_valid[1])
      check_descriptor(c, index, desc1);
  endfunction

  function automatic void take_abort(int c, bit [1:0] desc_valid, bit [63:0] desc);
    aborts++;
    add_digest(c, desc);
    place_digest = fnv(place_digest, desc);
    if (desc_valid != 2'b01 || desc != {2'b11, 4'(c), 58'b0}) begin
      fail($sformatf("response without a line on channel %0d: deq_desc_valid %b, descriptor %h", c, desc_valid, desc));
      return;
    end
    if (abort_state[c] != ABORT_MUST && abort_state[c] != ABORT_MAY)
      fail($sformatf("unexpected aborted descriptor on channel %0d", c));
    abort_state[c] = ABORT_SEEN;
  endfunction

  function automatic void check_outputs();
    longint m;
    int slot;
    bit response;
    m = edge_count;
    slot = int'((m - 4) % 64);
    response = deq_valid === 1'b1 || deq_desc_valid !== 2'b00;
    if ($isunknown({deq_ready, deq_valid, deq_desc_valid}))
      fail("dequeue outputs unknown after reset");
    if (sw_reset && m - sw_reset_edge >= 3) begin
      if (deq_ready !== 0)
        fail($sformatf("deq_ready %h during a read side reset", deq_ready));
      if (response)
        fail("response during a read side reset");
    end
    if (!response) begin
      if (deq_line_channel !== 0 || deq_line !== 0 || deq_data !== 0 || deq_desc0 !== 0 || deq_desc1 !== 0)
        fail("dequeue outputs not zero outside a response");
      if (m >= 4 && grant_valid[slot] && grant_edge[slot] == m - 4) begin
        if (grant_answer[slot] == ANSWER_LINE)
          fail($sformatf("grant of channel %0d at edge %0d not answered with a line, the free FIFO below full", grant_channel[slot], m - 4));
        else if (grant_answer[slot] == ANSWER_IF_READY && grant_ready[slot] && !excused(m - 4))
          fail($sformatf("grant of ready channel %0d at edge %0d not answered 4 cycles later", grant_channel[slot], m - 4));
        else
          idle_answers++;
      end
      return;
    end
    responses++;
    if (m < 4 || !grant_valid[slot] || grant_edge[slot] != m - 4) begin
      fail($sformatf("response on channel %0d at edge %0d without a grant 4 cycles before", deq_line_channel, m));
      return;
    end
    if (int'(deq_line_channel) != grant_channel[slot]) begin
      fail($sformatf("response on channel %0d to a grant of channel %0d", deq_line_channel, grant_channel[slot]));
      return;
    end
    max_latency = 4;
    if (grant_answer[slot] == ANSWER_NONE) begin
      fail($sformatf("grant of channel %0d at edge %0d answered, expected no response", grant_channel[slot], m - 4));
      return;
    end
    if (deq_valid) begin
      if (grant_answer[slot] == ANSWER_NONE_OR_ABORT && !excused(m - 4)) begin
        fail($sformatf("grant of channel %0d at edge %0d answered with line %0d", grant_channel[slot], m - 4, deq_line));
        return;
      end
      take_line(int'(deq_line_channel), int'(deq_line), deq_data, deq_desc_valid, deq_desc0, deq_desc1);
    end else begin
      if (grant_answer[slot] == ANSWER_LINE)
        fail($sformatf("grant of channel %0d at edge %0d answered without a line", grant_channel[slot], m - 4));
      if (switch_pending)
        switch_queues();
      take_abort(int'(deq_line_channel), deq_desc_valid, deq_desc0);
    end
  endfunction

  function automatic void arbitrate();
    int choice;
    int answer;
    int c;
    int slot;
    choice = -1;
    answer = ANSWER_IF_READY;
    if (probe_channel >= 0) begin
      choice = probe_channel;
      answer = probe_answer;
      probe_channel = -1;
    end else if (granting && checking && !(grant_gap_percent > 0 && random_range(1, 0, 99) < grant_gap_percent)) begin
      for (int k = 0; k < channel_count; k++) begin
        c = (rr + k) % CHANNELS;
        if (choice < 0 && ready_seen[c] && grant_mask[c])
          choice = c;
      end
      if (choice >= 0)
        rr = (choice + 1) % CHANNELS;
    end
    slot = int'((edge_count + 1) % 64);
    grant_valid[slot] = choice >= 0;
    grant_channel[slot] = choice;
    grant_ready[slot] = choice >= 0 && ready_seen[choice];
    grant_answer[slot] = answer;
    grant_edge[slot] = edge_count + 1;
    deq_grant <= choice >= 0;
    deq_channel <= choice >= 0 ? 4'(choice) : 4'(random64(1));
  endfunction

  always @(negedge sw_clk) begin
    ready_seen = (checking && !$isunknown(deq_ready)) ? deq_ready : '0;
    if (switch_pending && edge_count >= switch_edge + 4)
      switch_queues();
    if (checking)
      check_outputs();
    arbitrate();
  end

  // a grant that the next cycle carries regardless of deq_ready
  function automatic void probe(int c, int answer);
    probe_channel = c;
    probe_answer = answer;
  endfunction

  function automatic bit outstanding();
    int slot;
    for (int k = 0; k < 6; k++) begin
      slot = int'((edge_count + 65 - 64'(k)) % 64);
      if (grant_valid[slot] && grant_edge[slot] >= edge_count - 4)
        return 1;
    end
    return 0;
  endfunction

  function automatic int aborts_missing();
    int n;
    n = 0;
    for (int c = 0; c < channel_count; c++)
      if (abort_state[c] == ABORT_MUST)
        n++;
    return n;
  endfunction

endmodule
