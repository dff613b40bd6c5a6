`timescale 1ns/1fs

module ilrx_tb_short;

  import ilrx_tb_pkg::*;

  localparam int RUN = 32;

  bit [64:0] link [$];
  int crc_at [$];
  int serial_of [CHANNELS];
  int index_of [CHANNELS];
  int next_serial = 61000;

  // cycles of the link with three ends or two starts
  bit counting = 0;
  int three_end_cycles = 0;
  int two_start_cycles = 0;

  always @(posedge ilrx_tb.core_clk)
    if (counting && ilrx_tb.pcs_valid === 1'b1) begin
      int ends;
      int starts;
      ends = 0;
      starts = 0;
      for (int w = 0; w < cycle_words; w++)
        if (ilrx_tb.pcs_ctrl[w]) begin
          if (ilrx_tb.pcs_data[64*w + 57 +: 4] != 4'b0000)
            ends++;
          if (ilrx_tb.pcs_data[64*w + 62] && ilrx_tb.pcs_data[64*w + 61])
            starts++;
        end
      if (ends >= 3)
        three_end_cycles++;
      if (starts >= 2)
        two_start_cycles++;
    end

  // link words of the directed cases

  function automatic void burst(int c, bit sop, bit [3:0] eop = 4'b0000);
    link.push_back({1'b1, control_word(1, sop, eop, c, 3)});
    if (sop) begin
      serial_of[c] = next_serial;
      next_serial++;
      index_of[c] = 0;
    end
  endfunction

  function automatic void idle(bit [3:0] eop = 4'b0000);
    link.push_back({1'b1, control_word(0, 0, eop, 0, 3)});
  endfunction

  function automatic void data(int c, int n);
    for (int k = 0; k < n; k++) begin
      link.push_back({1'b0, data_word(c, serial_of[c], index_of[c], 3)});
      index_of[c]++;
    end
  endfunction

  // the control word just added fails its CRC
  function automatic void crc_fail();
    crc_at.push_back(link.size() - 1);
  endfunction

  function automatic void pad();
    while (link.size() % cycle_words != 0)
      idle();
  endfunction

  task automatic send();
    int base;
    if (link.size() % cycle_words != 0)
      fail($sformatf("directed link of %0d words is not whole cycles", link.size()));
    ilrx_tb.pcs.send_words(link);
    base = ilrx_tb.pcs.raw.size() - link.size() / cycle_words;
    foreach (crc_at[k])
      ilrx_tb.pcs.raw[base + crc_at[k] / cycle_words].crc[crc_at[k] % cycle_words] = 1'b1;
    link.delete();
    crc_at.delete();
  endtask

  task automatic settle();
    while (!ilrx_tb.pcs.idle())
      ilrx_tb.core_cycles(1);
  endtask

  // Expected outcomes of directed packets, found after the drain by the serial in their first
  // word, since the link model numbers packets only as their cycles are driven.
  localparam int NO_PACKET = -2;

  int expect_serial [$];
  int expect_channels [$];
  int expect_status [$];
  int expect_length [$];
  string expect_what [$];

  function automatic void expect_packet(int c, int status, int length, string what);
    expect_serial.push_back(serial_of[c]);
    expect_channels.push_back(c);
    expect_status.push_back(status);
    expect_length.push_back(length);
    expect_what.push_back(what);
  endfunction

  function automatic void check_expected(int mark);
    int id;
    int found;
    bit [63:0] first;
    found = 0;
    foreach (expect_serial[k]) begin
      id = -1;
      for (int j = mark; j < packet_count; j++)
        if (packets[j].channel == expect_channels[k] && packets[j].words > 0) begin
          first = packet_word(j, 0);
          if (first[59:44] == 16'(expect_serial[k]))
            id = j;
        end
      if (expect_status[k] == NO_PACKET) begin
        if (id >= 0)
          fail($sformatf("%s: channel %0d started packet %0d", expect_what[k], expect_channels[k], id));
      end else if (id < 0) begin
        fail($sformatf("%s: no packet of channel %0d sent", expect_what[k], expect_channels[k]));
      end else begin
        found++;
        ilrx_tb.expect_result(id, expect_status[k], expect_length[k], $sformatf("%s, channel %0d", expect_what[k], expect_channels[k]));
      end
    end
    if (packet_count - mark != found)
      fail($sformatf("directed cases: %0d packets started, %0d expected", packet_count - mark, found));
    expect_serial.delete();
    expect_channels.delete();
    expect_status.delete();
    expect_length.delete();
    expect_what.delete();
  endfunction

  function automatic void expect_all_good(int mark, string what);
    for (int id = mark; id < packet_count; id++)
      if (packets[id].result != 0) begin
        fail($sformatf("%s: packet %0d of channel %0d (%0d bytes) result %0d, expected good", what, id,
                       packets[id].channel, packets[id].bytes, packets[id].result));
        return;
      end
  endfunction

  localparam int RANDOM_SIZES = 0;
  localparam int WITH_LONG = 1;
  localparam int THREE_ENDS = 2;

  // Packets keep every channel's queue filled for the measured window. The channels are served
  // in turn, so THREE_ENDS packets of 5, 3 and 1 words in that order over the link, starting
  // with a 3-word one at word 0, make every other cycle B(end, start) d d d I(end) B(start) d
  // I(end).
  task automatic top_up(int cycles, int mode);
    int bytes;
    int turn [CHANNELS];
    for (int c = 0; c < channel_count; c++)
      turn[c] = ((c - ilrx_tb.pcs.round + CHANNELS) % CHANNELS + 1) % 3;
    repeat (cycles) begin
      @(negedge ilrx_tb.core_clk);
      for (int c = 0; c < channel_count; c++)
        while (ilrx_tb.pcs.queue_bytes[c].size() < 2) begin
          case (mode)
            THREE_ENDS: begin
              bytes = 8 * (4 - 2 * turn[c]) + random_range(3, 1, 8);
              turn[c] = (turn[c] + 1) % 3;
            end
            WITH_LONG: bytes = random_range(3, 0, 99) < 20 ? random_range(3, 100, 1000) : random_range(3, 1, 56);
            default: bytes = random_range(3, 1, 24);
          endcase
          ilrx_tb.pcs.add_packet(c, bytes);
        end
    end
  endtask

  task automatic short_phase(string name, int mode);
    int truncations;
    int mark;
    mark = packet_count;
    fork
      top_up(1290, mode);
    join_none
    ilrx_tb.measure(name, 100, 1200, truncations);
    expect_all_good(mark, name);
  endtask

  task automatic run_short_packets();
    int mark;
    real wait_ns;
    int ids [$];
    longint aborts_before;

    // one to three words on all channels at line rate, alone and between long bursts
    ilrx_tb.pcs.xoff_quiet = 1;
    ilrx_tb.pcs.burst_short = 1;
    counting = 1;
    short_phase("short_packets", RANDOM_SIZES);
    short_phase("short_long", WITH_LONG);
    short_phase("short_three_ends", THREE_ENDS);
    counting = 0;
    if (three_end_cycles == 0 || two_start_cycles == 0)
      fail($sformatf("short traffic gave %0d cycles with three ends and %0d with two starts", three_end_cycles, two_start_cycles));
    ilrx_tb.figure("short_three_end_cycles", real'(three_end_cycles));
    ilrx_tb.figure("short_two_start_cycles", real'(two_start_cycles));

    // two fragments of channel 0 in one cycle, the second ending in an idle control word,
    // then a one-word packet
    mark = packet_count;
    burst(0, 1);
    expect_packet(0, 0, 40, "two fragments of channel 0");
    data(0, 4);
    burst(0, 0);
    data(0, 1);
    idle(4'b1000);
    idle();
    idle();
    burst(0, 1);
    expect_packet(0, 0, 5, "one word after two fragments of channel 0");
    data(0, 1);
    idle(4'b1101);
    pad();

    // the same after a burst that continues an open packet of channel 1
    burst(0, 1);
    expect_packet(0, 0, 59, "channel 0 after a continuation of channel 1");
    data(0, 7);
    burst(1, 1);
    expect_packet(1, 0, 97, "continuation of channel 1");
    data(1, 7);
    burst(1, 0);
    data(1, 4);
    burst(0, 0);
    data(0, 1);
    idle(4'b1011);
    idle();
    idle();
    burst(0, 1);
    expect_packet(0, 0, 8, "one word after a continuation of channel 1");
    data(0, 1);
    idle(4'b1000);
    pad();
    burst(1, 0);
    data(1, 2);
    idle(4'b1001);
    pad();

    // three ends on three channels in one cycle, then three ends of channel 3 in one cycle
    burst(0, 1);
    expect_packet(0, 0, 56, "end at word 0 of three");
    data(0, 7);
    burst(1, 1, 4'b1000);
    expect_packet(1, 0, 20, "end at word 4 of three");
    data(1, 3);
    idle(4'b1100);
    burst(2, 1);
    expect_packet(2, 0, 1, "end at word 7 of three");
    data(2, 1);
    idle(4'b1001);
    idle();
    idle();
    idle();
    burst(3, 1);
    expect_packet(3, 0, 32, "first of three ends of channel 3");
    data(3, 4);
    burst(3, 1, 4'b1000);
    expect_packet(3, 0, 20, "second of three ends of channel 3");
    data(3, 3);
    idle(4'b1100);
    burst(3, 1);
    expect_packet(3, 0, 1, "third of three ends of channel 3");
    data(3, 1);
    idle(4'b1001);
    pad();
    send();
    ilrx_tb.drain();
    check_expected(mark);

    // two starts and three ends in every other cycle, each channel in each fragment
    mark = packet_count;
    for (int r = 0; r < 16; r++) begin
      int c;
      c = (3 * r) % 16;
      for (int k = 0; k < 2 + r % 2; k++)
        idle();
      burst(c, 1);
      data(c, 5 - r % 2);
      burst((c + 1) % 16, 1, {1'b1, 3'(r)});
      data((c + 1) % 16, 3);
      idle({1'b1, 3'(r + 3)});
      burst((c + 2) % 16, 1);
      data((c + 2) % 16, 1);
      idle({1'b1, 3'(r + 5)});
    end
    send();
    ilrx_tb.drain();
    if (packet_count - mark != 48)
      fail($sformatf("two starts and three ends: %0d packets, expected 48", packet_count - mark));
    expect_all_good(mark, "two starts and three ends");

    // A failed CRC after one fragment's idle end leaves that packet good and marks the packet
    // still open on channel 5.
    mark = packet_count;
    burst(5, 1);
    expect_packet(5, 1, 64, "packet open at a failed CRC");
    data(5, 7);
    burst(6, 1);
    expect_packet(6, 0, 14, "end before a failed CRC");
    data(6, 2);
    idle(4'b1110);
    idle(4'b1000);
    crc_fail();
    burst(7, 1);
    expect_packet(7, 0, 8, "start after a failed CRC");
    data(7, 1);
    idle(4'b1000);
    idle();
    idle();
    burst(5, 0);
    data(5, 1);
    idle(4'b1000);
    pad();

    // a failed CRC at word 0 marks the packet continued by the next fragment and not the one
    // started after it
    burst(2, 1);
    expect_packet(2, 1, 80, "packet continued after a failed CRC");
    data(2, 7);
    idle();
    crc_fail();
    burst(2, 0);
    data(2, 3);
    idle(4'b1000);
    burst(3, 1);
    expect_packet(3, 0, 8, "packet started after a failed CRC in the same cycle");
    data(3, 1);
    idle(4'b1000);
    pad();

    // an ignored control word before an idle end, in the first fragment and across cycles
    burst(8, 1);
    expect_packet(8, 1, 3, "ignored control word before an idle end");
    data(8, 1);
    idle();
    crc_fail();
    data(8, 1);
    idle(4'b1011);
    pad();
    burst(9, 1);
    expect_packet(9, 0, 16, "end before an ignored control word");
    data(9, 2);
    idle(4'b1000);
    idle();
    burst(10, 1);
    expect_packet(10, 1, 8, "ignored control word before the next cycle's idle end");
    data(10, 1);
    idle();
    crc_fail();
    idle(4'b1000);
    pad();

    // third burst control word of a cycle with idle ends: ignored, every open packet marked
    burst(12, 1);
    expect_packet(12, 1, 64, "packet open at two third burst control words");
    data(12, 7);
    burst(9, 1);
    expect_packet(9, 0, 8, "idle end before a third burst control word");
    data(9, 1);
    idle(4'b1000);
    burst(10, 1);
    expect_packet(10, 0, 8, "second idle end before a third burst control word");
    data(10, 1);
    idle(4'b1000);
    burst(11, 1);
    expect_packet(11, NO_PACKET, 0, "third burst control word");
    data(11, 1);
    burst(13, 1);
    expect_packet(13, 0, 8, "end carried by the second burst control word");
    data(13, 1);
    burst(14, 1, 4'b1000);
    expect_packet(14, 1, 2, "idle end after a third burst control word");
    data(14, 1);
    burst(15, 1, 4'b1000);
    expect_packet(15, NO_PACKET, 0, "third burst control word with an end");
    data(15, 2);
    idle(4'b1010);
    idle(4'b1000);
    pad();
    burst(12, 0);
    data(12, 1);
    idle(4'b1000);
    pad();
    send();
    ilrx_tb.drain();
    check_expected(mark);

    // From a reset, channel 4's one-word packet in the third fragment ends at word 7 and claims
    // segments of the ahead line, twice.
    ilrx_tb.start();
    ilrx_tb.pcs.xoff_quiet = 1;
    mark = packet_count;
    burst(4, 1);
    expect_packet(4, 0, 80, "end at word 4 before a claim in the ahead line");
    data(4, 7);
    burst(4, 0);
    data(4, 3);
    idle(4'b1000);
    burst(4, 1);
    expect_packet(4, 0, 8, "end at word 7 claiming the ahead line");
    data(4, 1);
    idle(4'b1000);
    idle();
    idle();
    burst(4, 1);
    expect_packet(4, 0, 24, "end at word 6 before a claim in the ahead line");
    data(4, 3);
    idle(4'b1000);
    pad();
    burst(0, 1);
    expect_packet(0, 0, 24, "end at word 4 of channel 0");
    data(0, 3);
    idle(4'b1000);
    burst(4, 1);
    expect_packet(4, 0, 8, "end at word 7 claiming the ahead line after channel 0");
    data(4, 1);
    idle(4'b1000);
    pad();

    // Three ends of one channel close two lines in one cycle: the first end closes the line
    // that its last word filled, and the next two packets fill the following line. Channel 5
    // then idles and channel 13 sends again in the next cycle.
    for (int c = 5; c < 16; c += 8) begin
      idle();
      idle();
      burst(c, 1);
      expect_packet(c, 0, 88, "end closing a full line before two more ends");
      data(c, 5);
      idle();
      burst(c, 0);
      data(c, 6);
      burst(c, 1, 4'b1000);
      expect_packet(c, 0, 20, "second of three ends closing two lines");
      data(c, 3);
      idle(4'b1100);
      burst(c, 1);
      expect_packet(c, 0, 1, "third of three ends closing two lines");
      data(c, 1);
      idle(4'b1001);
    end
    idle();
    idle();
    burst(13, 1);
    expect_packet(13, 0, 8, "packet right after two line closes");
    data(13, 1);
    idle(4'b1000);
    pad();
    send();
    ilrx_tb.drain();
    check_expected(mark);

    // channels 3 and 7 end packets in the second and third fragments and idle past the flush
    // interval
    mark = packet_count;
    burst(3, 1);
    expect_packet(3, 0, 24, "flush after an end in the second fragment");
    data(3, 3);
    idle(4'b1000);
    burst(7, 1);
    expect_packet(7, 0, 8, "flush after an end in the third fragment");
    data(7, 1);
    idle(4'b1000);
    send();
    settle();
    ilrx_tb.core_cycles(cfg_flush + 120);
    for (int c = 3; c < 8; c += 4)
      if (ilrx_tb.packets_since(mark, c, ids) == 1 && packets[ids[0]].result == 0) begin
        wait_ns = packets[ids[0]].delivered_ns - packets[ids[0]].end_ns;
        if (wait_ns < (cfg_flush - 4) * ilrx_tb.core_period || wait_ns > (cfg_flush + 60) * ilrx_tb.core_period)
          fail($sformatf("flush case: channel %0d tail delivered %0.1f ns after its end, flush interval %0d cycles", c, wait_ns, cfg_flush));
      end
    check_expected(mark);

    // Every delivered line now ends with a packet end, on channels 4 and 7 one in the third
    // fragment, so a reset of the write side alone must give no aborted descriptor.
    aborts_before = ilrx_tb.sw.aborts;
    ilrx_tb.pulse(1, 4.0 * ilrx_tb.core_period + 0.3, 7);
    ilrx_tb.wait_accept();
    ilrx_tb.core_cycles(100);
    if (ilrx_tb.sw.aborts != aborts_before)
      fail($sformatf("%0d aborted descriptors after a write side reset with no packet open", ilrx_tb.sw.aborts - aborts_before));

    // the third fragment's start closes channel 9's packet with the first end of its line
    mark = packet_count;
    burst(9, 1);
    expect_packet(9, 1, 40, "open packet closed by a start in the third fragment");
    data(9, 5);
    idle();
    idle();
    burst(2, 1);
    expect_packet(2, 0, 32, "end carried by the third fragment's start");
    data(2, 4);
    burst(9, 1, 4'b1000);
    expect_packet(9, 0, 8, "start in the third fragment after an error close");
    data(9, 1);
    idle(4'b1000);
    send();
    ilrx_tb.drain();
    check_expected(mark);

    // Seventeen rounds in which a start in the third fragment closes channel 11's open packet
    // with the first end of its line. Every round after the first puts two descriptors into
    // the slot 0 queue, the end of the previous round's one-word packet and the close, so the
    // closes land once in each of its 17 entries.
    mark = packet_count;
    for (int r = 0; r < 17; r++) begin
      burst(11, 1, r == 0 ? 4'b0000 : 4'b1000);
      expect_packet(11, 1, 96, $sformatf("open packet closed in round %0d", r));
      data(11, 7);
      burst(11, 0);
      data(11, 5);
      burst(11, 1);
      expect_packet(11, 0, 8, $sformatf("one word after the close in round %0d", r));
      data(11, 1);
    end
    idle(4'b1000);
    pad();
    send();
    ilrx_tb.drain();
    check_expected(mark);

    // Channel 1 starts at segment 1 of line 1 and ends two packets at segment 16, past two
    // lines, so the second close is owed. After one idle cycle its next pass starts at segment
    // 8 with that close owed, and the start at word 7 claims two segments of the line taken in
    // that pass.
    mark = packet_count;
    idle();
    burst(1, 1);
    expect_packet(1, 0, 88, "packet ending in the line left owed");
    data(1, 11);
    burst(1, 1, 4'b1000);
    expect_packet(1, 0, 8, "end at segment 16 leaving a close owed");
    data(1, 1);
    idle(4'b1000);
    repeat (cycle_words)
      idle();
    burst(1, 1);
    expect_packet(1, 0, 48, "first packet of the pass with a close owed");
    data(1, 6);
    burst(1, 1, 4'b1000);
    expect_packet(1, 0, 8, "claim in the line taken by the pass with a close owed");
    data(1, 1);
    idle(4'b1000);
    pad();

    // Outside the packet rules, a start closes the packet started earlier in its cycle: channel
    // 6 with no packet open at word 0, and channel 14 after fragment a ends its open packet.
    burst(6, 1);
    expect_packet(6, 1, 32, "packet of the second fragment closed by the third");
    data(6, 4);
    burst(6, 1);
    expect_packet(6, 0, 3, "start closing the packet of its cycle");
    data(6, 1);
    idle(4'b1011);
    idle();
    idle();
    idle();
    burst(14, 1);
    expect_packet(14, 0, 40, "end carried by the second fragment's start");
    data(14, 5);
    burst(14, 1, 4'b1000);
    expect_packet(14, 1, 32, "packet of the second fragment closed by the third after fragment a");
    data(14, 4);
    burst(14, 1);
    expect_packet(14, 0, 8, "start closing the packet of its cycle after fragment a");
    data(14, 1);
    idle(4'b1000);
    pad();
    send();
    ilrx_tb.drain();
    check_expected(mark);
    ilrx_tb.pcs.add_packet(7, 16);
    ilrx_tb.pcs.add_packet(3, 16);
    ilrx_tb.drain();
    ilrx_tb.check_counters();
  endtask

  initial begin
    wait (ilrx_tb.run_index == RUN);
    run_short_packets();
    ilrx_tb.run_done = 1;
  end

endmodule
