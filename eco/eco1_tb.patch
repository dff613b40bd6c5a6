diff --git a/tb/ilrx_tb.sv b/tb/ilrx_tb.sv
index a36526c..7875cd3 100644
--- a/tb/ilrx_tb.sv
+++ b/tb/ilrx_tb.sv
@@ -1882,6 +1882,503 @@ module ilrx_tb;
     check_counters();
   endtask
 
+  // Every channel's next packet at segment 0 of a line that holds no end. A cycle of idle words
+  // after each packet keeps the bank queues from overflowing.
+  task automatic fresh_lines();
+    int words;
+    for (int c = 0; c < channel_count; c++) begin
+      words = 8 + (8 - c % 8) % 8;
+      short_packets.burst(c, 1);
+      short_packets.expect_packet(c, 0, 8 * words, "packet up to a line end");
+      short_packets.data(c, words);
+      short_packets.idle(4'b1000);
+      short_packets.pad();
+      repeat (cycle_words)
+        short_packets.idle();
+    end
+    short_packets.send();
+    short_packets.settle();
+  endtask
+
+  // From segment 0 of a fresh line, a 5-word packet and a packet of one to three words left open
+  // at segment 5, whose claim reaches into the next line. Its close is the first end there.
+  function automatic void open_across(int c);
+    int words;
+    words = 1 + c % 3;
+    short_packets.burst(c, 1);
+    short_packets.expect_packet(c, 0, 40 - c % 4, "5-word packet before an open one");
+    short_packets.data(c, 5);
+    short_packets.burst(c, 1, {1'b1, 3'((40 - c % 4) % 8)});
+    short_packets.expect_packet(c, 1, 8 * words, "open packet closed in a line without an end");
+    short_packets.data(c, words);
+    repeat (4 - words)
+      short_packets.idle();
+  endfunction
+
+  // With POOL at 96 and 96, xoff stays low only while every line but the two of each channel
+  // is back in the free list.
+  task automatic check_free_list(string what);
+    bit quiet;
+    quiet = pcs.xoff_quiet;
+    pcs.xoff_quiet = 0;
+    configure(REG_POOL, 32'h0000_6060);
+    core_cycles(8);
+    if (xoff !== '0)
+      fail($sformatf("%s: xoff %h with pool_xoff 96 after the drain, lines missing from the free list", what, xoff));
+    configure(REG_POOL, register_reset(REG_POOL));
+    pcs.xoff_quiet = quiet;
+  endtask
+
+  // expectations of directed packets that are judged by the scoreboard alone
+  function automatic void forget_expected();
+    short_packets.expect_serial.delete();
+    short_packets.expect_channels.delete();
+    short_packets.expect_status.delete();
+    short_packets.expect_length.delete();
+    short_packets.expect_what.delete();
+  endfunction
+
+  // legal traffic after a directed case, then the free list and exact counters
+  task automatic traffic_after(string what);
+    fill_all(1, 64, 64);
+    core_cycles(600);
+    drain();
+    check_free_list(what);
+    exact_truncations = 1;
+    check_counters();
+  endtask
+
+  task automatic run_align_slot1();
+    int mark;
+    int words;
+    int bytes;
+
+    // Each channel ends a packet at segment 3 of a fresh line and leaves a one-word packet open
+    // at segment 4, so every close of the alignment loss is the second end of its line.
+    pcs.xoff_quiet = 1;
+    mark = packet_count;
+    fresh_lines();
+    for (int c = 0; c < channel_count; c++) begin
+      words = 1 + c % 4;
+      bytes = 8 * words - c % 3;
+      short_packets.burst(c, 1);
+      short_packets.expect_packet(c, 0, bytes, "packet ending at segment 3");
+      short_packets.data(c, words);
+      if (words < 4) begin
+        short_packets.idle({1'b1, 3'(bytes % 8)});
+        repeat (3 - words)
+          short_packets.idle();
+        short_packets.burst(c, 1);
+      end else begin
+        short_packets.burst(c, 1, {1'b1, 3'(bytes % 8)});
+      end
+      short_packets.expect_packet(c, 1, 8, "one-word packet at segment 4 closed by the alignment loss");
+      short_packets.data(c, 1);
+      repeat (3)
+        short_packets.idle();
+    end
+    short_packets.pad();
+    short_packets.send();
+    pcs.send_idle(40, 0);
+    drain();
+    short_packets.check_expected(mark);
+    traffic_after("slot 1 close-out");
+  endtask
+
+  task automatic run_align_slot0();
+    int mark;
+    int words;
+
+    // channels 0 to 7 leave a packet open whose close is the first end of its line
+    pcs.xoff_quiet = 1;
+    mark = packet_count;
+    fresh_lines();
+    for (int c = 0; c < 8; c++)
+      open_across(c);
+    short_packets.pad();
+
+    // channels 8 to 15 open a packet that ends at segment 7 in the burst below
+    for (int c = 8; c < channel_count; c++) begin
+      short_packets.burst(c, 1);
+      short_packets.expect_packet(c, 0, 64, "packet ending at segment 7");
+      short_packets.data(c, 7 - c % 4);
+    end
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+    core_cycles(30);
+
+    // Three first ends per channel in 16 words load D0 with about eight descriptors, and the
+    // alignment loss follows at once.
+    for (int c = 8; c < channel_count; c++) begin
+      words = 1 + c % 4;
+      short_packets.burst(c, 0, c == 8 ? 4'b0000 : 4'b1000);
+      short_packets.data(c, words);
+      if (words < 4) begin
+        short_packets.idle(4'b1000);
+        repeat (3 - words)
+          short_packets.idle();
+        short_packets.burst(c, 1);
+      end else begin
+        short_packets.burst(c, 1, 4'b1000);
+      end
+      short_packets.expect_packet(c, 0, 32, "4-word packet from segment 0");
+      short_packets.data(c, 4);
+      short_packets.burst(c, 1, 4'b1000);
+      short_packets.expect_packet(c, 0, 40, "5-word packet ending in the next line");
+      short_packets.data(c, 5);
+    end
+    short_packets.idle(4'b1000);
+    short_packets.pad();
+    short_packets.send();
+    pcs.send_idle(40, 0);
+    drain();
+    short_packets.check_expected(mark);
+    traffic_after("slot 0 close-out");
+  endtask
+
+  // A reset of one domain during the close-out of sixteen open packets, while the link runs at
+  // full rate, so that a PCS word, a grant or a ring frame falls in the first cycle after the
+  // reset. The read side's reset reaches the write side's queue state through the reset
+  // handshake about five cycles later, so it is asserted with the loss.
+  task automatic closeout_reset(int domain);
+    int guard;
+    if (domain != 0)
+      start();
+    fresh_lines();
+    for (int c = 0; c < channel_count; c++)
+      open_across(c);
+    short_packets.pad();
+    short_packets.send();
+    pcs.burst_words = 16;
+    fill_all(1, 64, 64);
+    pcs.aligned_low = domain == 2 ? 40 : 6;
+    guard = 0;
+    while (pcs_aligned !== 1'b0 && guard < 400) begin
+      core_cycles(1);
+      guard++;
+    end
+    core_cycles(domain == 1 ? 0 : 3);
+    case (domain)
+      0: begin
+        pulse(1, 8.0 * core_period, 3);
+        wait_accept();
+      end
+      1: begin
+        pulse(0, 3.7, 10);
+        wait_accept();
+      end
+      default: begin
+        note("ring reset");
+        ring_rst_n = 0;
+        ring.note_reset();
+        ring_cycles(4);
+        @(negedge ring_clk);
+        #0.2;
+        ring_rst_n = 1;
+        ring.note_release();
+        for (int k = 0; k < 4; k++)
+          ring.read(REG_ALIGN);
+        ring.settle();
+        ring_cycles(42);
+        config_defaults();
+      end
+    endcase
+    core_cycles(600);
+    drain();
+    forget_expected();
+
+    // the write side kept its state through the ring reset, so every count is exact once the
+    // counter copy is renewed
+    if (domain == 2) begin
+      check_free_list("ring reset in the close-out");
+      ring_cycles(205);
+      exact_truncations = 1;
+    end
+    check_counters();
+  endtask
+
+  task automatic run_align_resets();
+    closeout_reset(0);
+    closeout_reset(1);
+    closeout_reset(2);
+  endtask
+
+  // Channel 6 is disabled with a packet open whose claim reaches into a fresh line. The fifteen
+  // other channels then load D0 as far as the packet rules allow, to 15 of its 17 entries, and
+  // the burst of channel 6 at the end adds its error close.
+  task automatic run_disabled_full();
+    int mark;
+    int first;
+    int words;
+    int disabled = 6;
+
+    mark = packet_count;
+    for (int c = 0; c < channel_count; c++) begin
+      if (c == disabled) begin
+        short_packets.burst(c, 1);
+        short_packets.expect_packet(c, 1, 8, "packet closed by a burst of its disabled channel");
+        short_packets.data(c, 1);
+        repeat (3)
+          short_packets.idle();
+        continue;
+      end
+      first = 1 + c % 4;
+      words = 8 + (16 - first - c % 8) % 8;
+      short_packets.burst(c, 1);
+      short_packets.expect_packet(c, 0, 8 * (words + first), "packet ending at segment 7");
+      short_packets.data(c, words);
+    end
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+    configure(REG_CHAN + disabled, 32'h001c_2430);
+
+    // each enabled channel ends its open packet, a 4-word and a 5-word packet, all first ends
+    for (int c = 0; c < channel_count; c++) begin
+      if (c == disabled)
+        continue;
+      first = 1 + c % 4;
+      short_packets.burst(c, 0, c == 0 ? 4'b0000 : 4'b1000);
+      short_packets.data(c, first);
+      if (first < 4) begin
+        short_packets.idle(4'b1000);
+        repeat (3 - first)
+          short_packets.idle();
+        short_packets.burst(c, 1);
+      end else begin
+        short_packets.burst(c, 1, 4'b1000);
+      end
+      short_packets.expect_packet(c, 0, 32, "4-word packet from segment 0");
+      short_packets.data(c, 4);
+      short_packets.burst(c, 1, 4'b1000);
+      short_packets.expect_packet(c, 0, 40, "5-word packet ending in the next line");
+      short_packets.data(c, 5);
+    end
+    short_packets.burst(disabled, 0, 4'b1000);
+    short_packets.data(disabled, 2);
+    repeat (3)
+      short_packets.idle();
+    short_packets.pad();
+    short_packets.send();
+    drain();
+    short_packets.check_expected(mark);
+    configure(REG_CHAN + disabled, 32'h801c_2430);
+    traffic_after("disabled channel with D0 loaded");
+  endtask
+
+  // Outside the packet rules: every channel holds a packet open over a whole fresh line, and a
+  // run of starts then closes each with error while its burst control word ends the packet of
+  // the burst before, so D0 takes about three descriptors a cycle. A refused start may write no
+  // byte and must count in TRNC; every other packet must get its own descriptor.
+  task automatic run_open_starts();
+    int mark;
+    pcs.xoff_quiet = 1;
+    fresh_lines();
+    for (int c = 0; c < channel_count; c++) begin
+      short_packets.burst(c, 1);
+      short_packets.data(c, 8);
+    end
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+    core_cycles(30);
+    lossy_mode = 1;
+    mark = packet_count;
+    for (int c = 0; c < channel_count; c++) begin
+      short_packets.burst(c, 1, c == 0 ? 4'b0000 : 4'b1000);
+      short_packets.data(c, 4);
+    end
+    short_packets.idle(4'b1000);
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+    lossy_mode = 0;
+    drain();
+    forget_expected();
+    for (int id = mark - channel_count; id < packet_count; id++) begin
+      if (id < mark)
+        expect_result(id, 1, 64, "packet closed by a start on its channel");
+      else if (packets[id].result == VANISHED)
+        refused_starts[packets[id].channel]++;
+      else if (packets[id].result != 2)
+        expect_result(id, 0, 32, "packet started on a channel with a packet open");
+    end
+    traffic_after("run of starts on open channels");
+  endtask
+
+  // A three-end cycle moves channel c past two lines, and the close of the second is owed to
+  // the next pass. That pass starts a packet at segment 6 of the line after them, whose claim
+  // needs the line taken in the same pass. The channel is never granted, so seven lines are in
+  // use when the pass comes, counting the one taken in the three-end cycle. The new line counts
+  // as held only when that is at least three below the cap, so at a cap of 8, one line before
+  // the channel reaches it, the packet is refused, and at 10 it is taken whole.
+  task automatic owed_close_case(int c, int cap);
+    bit held;
+    string what;
+    held = 7 + 3 <= cap;
+    what = $sformatf("start at segment 6 in the pass with a close owed, 7 lines in use and a cap of %0d, %s", cap,
+                     held ? "must be taken whole" : "must be refused with no descriptor and counted in TRNC");
+    configure(REG_CHAN + c, 32'h801c_2400 | 32'(cap));
+    sw.grant_mask[c] = 0;
+    lossy_mode = !held;
+
+    // four whole lines
+    short_packets.burst(c, 1);
+    short_packets.expect_packet(c, 0, 256, "packet over four lines");
+    short_packets.data(c, 32);
+    short_packets.idle(4'b1000);
+    short_packets.pad();
+    repeat (cycle_words)
+      short_packets.idle();
+
+    // a packet at segment 0 and one left open over segments 4 to 7
+    repeat (3)
+      short_packets.idle();
+    short_packets.burst(c, 1);
+    short_packets.expect_packet(c, 0, 21, "packet at segment 0");
+    short_packets.data(c, 3);
+    short_packets.idle(4'b1101);
+    repeat (3)
+      short_packets.idle();
+    short_packets.burst(c, 1);
+    short_packets.expect_packet(c, 0, 32, "packet open at the end of its line");
+    short_packets.data(c, 4);
+
+    // three ends, the first closing the line and the last filling the next one
+    short_packets.burst(c, 1, 4'b1000);
+    short_packets.expect_packet(c, 0, 19, "second of three ends");
+    short_packets.data(c, 3);
+    short_packets.idle(4'b1011);
+    short_packets.burst(c, 1);
+    short_packets.expect_packet(c, 0, 6, "third of three ends, filling the next line");
+    short_packets.data(c, 1);
+    short_packets.idle(4'b1110);
+    repeat (cycle_words)
+      short_packets.idle();
+
+    // pass with the close owed
+    short_packets.burst(c, 1);
+    short_packets.expect_packet(c, 0, 48, "first packet of the pass with a close owed");
+    short_packets.data(c, 6);
+    short_packets.burst(c, 1, 4'b1000);
+    short_packets.expect_packet(c, held ? 0 : VANISHED, held ? 7 : 0, what);
+    short_packets.data(c, 1);
+    short_packets.idle(4'b1111);
+    short_packets.pad();
+    repeat (cycle_words)
+      short_packets.idle();
+    short_packets.burst(c, 1);
+    short_packets.expect_packet(c, 0, 16, "packet after the pass with a close owed");
+    short_packets.data(c, 2);
+    short_packets.idle(4'b1000);
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+    lossy_mode = 0;
+    if (!held)
+      refused_starts[c]++;
+    core_cycles(20);
+    sw.grant_mask[c] = 1;
+  endtask
+
+  task automatic run_owed_close_cap();
+    int mark;
+    mark = packet_count;
+    owed_close_case(0, 8);
+    owed_close_case(8, 10);
+    drain();
+    short_packets.check_expected(mark);
+    configure(REG_CHAN + 0, register_reset(REG_CHAN + 0));
+    configure(REG_CHAN + 8, register_reset(REG_CHAN + 8));
+    traffic_after("close owed near the line cap");
+  endtask
+
+  // Channel 8, with a cap of 127 and no grants, takes all 96 free lines. Channels 0 and 1 then
+  // fill their current lines and move on with no ahead line. Three lines read back give the
+  // spares for a grant by a fragment but not the four that the maintenance slot needs, so a
+  // line is taken only in the cycle of each channel's next burst. In that cycle a word of
+  // channel 0 crosses into it and a start of channel 1 at segment 5 claims it. With a spare
+  // ready and 2 of 48 lines in use the line counts as held, so neither packet may be cut.
+  task automatic run_same_cycle_line();
+    int mark;
+    int filler = 8;
+    sw.granting = 0;
+    configure(REG_CHAN + filler, 32'h801c_247f);
+    mark = packet_count;
+    for (int k = 0; k < 12; k++) begin
+      short_packets.burst(filler, 1);
+      short_packets.expect_packet(filler, 0, 512, "packet taking free lines");
+      short_packets.data(filler, 64);
+      short_packets.idle(4'b1000);
+    end
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+    core_cycles(20);
+
+    // current lines filled with the free list empty
+    lossy_mode = 1;
+    short_packets.burst(0, 1);
+    short_packets.expect_packet(0, 0, 64, "packet filling the current line");
+    short_packets.data(0, 8);
+    short_packets.idle(4'b1000);
+    repeat (3)
+      short_packets.idle();
+    short_packets.burst(1, 1);
+    short_packets.expect_packet(1, 0, 56, "packet filling the current line");
+    short_packets.data(1, 7);
+    short_packets.idle(4'b1000);
+    short_packets.burst(0, 1);
+    short_packets.expect_packet(0, 0, 69,
+      "word crossing into a line taken in its own cycle, with a spare line ready and 2 of 48 lines in use, must not truncate");
+    short_packets.data(0, 4);
+    short_packets.idle();
+    short_packets.burst(1, 1);
+    short_packets.expect_packet(1, 0, 40, "packet up to segment 4");
+    short_packets.data(1, 5);
+    short_packets.idle(4'b1000);
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+
+    // three grants of the filler, each answered with a line
+    for (int k = 0; k < 3; k++) begin
+      sw.probe(filler, 3);
+      wait (sw.probe_channel < 0);
+    end
+    core_cycles(40);
+
+    // the bursts that need the line taken in their cycle
+    short_packets.burst(0, 0);
+    short_packets.data(0, 5);
+    short_packets.idle(4'b1101);
+    short_packets.pad();
+    repeat (2 * cycle_words)
+      short_packets.idle();
+    short_packets.burst(1, 1);
+    short_packets.expect_packet(1, 0, 24,
+      "start at segment 5 claiming a line taken in its own cycle, with a spare line ready and 2 of 48 lines in use, must not be refused");
+    short_packets.data(1, 3);
+    short_packets.idle(4'b1000);
+    short_packets.pad();
+    repeat (cycle_words)
+      short_packets.idle();
+    short_packets.burst(1, 1);
+    short_packets.expect_packet(1, 0, 16, "packet after the start at segment 5");
+    short_packets.data(1, 2);
+    short_packets.idle(4'b1000);
+    short_packets.pad();
+    short_packets.send();
+    short_packets.settle();
+    lossy_mode = 0;
+    sw.granting = 1;
+    drain();
+    short_packets.check_expected(mark);
+    configure(REG_CHAN + filler, register_reset(REG_CHAN + filler));
+    traffic_after("line taken in the cycle of a channel without an ahead line");
+  endtask
+
   // Each run is a process of its own, which keeps every compiled process small.
   int run_index = 0;
   bit run_done = 0;
@@ -1976,6 +2473,48 @@ module ilrx_tb;
     run_done = 1;
   end
 
+  initial begin
+    wait (run_index == 16);
+    run_align_slot1();
+    run_done = 1;
+  end
+
+  initial begin
+    wait (run_index == 17);
+    run_align_slot0();
+    run_done = 1;
+  end
+
+  initial begin
+    wait (run_index == 18);
+    run_align_resets();
+    run_done = 1;
+  end
+
+  initial begin
+    wait (run_index == 19);
+    run_disabled_full();
+    run_done = 1;
+  end
+
+  initial begin
+    wait (run_index == 20);
+    run_open_starts();
+    run_done = 1;
+  end
+
+  initial begin
+    wait (run_index == 21);
+    run_owed_close_cap();
+    run_done = 1;
+  end
+
+  initial begin
+    wait (run_index == 22);
+    run_same_cycle_line();
+    run_done = 1;
+  end
+
   // main
 
   string names [$];
@@ -2025,6 +2564,13 @@ module ilrx_tb;
         "disabled_channel": run_index = 13;
         "idle_align": run_index = 14;
         "register_clamps": run_index = 15;
+        "align_slot1": run_index = 16;
+        "align_slot0": run_index = 17;
+        "align_resets": run_index = 18;
+        "disabled_full": run_index = 19;
+        "open_starts": run_index = 20;
+        "owed_close_cap": run_index = 21;
+        "same_cycle_line": run_index = 22;
         "short_packets": run_index = short_packets.RUN;
         default: fail($sformatf("unknown test %s", names[n]));
       endcase
@@ -2037,6 +2583,7 @@ module ilrx_tb;
     figure("deq_latency_cycles", real'(sw.max_latency));
     note($sformatf("%0d packets, %0d line responses, %0d descriptors, %0d aborted, %0d empty grants, %0d ring frames",
                    packet_count, sw.line_responses, sw.descriptors, sw.aborts, sw.idle_answers, ring.frames_checked));
+    note($sformatf("descriptor digest %08h, by queue place %08h, over %0d descriptors", sw.digest, sw.place_digest, sw.digest_count));
     if (errors == 0)
       $display("BENCH PASS");
     else
diff --git a/tb/ilrx_tb_switch.sv b/tb/ilrx_tb_switch.sv
index b926040..03f8dba 100644
--- a/tb/ilrx_tb_switch.sv
+++ b/tb/ilrx_tb_switch.sv
@@ -77,7 +77,16 @@ module ilrx_tb_switch
   longint idle_answers = 0;
   longint two_slot_lines = 0;
 
+  // FNV-1a over every descriptor received, in order, so that runs on two versions of the design
+  // can be compared from their logs. The second digest takes each start line by its place in
+  // the channel's queue, since the free list may hand out other line numbers.
+  bit [31:0] digest = 32'h811c_9dc5;
+  bit [31:0] place_digest = 32'h811c_9dc5;
+  longint digest_count = 0;
+  bit trace = 0;
+
   initial begin
+    void'($value$plusargs("trace_descriptors=%d", trace));
     deq_grant = 0;
     deq_channel = 0;
     for (int k = 0; k < 64; k++) begin
@@ -249,6 +258,7 @@ module ilrx_tb_switch
       return;
     end
     words = (length + 7) / 8;
+    place_digest = fnv(fnv(place_digest, {desc[63:58], 7'd0, desc[50:0]}), 64'(start / 8));
 
     // the packet it closes
     if (length > 0) begin
@@ -372,6 +382,19 @@ module ilrx_tb_switch
     set_result(id, status, length);
   endfunction
 
+  function automatic bit [31:0] fnv(bit [31:0] hash, bit [63:0] word);
+    for (int b = 0; b < 8; b++)
+      hash = (hash ^ 32'(word[8*b +: 8])) * 32'h0100_0193;
+    return hash;
+  endfunction
+
+  function automatic void add_digest(int c, bit [63:0] desc);
+    digest = fnv(digest, desc);
+    digest_count++;
+    if (trace)
+      note($sformatf("descriptor %0d on channel %0d: %h", digest_count, c, desc));
+  endfunction
+
   function automatic void take_line(int c, int line, bit [511:0] data, bit [1:0] desc_valid, bit [63:0] desc0, bit [63:0] desc1);
     int index;
     index = line_count[c];
@@ -395,6 +418,10 @@ module ilrx_tb_switch
       fail("deq_desc_valid is 10");
     if (desc_valid == 2'b11)
       two_slot_lines++;
+    if (desc_valid[0])
+      add_digest(c, desc0);
+    if (desc_valid[1])
+      add_digest(c, desc1);
     if (desc_valid[0])
       check_descriptor(c, index, desc0);
     if (desc_valid[1])
@@ -403,6 +430,8 @@ module ilrx_tb_switch
 
   function automatic void take_abort(int c, bit [1:0] desc_valid, bit [63:0] desc);
     aborts++;
+    add_digest(c, desc);
+    place_digest = fnv(place_digest, desc);
     if (desc_valid != 2'b01 || desc != {2'b11, 4'(c), 58'b0}) begin
       fail($sformatf("response without a line on channel %0d: deq_desc_valid %b, descriptor %h", c, desc_valid, desc));
       return;
