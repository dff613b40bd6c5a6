`timescale 1ns/1fs

module ilrx_tb;

  import ilrx_tb_pkg::*;

  logic core_clk = 0;
  logic sw_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic sw_rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire pcs_valid;
  wire [511:0] pcs_data;
  wire [7:0] pcs_ctrl;
  wire [7:0] pcs_crc_err;
  wire pcs_aligned;
  wire [15:0] xoff;

  wire deq_grant;
  wire [3:0] deq_channel;
  wire [15:0] deq_ready;
  wire deq_valid;
  wire [3:0] deq_line_channel;
  wire [6:0] deq_line;
  wire [511:0] deq_data;
  wire [1:0] deq_desc_valid;
  wire [63:0] deq_desc0;
  wire [63:0] deq_desc1;

  wire ring_in_valid;
  wire [47:0] ring_in_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  real core_period = 0.8333;
  string test = "workload";
  int seed = 1;
  real watchdog_ns = 40000.0;
  real idle_ns = 0.0;
  real tail_ns = 0.0;
  longint flush_restore = 0;
  real core_stretch = 0.0;

  ilrx dut (
    .core_clk         (core_clk),
    .sw_clk           (sw_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .sw_rst_n         (sw_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pcs_valid        (pcs_valid),
    .pcs_data         (pcs_data),
    .pcs_ctrl         (pcs_ctrl),
    .pcs_crc_err      (pcs_crc_err),
    .pcs_aligned      (pcs_aligned),
    .xoff             (xoff),
    .deq_grant        (deq_grant),
    .deq_channel      (deq_channel),
    .deq_ready        (deq_ready),
    .deq_valid        (deq_valid),
    .deq_line_channel (deq_line_channel),
    .deq_line         (deq_line),
    .deq_data         (deq_data),
    .deq_desc_valid   (deq_desc_valid),
    .deq_desc0        (deq_desc0),
    .deq_desc1        (deq_desc1),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  ilrx_tb_pcs pcs (
    .core_clk    (core_clk),
    .xoff        (xoff),
    .pcs_valid   (pcs_valid),
    .pcs_data    (pcs_data),
    .pcs_ctrl    (pcs_ctrl),
    .pcs_crc_err (pcs_crc_err),
    .pcs_aligned (pcs_aligned)
  );

  ilrx_tb_switch sw (
    .sw_clk           (sw_clk),
    .deq_grant        (deq_grant),
    .deq_channel      (deq_channel),
    .deq_ready        (deq_ready),
    .deq_valid        (deq_valid),
    .deq_line_channel (deq_line_channel),
    .deq_line         (deq_line),
    .deq_data         (deq_data),
    .deq_desc_valid   (deq_desc_valid),
    .deq_desc0        (deq_desc0),
    .deq_desc1        (deq_desc1)
  );

  ilrx_tb_short short_packets ();

  ilrx_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks, with unrelated start phases
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = !core_clk;
        if (!core_clk && core_stretch > 0.0) begin
          #(core_stretch);
          core_stretch = 0.0;
        end
      end
      begin
        #0.13;
        forever #0.4 sw_clk = !sw_clk;
      end
      begin
        #0.71;
        forever #2.5 ring_clk = !ring_clk;
      end
      begin
        #1.07;
        forever #5.0 scan_clk = !scan_clk;
      end
    join_none
  end

  // flush bounds return to the register value once a change has surely arrived
  always @(negedge core_clk)
    if (flush_restore != 0 && pcs.cycle >= flush_restore) begin
      flush_low = cfg_flush;
      flush_high = cfg_flush;
      flush_restore = 0;
    end

  // common steps

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic void source_defaults();
    for (int c = 0; c < channel_count; c++) begin
      pcs.fill[c] = 0;
      pcs.size_a[c] = 64;
      pcs.size_b[c] = 64;
      pcs.fill_toggle[c] = 0;
    end
    pcs.short_percent = 20;
    pcs.error_percent = 0;
    pcs.honor_xoff = 0;
    pcs.interleave = 1;
    pcs.burst_short = 0;
    pcs.burst_words = 32;
    pcs.gap_percent = 0;
    pcs.idle_valid = 1;
    pcs.send_mask = '1;
    pcs.hold_mask = '0;
    pcs.xoff_quiet = 0;
    sw.granting = 1;
    sw.grant_mask = '1;
    sw.grant_gap_percent = 0;
    lossy_mode = 0;
  endfunction

  function automatic void fill_all(int mode, int a, int b);
    for (int c = 0; c < channel_count; c++) begin
      pcs.fill[c] = mode;
      pcs.size_a[c] = a;
      pcs.size_b[c] = b;
      pcs.fill_toggle[c] = 0;
    end
  endfunction

  // a register value as the write side applies it
  function automatic void in_force(int address, bit [31:0] value);
    if (address < CHANNELS) begin
      cfg_enable[address] = value[31];
      cfg_cap[address] = value[6:0] < 3 ? 3 : int'(value[6:0]);
      cfg_xoff[address] = int'(value[14:8]);
      cfg_xon[address] = int'(value[22:16]);
    end else if (address == REG_FLUSH) begin
      cfg_flush = int'(value[9:0]);
    end else if (address == REG_POOL) begin
      cfg_pool_xoff = int'(value[6:0]);
      cfg_pool_xon = value[14:8] > 96 ? 96 : int'(value[14:8]);
    end
  endfunction

  function automatic void flush_changes(int value);
    flush_low = min2(flush_low, value);
    flush_high = max2(flush_high, value);
  endfunction

  // a register write, taken as in force once 40 ring cycles have passed since its acknowledge
  task automatic do_configure(int address, bit [31:0] value);
    if (address == REG_FLUSH)
      flush_changes(int'(value[9:0]));
    if (address < CHANNELS && value[31])
      cfg_enable[address] = 1;
    ring.write(address, value);
    ring.settle();
    ring_cycles(42);
    in_force(address, value);
    if (address == REG_FLUSH)
      flush_restore = pcs.cycle + 64'(flush_high + 40);
  endtask

  task automatic do_wait_accept();
    int guard;
    guard = 0;
    while (pcs.accept != 0 && guard < 3000) begin
      core_cycles(1);
      guard++;
    end
    if (pcs.accept != 0)
      fail("xoff never released after reset: no configuration transfer");
  endtask

  // all three resets together
  task automatic do_start();
    pcs.checking = 0;
    sw.checking = 0;
    ring.checking = 0;
    core_rst_n = 0;
    sw_rst_n = 0;
    ring_rst_n = 0;
    pcs.core_reset = 1;
    pcs.core_reset_cycle = pcs.cycle;
    sw.sw_reset = 1;
    sw.sw_reset_edge = sw.edge_count;
    pcs.note_reset(1);
    sw.note_reset(1, 1);
    ring.note_reset();
    config_defaults();
    source_defaults();
    ring_cycles(6);
    pcs.checking = 1;
    sw.checking = 1;
    ring.checking = 1;
    ring_cycles(2);
    @(negedge ring_clk);
    #0.3;
    ring_rst_n = 1;
    ring.note_release();
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1;
    pcs.core_reset = 0;
    sw.ts_earliest = pcs.cycle + 3;
    @(negedge sw_clk);
    #0.1;
    sw_rst_n = 1;
    sw.sw_reset = 0;
    do_wait_accept();
    sw.ts_latest = pcs.cycle;
    sw.ts_base_known = 1;
  endtask

  function automatic int unresolved();
    int n;
    n = 0;
    for (int c = 0; c < channel_count; c++)
      for (int k = 0; k < pending[c].size(); k++)
        if (!packets[pending[c][k]].vanish && !packets[pending[c][k]].lossy)
          n++;
    return n;
  endfunction

  function automatic int leftovers();
    int n;
    n = 0;
    for (int c = 0; c < channel_count; c++)
      n += pending[c].size();
    return n;
  endfunction

  // stop the source and wait until everything sent has been delivered
  task automatic do_drain();
    int guard;
    int calm;
    int need;
    int id;
    pcs.stop();
    guard = 0;
    while (!pcs.idle() && guard < 4000) begin
      core_cycles(1);
      guard++;
    end
    if (!pcs.idle())
      fail("link source never went idle");
    idle_ns = $realtime;
    calm = 0;
    guard = 0;
    need = 24;
    while (calm < need && guard < 8000) begin
      core_cycles(1);
      guard++;
      need = leftovers() != 0 ? flush_high + 80 : 24;
      if (unresolved() == 0 && deq_ready === '0 && !sw.switch_pending && !sw.outstanding())
        calm++;
      else
        calm = 0;
    end
    if (calm < need) begin
      for (int c = 0; c < channel_count; c++)
        if (pending[c].size() != 0) begin
          id = pending[c][0];
          note($sformatf("channel %0d: %0d packets undelivered, first %0d (%0d bytes, status %0d, %s), deq_ready %h",
                         c, pending[c].size(), id, packets[id].bytes, packets[id].status, packets[id].closed ? "ended" : "open", deq_ready));
        end
      fail("packets not delivered after the link went idle");
    end
    for (int c = 0; c < channel_count; c++)
      while (pending[c].size() != 0)
        vanish(pending[c].pop_front(), "no descriptor once the queues were idle");
  endtask

  task automatic read_counters();
    for (int c = 0; c < channel_count; c++) begin
      ring.read(REG_PKTS + c);
      ring.read(REG_TRNC + c);
      ring.read(REG_ERRS + c);
    end
    ring.read(REG_ALIGN);
    ring.settle();
  endtask

  // counter copies may be 200 ring cycles old
  task automatic do_check_counters();
    int good;
    int error;
    int truncated;
    int lost;
    int pkts;
    int trnc;
    int errs;
    while ($realtime < idle_ns + 1020.0)
      core_cycles(16);
    read_counters();
    for (int c = 0; c < channel_count; c++) begin
      good = good_count[c];
      error = error_count[c];
      truncated = truncated_count[c];
      lost = vanished_count[c] + discarded_starts[c];
      pkts = int'(ring.read_value[REG_PKTS + c]);
      trnc = int'(ring.read_value[REG_TRNC + c]);
      errs = int'(ring.read_value[REG_ERRS + c]);
      if (pkts < good || pkts > good + lost)
        fail($sformatf("PKTS_%0d reads %0d, %0d good packets delivered (%0d lost)", c, pkts, good, lost));
      if (errs < error || errs > error + truncated + lost)
        fail($sformatf("ERRS_%0d reads %0d, %0d error packets delivered", c, errs, error));
      if (trnc < truncated || trnc > truncated + lost)
        fail($sformatf("TRNC_%0d reads %0d, %0d truncated packets delivered (%0d lost)", c, trnc, truncated, lost));

      // where every loss is a known refusal, TRNC counts exactly the truncations and refusals
      if (exact_truncations && trnc != truncated + refused_starts[c])
        fail($sformatf("TRNC_%0d reads %0d, expected %0d truncated and %0d refused packets", c, trnc, truncated, refused_starts[c]));

      // the later end of a truncated packet counts nowhere
      if (exact_truncations && (pkts != good || errs != error))
        fail($sformatf("PKTS_%0d and ERRS_%0d read %0d and %0d, expected %0d and %0d", c, c, pkts, errs, good, error));
    end
    if (int'(ring.read_value[REG_ALIGN]) != align_losses)
      fail($sformatf("ALIGN reads %0d, %0d alignment losses sent", ring.read_value[REG_ALIGN], align_losses));
  endtask

  // The counters are core state and survive a ring reset, so a read once the copy has been
  // renewed returns the core's counts again.
  task automatic do_ring_recount();
    ring_rst_n = 0;
    ring.note_reset();
    ring_cycles(4);
    @(negedge ring_clk);
    #0.2;
    ring_rst_n = 1;
    ring.note_release();
    config_defaults();
    ring_cycles(205);
    do_check_counters();
  endtask

  // throughput of a window of full-rate input, scaled by the share delivered intact
  task automatic do_measure(string name, int warm, int window, output int truncations);
    longint valid0;
    longint valid1;
    longint driven0;
    longint driven1;
    real span;
    int first;
    int last;
    real offered;
    real intact;
    real rate;
    core_cycles(warm);
    valid0 = pcs.valid_cycles;
    driven0 = pcs.driven_cycles;
    first = packet_count;
    core_cycles(window);
    valid1 = pcs.valid_cycles;
    driven1 = pcs.driven_cycles;
    last = packet_count;
    span = real'(driven1 - driven0) * core_period;
    do_drain();
    offered = 0.0;
    intact = 0.0;
    truncations = 0;
    for (int id = first; id < last; id++) begin
      offered += packets[id].bytes;
      if (packets[id].result == 0)
        intact += packets[id].bytes;
      if (packets[id].result == 2)
        truncations++;
    end
    rate = 64.0 * real'(valid1 - valid0) / span;
    if (offered > 0.0)
      rate = rate * intact / offered;
    figure({name, "_gbyte_s"}, rate);
    note($sformatf("%s: %0d packets, %0.0f bytes, %0d truncated, payload %0.3f GB/s",
                   name, last - first, offered, truncations, intact / span));
  endtask

  // A reset pulse of one data domain. It ends just after a falling edge of sw_clk, so that
  // the grant driven there is sampled at the first rising edge after the reset.
  task automatic do_pulse(bit core, real width, int probe_channel);
    real delay;
    @(negedge sw_clk);
    delay = 0.05 - width;
    while (delay < 0.0)
      delay += 0.8;
    #(delay);
    if (core) begin
      core_rst_n = 0;
      pcs.core_reset = 1;
      pcs.core_reset_cycle = pcs.cycle;
    end else begin
      sw_rst_n = 0;
      sw.sw_reset = 1;
      sw.sw_reset_edge = sw.edge_count;
    end
    pcs.note_reset(core);
    sw.note_reset(core, !core);
    note($sformatf("%s reset for %0.3f ns", core ? "core" : "sw", width));
    if (width > 6.0) begin
      #(width / 2.0);
      sw.probe(probe_channel, 1);
      #(width / 2.0 - 0.35);
    end else begin
      #(width - 0.35);
    end
    sw.probe(probe_channel, core ? 2 : 1);
    #0.35;
    if (core) begin
      core_rst_n = 1;
      pcs.core_reset = 0;
    end else begin
      sw_rst_n = 1;
      sw.sw_reset = 0;
    end
  endtask

  // The common steps run in one serving process so that the simulator compiles each of them
  // once instead of once per call.
  localparam int DO_START = 1;
  localparam int DO_ACCEPT = 2;
  localparam int DO_DRAIN = 3;
  localparam int DO_COUNTERS = 4;
  localparam int DO_MEASURE = 5;
  localparam int DO_CONFIGURE = 6;
  localparam int DO_PULSE = 7;
  localparam int DO_FLUSH_CASE = 8;
  localparam int DO_RECOUNT = 9;

  int command = 0;
  string argument_name = "";
  int argument [3];
  bit [31:0] argument_value = 0;
  real argument_real = 0.0;
  int answer = 0;

  initial
    forever begin
      wait (command != 0);
      case (command)
        DO_START: do_start();
        DO_ACCEPT: do_wait_accept();
        DO_DRAIN: do_drain();
        DO_COUNTERS: do_check_counters();
        DO_MEASURE: do_measure(argument_name, argument[0], argument[1], answer);
        DO_CONFIGURE: do_configure(argument[0], argument_value);
        DO_PULSE: do_pulse(argument[0] != 0, argument_real, argument[1]);
        DO_FLUSH_CASE: do_flush_case(argument[0], argument[1], argument[2], argument_name);
        DO_RECOUNT: do_ring_recount();
        default: fail("unknown step");
      endcase
      command = 0;
    end

  task automatic call(int what);
    command = what;
    wait (command == 0);
  endtask

  task automatic start();
    call(DO_START);
  endtask

  task automatic wait_accept();
    call(DO_ACCEPT);
  endtask

  task automatic drain();
    call(DO_DRAIN);
  endtask

  task automatic check_counters();
    call(DO_COUNTERS);
  endtask

  task automatic ring_recount();
    call(DO_RECOUNT);
  endtask

  task automatic measure(string name, int warm, int window, output int truncations);
    argument_name = name;
    argument[0] = warm;
    argument[1] = window;
    call(DO_MEASURE);
    truncations = answer;
  endtask

  task automatic configure(int address, bit [31:0] value);
    argument[0] = address;
    argument_value = value;
    call(DO_CONFIGURE);
  endtask

  task automatic pulse(bit core, real width, int probe_channel);
    argument[0] = int'(core);
    argument[1] = probe_channel;
    argument_real = width;
    call(DO_PULSE);
  endtask

  task automatic flush_case(int c, int bytes, int idle, string name);
    argument[0] = c;
    argument[1] = bytes;
    argument[2] = idle;
    argument_name = name;
    call(DO_FLUSH_CASE);
  endtask

  function automatic int packets_since(int mark, int c, output int ids [$]);
    ids.delete();
    for (int id = mark; id < packet_count; id++)
      if (packets[id].channel == c)
        ids.push_back(id);
    return ids.size();
  endfunction

  function automatic void expect_result(int id, int result, int length, string what);
    if (packets[id].result != result || (result < 3 && packets[id].result_bytes != length))
      fail($sformatf("%s: packet %0d result %0d with %0d bytes, expected %0d with %0d", what, id,
                     packets[id].result, packets[id].result_bytes, result, length));
  endfunction

  // runs

  task automatic run_workload();
    int truncations;
    pcs.xoff_quiet = 1;
    fill_all(1, 64, 64);
    measure("throughput", 600, 4800, truncations);
    figure("xoff_cycles", real'(pcs.xoff_cycles));
    check_counters();
    ring_recount();
  endtask

  task automatic run_channels();
    int truncations;
    string names [3] = '{"one_channel", "two_channels", "four_channels"};
    bit [15:0] masks [3] = '{16'h0020, 16'h1008, 16'h8241};
    pcs.short_percent = 0;
    pcs.xoff_quiet = 1;
    for (int p = 0; p < 3; p++) begin
      for (int c = 0; c < channel_count; c++)
        pcs.fill[c] = masks[p][c] ? 1 : 0;
      measure(names[p], 300, 1500, truncations);
      figure({names[p], "_truncations"}, real'(truncations));
      sw.probe(14, 1);
      core_cycles(8);
    end
    check_counters();
  endtask

  task automatic run_in_step();
    int truncations;
    pcs.xoff_quiet = 1;
    fill_all(2, 65, 96);
    measure("in_step", 0, 1500, truncations);
    core_cycles(100);
    fill_all(2, 65, 96);
    measure("in_step_after_flush", 0, 1500, truncations);
    check_counters();
  endtask

  task automatic run_short_mix();
    int truncations;
    pcs.xoff_quiet = 1;
    fill_all(2, 72, 32);
    measure("short_mix_72_32", 100, 1200, truncations);
    fill_all(2, 72, 8);
    measure("short_mix_72_8", 100, 1200, truncations);
    check_counters();
  endtask

  // one packet in bursts of 32 words from word 0 of a cycle, its end in the control word after
  // the last data word, padded to whole cycles
  function automatic void long_packet(int c, int serial, int words, bit [3:0] eop);
    bit [64:0] link [$];
    for (int k = 0; k < words; k++) begin
      if (k % 32 == 0)
        link.push_back({1'b1, control_word(1, k == 0, 4'b0000, c, 3)});
      link.push_back({1'b0, data_word(c, serial, k, 3)});
    end
    link.push_back({1'b1, control_word(0, 0, eop, 0, 3)});
    while (link.size() % 8 != 0)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    for (int k = 0; k < 8; k++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    pcs.send_words(link);
  endfunction

  task automatic run_line_ends();
    int truncations;
    int mark;
    int ids [$];
    bit [64:0] link [$];

    // two ends of one channel in one cycle and in one line
    pcs.xoff_quiet = 1;
    pcs.fill[8] = 3;
    pcs.size_a[8] = 24;
    core_cycles(300);
    drain();
    if (sw.two_slot_lines == 0)
      fail("no line was delivered with two descriptors");
    fill_all(3, 24, 24);
    core_cycles(300);
    drain();

    // line-aligned packets at full rate
    fill_all(3, 64, 64);
    measure("line_aligned", 100, 800, truncations);

    // A third packet after two ends in a line, with the line cap reached, on channel 8 and on
    // channel 12 from segment 4. Channel 12's truncated packet ends with error. Each truncated
    // packet must count once in TRNC and its later end nowhere.
    configure(REG_CHAN + 8, 32'h801c_2403);
    configure(REG_CHAN + 12, 32'h801c_2403);
    sw.grant_mask[8] = 0;
    sw.grant_mask[12] = 0;
    lossy_mode = 1;
    mark = packet_count;
    for (int k = 0; k < 2; k++) begin
      pcs.add_packet(8 + 4 * k, 16);
      pcs.add_packet(8 + 4 * k, 16);
      pcs.add_packet(8 + 4 * k, 160, k == 1);
      pcs.add_packet(8 + 4 * k, 16);
    end
    while (!pcs.idle())
      core_cycles(1);
    core_cycles(60);
    lossy_mode = 0;
    sw.grant_mask[8] = 1;
    sw.grant_mask[12] = 1;
    drain();
    for (int k = 0; k < 2; k++) begin
      if (packets_since(mark, 8 + 4 * k, ids) != 4) begin
        fail($sformatf("line cap case: %0d packets of channel %0d started, expected 4", ids.size(), 8 + 4 * k));
        continue;
      end
      expect_result(ids[0], 0, 16, "line cap case, first end");
      expect_result(ids[1], 0, 16, "line cap case, second end");
      expect_result(ids[2], 2, k == 0 ? 128 : 96, k == 0 ? "line cap case, third packet ending good" : "line cap case, third packet ending with error");
      expect_result(ids[3], VANISHED, 0, "line cap case, packet without a line");
      refused_starts[8 + 4 * k]++;
    end
    exact_truncations = 1;
    configure(REG_CHAN + 8, register_reset(REG_CHAN + 8));
    configure(REG_CHAN + 12, register_reset(REG_CHAN + 12));

    // a third packet after two ends in a line, closed by alignment loss after its first word
    mark = packet_count;
    pcs.add_packet(0, 16);
    pcs.add_packet(0, 16);
    while (!pcs.idle())
      core_cycles(1);
    for (int w = 0; w < 6; w++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 0, 3)});
    link.push_back({1'b0, data_word(0, 60000, 0, 3)});
    pcs.send_words(link);
    pcs.send_idle(32, 0);
    drain();
    if (packets_since(mark, 0, ids) != 3) begin
      fail($sformatf("alignment case: %0d packets started, expected 3", ids.size()));
    end else begin
      expect_result(ids[0], 0, 16, "alignment case, first end");
      expect_result(ids[1], 0, 16, "alignment case, second end");
      expect_result(ids[2], 1, 8, "alignment case, third packet");
    end

    // one channel alone, starts at segment 5 or later right after each line crossing
    pcs.fill[8] = 2;
    pcs.size_a[8] = 104;
    pcs.size_b[8] = 112;
    core_cycles(400);
    drain();

    // Packets longer than 2,047 words: good ends with xyz = 5 in the cycle of the last data word
    // and at word 0 of the next cycle, then a good end with xyz = 0 and an error end.
    mark = packet_count;
    long_packet(4, 60070, 2100, 4'b1101);
    long_packet(4, 60071, 2102, 4'b1101);
    long_packet(4, 60072, 2100, 4'b1000);
    long_packet(4, 60073, 2102, 4'b0001);
    drain();
    if (packets_since(mark, 4, ids) != 4) begin
      fail($sformatf("long packet case: %0d packets of channel 4, expected 4", ids.size()));
    end else begin
      expect_result(ids[0], 0, 16381, "long packet, end beside its last word");
      expect_result(ids[1], 0, 16373, "long packet, end in the next cycle");
      expect_result(ids[2], 0, 16376, "long packet, last word of 8 bytes");
      expect_result(ids[3], 1, 16376, "long packet, error end");
    end
    figure("two_descriptor_lines", real'(sw.two_slot_lines));
    check_counters();

    // Four descriptors for slot 0 in one cycle: an end, an error close by a new start, an end in
    // the second fragment and a truncation at the line cap in the third.
    start();
    pcs.xoff_quiet = 1;
    configure(REG_CHAN + 8, 32'h801c_2403);
    sw.grant_mask[8] = 0;
    lossy_mode = 1;
    mark = packet_count;
    link.delete();
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 8, 3)});
    for (int k = 0; k < 23; k++)
      link.push_back({1'b0, data_word(8, 60010, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 2, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(2, 60011, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 1, 3)});
    for (int k = 0; k < 4; k++)
      link.push_back({1'b0, data_word(1, 60012, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b1000, 2, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(2, 60013, k, 3)});
    link.push_back({1'b1, control_word(1, 0, 4'b1000, 8, 3)});
    for (int k = 23; k < 26; k++)
      link.push_back({1'b0, data_word(8, 60010, k, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b1000, 0, 3)});
    for (int k = 0; k < 6; k++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    pcs.send_words(link);
    while (!pcs.idle())
      core_cycles(1);
    core_cycles(60);
    configure(REG_CHAN + 8, register_reset(REG_CHAN + 8));
    lossy_mode = 0;
    sw.grant_mask[8] = 1;
    drain();
    if (packets_since(mark, 1, ids) != 1)
      fail("four ends case: channel 1 packet missing");
    else
      expect_result(ids[0], 0, 32, "four ends case, end in the first fragment");
    if (packets_since(mark, 2, ids) != 2) begin
      fail("four ends case: channel 2 packets missing");
    end else begin
      expect_result(ids[0], 1, 24, "four ends case, packet closed by a new start");
      expect_result(ids[1], 0, 24, "four ends case, end in the second fragment");
    end
    if (packets_since(mark, 8, ids) != 1)
      fail("four ends case: channel 8 packet missing");
    else
      expect_result(ids[0], 2, 192, "four ends case, truncation in the third fragment");

    // two fragments of one cycle ending packets of channel 0 in slots 0 and 1 of one line,
    // while channel 8 fills slot 1 of its own line
    start();
    pcs.xoff_quiet = 1;
    mark = packet_count;
    link.delete();
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 8, 3)});
    link.push_back({1'b0, data_word(8, 60014, 0, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b1000, 0, 3)});
    for (int k = 0; k < 5; k++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 0, 3)});
    link.push_back({1'b0, data_word(0, 60015, 0, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 8, 3)});
    for (int k = 0; k < 4; k++)
      link.push_back({1'b0, data_word(8, 60016, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b1000, 0, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(0, 60017, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b1000, 5, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(5, 60018, k, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b1000, 0, 3)});
    for (int k = 0; k < 6; k++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    pcs.send_words(link);
    drain();
    if (packets_since(mark, 8, ids) != 2) begin
      fail("shared line case: channel 8 packets missing");
    end else begin
      expect_result(ids[0], 0, 8, "shared line case, first end of channel 8");
      expect_result(ids[1], 0, 32, "shared line case, second end of channel 8");
    end
    if (packets_since(mark, 0, ids) != 2) begin
      fail("shared line case: channel 0 packets missing");
    end else begin
      expect_result(ids[0], 1, 8, "shared line case, packet closed by a new start");
      expect_result(ids[1], 0, 24, "shared line case, end in the second fragment");
    end
    if (packets_since(mark, 5, ids) != 1)
      fail("shared line case: channel 5 packet missing");
    else
      expect_result(ids[0], 0, 24, "shared line case, start in the third fragment");

    // both control words of one cycle end a packet and close another by a new start
    start();
    pcs.xoff_quiet = 1;
    mark = packet_count;
    link.delete();
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 9, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(9, 60019, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 10, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(10, 60020, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 1, 3)});
    for (int k = 0; k < 8; k++)
      link.push_back({1'b0, data_word(1, 60021, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b1000, 9, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(9, 60022, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b1000, 10, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(10, 60023, k, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b1000, 0, 3)});
    for (int k = 0; k < 6; k++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    pcs.send_words(link);
    drain();
    if (packets_since(mark, 1, ids) != 1)
      fail("two closes case: channel 1 packet missing");
    else
      expect_result(ids[0], 0, 64, "two closes case, end in the first fragment");
    for (int c = 9; c < 11; c++)
      if (packets_since(mark, c, ids) != 2) begin
        fail($sformatf("two closes case: channel %0d packets missing", c));
      end else begin
        expect_result(ids[0], 1, 24, "two closes case, packet closed by a new start");
        expect_result(ids[1], 0, 24, "two closes case, end after a new start");
      end
    check_counters();
  endtask

  task automatic run_bank_overflow();
    int mark;
    int good;
    int truncated;
    int lost;

    // bring every channel's next packet to segment 0
    for (int c = 0; c < channel_count; c++) begin
      pcs.add_packet(c, 64 + 8 * ((8 - c) % 8));
      core_cycles(8);
    end
    while (!pcs.idle())
      core_cycles(1);
    core_cycles(40);

    // channels 0 to 15 in turn with 65-byte packets, each writing bank 0 twice in the first round;
    // every truncation here is by a full bank queue, so the next start is after the last word sent
    sw.exact_restart = 1;
    lossy_mode = 1;
    mark = packet_count;
    for (int r = 0; r < 20; r++)
      for (int c = 0; c < channel_count; c++)
        pcs.add_packet(c, 65);
    while (!pcs.idle())
      core_cycles(1);
    lossy_mode = 0;
    drain();
    good = 0;
    truncated = 0;
    lost = 0;
    for (int id = mark; id < packet_count; id++)
      case (packets[id].result)
        0: good++;
        2: truncated++;
        default: lost++;
      endcase
    sw.exact_restart = 0;
    figure("overflow_truncations", real'(truncated + lost));
    note($sformatf("bank overflow: %0d good, %0d truncated, %0d without a byte in the buffer", good, truncated, lost));
    if (truncated + lost == 0)
      fail("the bank overflow traffic truncated no packet");
    check_counters();
  endtask

  // per-channel XOFF against the lines a channel holds, within a line of tolerance
  bit watch_xoff = 0;
  int watch_channel = 0;
  int xoff_rises = 0;
  int xoff_falls = 0;

  task automatic xoff_watch();
    int slot;
    bit previous;
    int late;
    int held;
    int held_lag;
    int read_now;
    int read_lag [16];
    int on;
    int off;
    previous = 0;
    late = 0;
    for (int k = 0; k < 16; k++)
      read_lag[k] = 0;
    while (watch_xoff) begin
      core_cycles(1);
      on = cfg_xoff[watch_channel];
      off = min2(cfg_xon[watch_channel], cfg_xoff[watch_channel] - 1);
      held = pcs.lines_held(watch_channel);
      held_lag = pcs.lines_held_before(watch_channel, 12);
      read_now = sw.line_count[watch_channel];
      slot = int'(pcs.cycle % 16);
      if (xoff[watch_channel] && !previous) begin
        xoff_rises++;
        if (held - read_now < on - 1)
          fail($sformatf("xoff[%0d] set with at most %0d lines in use, threshold %0d", watch_channel, held - read_now, on));
      end
      if (!xoff[watch_channel] && previous) begin
        xoff_falls++;
        if (held - read_now >= off + 3)
          fail($sformatf("xoff[%0d] cleared with at least %0d lines in use, release at %0d", watch_channel, held - read_now - 1, off));
      end
      if ((!xoff[watch_channel] && held_lag - read_now >= on + 1) || (xoff[watch_channel] && held - read_lag[slot] + 1 <= off - 1))
        late++;
      else
        late = 0;
      if (late == 6)
        fail($sformatf("xoff[%0d] is %0d with %0d to %0d lines in use, thresholds %0d and %0d", watch_channel, xoff[watch_channel],
                       held - read_lag[slot], held_lag - read_now, on, off));
      read_lag[slot] = read_now;
      previous = xoff[watch_channel];
    end
  endtask

  task automatic run_queue_full();
    int mark;
    int ids [$];
    bit [64:0] link [$];
    int free_now;
    int free_lag;
    int guard;
    bit raised;

    // channel 1 filling its line cap at a line end, channel 2 ending a packet there
    configure(REG_CHAN + 1, 32'h8005_080c);
    configure(REG_CHAN + 2, 32'h801c_2404);
    sw.grant_mask = 16'hfff9;
    lossy_mode = 1;
    mark = packet_count;
    watch_channel = 1;
    watch_xoff = 1;
    fork
      xoff_watch();
    join_none
    for (int k = 0; k < 13; k++) begin
      pcs.add_packet(1, 64);
      if (k < 3)
        pcs.add_packet(2, 64);
      if (k == 3)
        pcs.add_packet(2, 48);
      if (k == 4)
        pcs.add_packet(2, 16);
      core_cycles(12);

      // no line of channel 1 is read yet, so its lines in use are known exactly
      if (xoff[1] !== (pcs.lines_held(1) >= cfg_xoff[1]))
        fail($sformatf("xoff[1] is %b with %0d lines in use, threshold %0d", xoff[1], pcs.lines_held(1), cfg_xoff[1]));
    end
    while (!pcs.idle())
      core_cycles(1);
    core_cycles(60);
    lossy_mode = 0;
    if (xoff[1] !== 1'b1)
      fail("xoff[1] not set with the channel at its line cap");
    sw.grant_mask = '1;
    drain();
    watch_xoff = 0;
    core_cycles(2);
    if (xoff_rises == 0 || xoff_falls == 0)
      fail($sformatf("xoff[1] rose %0d and fell %0d times, expected once each", xoff_rises, xoff_falls));
    if (packets_since(mark, 1, ids) != 13) begin
      fail($sformatf("line cap case: %0d packets of channel 1 started, expected 13", ids.size()));
    end else begin
      for (int k = 0; k < 11; k++)
        expect_result(ids[k], 0, 64, "channel 1 below its line cap");
      expect_result(ids[11], 2, 56, "channel 1 reaching its line cap at a line end");
      expect_result(ids[12], VANISHED, 0, "channel 1 at its line cap");
    end
    if (packets_since(mark, 2, ids) != 5) begin
      fail($sformatf("line cap case: %0d packets of channel 2 started, expected 5", ids.size()));
    end else begin
      for (int k = 0; k < 3; k++)
        expect_result(ids[k], 0, 64, "channel 2 below its line cap");
      expect_result(ids[3], 0, 48, "channel 2 ending at its line cap");
      expect_result(ids[4], VANISHED, 0, "channel 2 at its line cap");
    end
    refused_starts[1]++;
    refused_starts[2]++;
    exact_truncations = 1;
    check_counters();

    // Channel 3 alone at line cap 3 with idle cycles between packets: its second packet takes
    // the last line, and the third must still find no line ahead after the gap.
    start();
    configure(REG_CHAN + 3, 32'h801c_2403);
    sw.grant_mask[3] = 0;
    lossy_mode = 1;
    mark = packet_count;
    for (int k = 0; k < 4; k++) begin
      pcs.add_packet(3, 64);
      core_cycles(16);
    end
    while (!pcs.idle())
      core_cycles(1);
    core_cycles(60);
    lossy_mode = 0;
    sw.grant_mask[3] = 1;
    drain();
    if (packets_since(mark, 3, ids) != 4) begin
      fail($sformatf("idle line cap case: %0d packets of channel 3 started, expected 4", ids.size()));
    end else begin
      expect_result(ids[0], 0, 64, "channel 3 below its line cap");
      expect_result(ids[1], 0, 64, "channel 3 taking its last line");
      expect_result(ids[2], 2, 40, "channel 3 at its line cap after an idle gap");
      expect_result(ids[3], VANISHED, 0, "channel 3 without a line");
    end
    refused_starts[3]++;
    exact_truncations = 1;
    configure(REG_CHAN + 3, register_reset(REG_CHAN + 3));
    check_counters();

    // Channel 0 at line cap 3 with no grants stands at segment 4 of its last line. Its starts
    // come first or second in their cycle, and first or second of the channel in it. The first
    // start just fits in the line, and every later one needs the line the channel cannot take
    // and is refused.
    start();
    configure(REG_CHAN + 0, 32'h801c_2403);
    sw.grant_mask[0] = 0;
    lossy_mode = 1;
    mark = packet_count;
    pcs.add_packet(0, 64);
    pcs.add_packet(0, 64);
    pcs.add_packet(0, 16);
    wait_sent(0);
    core_cycles(30);
    link.delete();
    for (int cycle = 0; cycle < 3; cycle++) begin
      if (cycle == 1) begin
        link.push_back({1'b1, control_word(1, 1, 4'b0000, 0, 3)});
        for (int k = 0; k < 3; k++)
          link.push_back({1'b0, data_word(0, 60052, k, 3)});
      end else begin
        link.push_back({1'b1, control_word(1, 1, 4'b0000, 9, 3)});
        for (int k = 0; k < 3; k++)
          link.push_back({1'b0, data_word(9, 60050 + cycle, k, 3)});
      end
      link.push_back({1'b1, control_word(1, 1, 4'b1000, 0, 3)});
      for (int k = 0; k < 3; k++)
        link.push_back({1'b0, data_word(0, 60055 + cycle, k, 3)});
      link.push_back({1'b1, control_word(0, 0, 4'b1000, 0, 3)});
      for (int k = 0; k < 7; k++)
        link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    end
    pcs.send_words(link);
    while (!pcs.idle())
      core_cycles(1);
    core_cycles(60);
    lossy_mode = 0;
    sw.grant_mask[0] = 1;
    drain();
    if (packets_since(mark, 0, ids) != 7) begin
      fail($sformatf("refusal case: %0d packets of channel 0 started, expected 7", ids.size()));
    end else begin
      expect_result(ids[0], 0, 64, "refusal case, first line");
      expect_result(ids[1], 0, 64, "refusal case, second line");
      expect_result(ids[2], 0, 16, "refusal case, start of the last line");
      expect_result(ids[3], 0, 24, "refusal case, second start of a cycle that fills the last line");
      for (int k = 4; k < 7; k++)
        expect_result(ids[k], VANISHED, 0, "refusal case, start without a line");
    end
    if (packets_since(mark, 9, ids) != 2) begin
      fail($sformatf("refusal case: %0d packets of channel 9 started, expected 2", ids.size()));
    end else begin
      expect_result(ids[0], 0, 24, "refusal case, channel 9 first packet");
      expect_result(ids[1], 0, 24, "refusal case, channel 9 second packet");
    end
    refused_starts[0] += 3;
    exact_truncations = 1;
    configure(REG_CHAN + 0, register_reset(REG_CHAN + 0));
    check_counters();

    // pool xoff with sixteen channels and no grants
    start();
    sw.granting = 0;
    pcs.honor_xoff = 1;
    fill_all(3, 256, 256);
    raised = 0;
    guard = 0;
    while (!raised && guard < 3000) begin
      core_cycles(1);
      guard++;
      free_now = LINES;
      free_lag = LINES;
      for (int c = 0; c < channel_count; c++) begin
        free_now -= pcs.lines_held(c);
        free_lag -= pcs.lines_held_before(c, 12);
      end
      if (xoff === '1) begin
        raised = 1;
        figure("pool_xoff_free_lines", real'(free_now));
        if (free_now >= cfg_pool_xoff + 1)
          fail($sformatf("pool xoff raised with at least %0d lines free, threshold %0d", free_now, cfg_pool_xoff));
      end else if (free_lag <= cfg_pool_xoff - 2) begin
        fail($sformatf("xoff %h with at most %0d lines free, pool threshold %0d", xoff, free_lag, cfg_pool_xoff));
      end
    end
    if (!raised)
      fail("pool xoff never raised");
    core_cycles(150);
    if (xoff !== '1)
      fail($sformatf("xoff %h with the pool still short", xoff));
    sw.granting = 1;
    guard = 0;
    while (xoff === '1 && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    if (xoff === '1)
      fail("pool xoff never released");
    core_cycles(400);
    drain();
    check_counters();

    // Grants of channel 6 every 8 sw_clk cycles while core_clk stays low, so no freed line leaves
    // the free FIFO. The first 12 fill it to its full mark and are answered, the next ones see
    // deq_ready low and get no response, and the lines they leave come next once core_clk runs.
    start();
    sw.grant_mask[6] = 0;
    for (int k = 0; k < 6; k++)
      pcs.add_packet(6, 256);
    wait_sent(6);
    core_cycles(60);
    sw.granting = 0;
    sw.grant_mask[6] = 1;
    core_stretch = 200.0;
    core_cycles(1);
    for (int k = 0; k < 20; k++) begin
      @(negedge sw_clk);
      #0.1;
      if (deq_ready[6] !== (k < 12))
        fail($sformatf("deq_ready[6] is %b before grant %0d with %0d lines in the free FIFO", deq_ready[6], k + 1, k));
      sw.probe(6, k < 12 ? sw.ANSWER_LINE : sw.ANSWER_NONE);
      repeat (7) @(negedge sw_clk);
    end
    if (sw.line_count[6] != 12)
      fail($sformatf("%0d lines of channel 6 delivered while core_clk was held, expected 12", sw.line_count[6]));
    core_cycles(1);
    sw.granting = 1;
    drain();
    if (sw.line_count[6] < 24)
      fail($sformatf("%0d lines of channel 6 delivered in all, expected 24 or more", sw.line_count[6]));
    check_counters();
  endtask

  task automatic run_align_crc();
    bit [64:0] link [$];
    int mark;
    int ids [$];

    // alignment loss with packets open on most channels, some packets ending with error
    fill_all(1, 64, 64);
    pcs.error_percent = 5;
    core_cycles(800);
    pcs.aligned_low = 32;
    core_cycles(600);
    drain();

    // alignment loss after a burst that ends at a line end, with channel 9 open too
    start();
    mark = packet_count;
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 4, 3)});
    for (int k = 0; k < 12; k++)
      link.push_back({1'b0, data_word(4, 60001, k, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 9, 3)});
    for (int k = 0; k < 3; k++)
      link.push_back({1'b0, data_word(9, 60002, k, 3)});
    for (int k = 0; k < 7; k++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    pcs.send_words(link);
    pcs.send_idle(32, 0);
    while (!pcs.idle())
      core_cycles(1);
    pcs.add_packet(4, 40);
    pcs.add_packet(9, 40);
    drain();
    if (packets_since(mark, 4, ids) != 2)
      fail($sformatf("line end case: %0d packets of channel 4, expected 2", ids.size()));
    else
      expect_result(ids[0], 1, 96, "alignment loss at a line end");
    if (packets_since(mark, 9, ids) != 2)
      fail($sformatf("line end case: %0d packets of channel 9, expected 2", ids.size()));
    else
      expect_result(ids[0], 1, 24, "alignment loss, second open packet");

    // control words failing CRC in the middle of traffic
    fill_all(1, 64, 64);
    for (int k = 0; k < 4; k++) begin
      core_cycles(150);
      pcs.crc_next = 1;
    end
    core_cycles(150);
    pcs.stop();
    while (!pcs.idle())
      core_cycles(1);

    // A third burst control word in one cycle is ignored like a CRC failure. Idle ends are not
    // counted, so the one at word 7 ends the marked packet and the next finds no burst open.
    mark = packet_count;
    link.delete();
    link.push_back({1'b1, control_word(1, 1, 4'b0000, 3, 3)});
    link.push_back({1'b0, data_word(3, 60003, 0, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b1000, 5, 3)});
    link.push_back({1'b0, data_word(5, 60004, 0, 3)});
    link.push_back({1'b1, control_word(1, 1, 4'b1000, 6, 3)});
    link.push_back({1'b0, data_word(6, 60005, 0, 3)});
    link.push_back({1'b0, data_word(6, 60005, 1, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b1000, 0, 3)});
    link.push_back({1'b1, control_word(0, 0, 4'b1000, 0, 3)});
    for (int k = 0; k < 7; k++)
      link.push_back({1'b1, control_word(0, 0, 4'b0000, 0, 3)});
    pcs.send_words(link);
    drain();
    if (packets_since(mark, 3, ids) != 1)
      fail("third burst control word case: channel 3 packet missing");
    else
      expect_result(ids[0], 0, 8, "third burst control word case, first packet");
    if (packets_since(mark, 5, ids) != 1)
      fail("third burst control word case: channel 5 packet missing");
    else
      expect_result(ids[0], 1, 8, "third burst control word case, packet open at the third burst control word");
    if (packets_since(mark, 6, ids) != 0)
      fail("third burst control word case: the ignored burst control word started a packet");

    // A control word failing CRC in lane w, data up to lane 6 and a burst control word in lane 7:
    // the burst is accepted, so the data of the next cycle belongs to it.
    mark = packet_count;
    for (int w = 0; w < 7; w++) begin
      bit [511:0] data;
      bit [7:0] ctrl;
      for (int k = 0; k < 8; k++) begin
        if (k <= w) begin
          data[64*k +: 64] = control_word(0, 0, 4'b0000, 0, 3);
          ctrl[k] = 1;
        end else begin
          data[64*k +: 64] = data_word(w + 1, 60030 + w, k, 3);
          ctrl[k] = 0;
        end
      end
      data[448 +: 64] = control_word(1, 1, 4'b0000, w + 1, 3);
      ctrl[7] = 1;
      pcs.send_cycle(data, ctrl, 8'(1) << w);
      for (int k = 0; k < 8; k++) begin
        data[64*k +: 64] = k < 3 ? data_word(w + 1, 60040 + w, k, 3) : control_word(0, 0, k == 3 ? 4'b1000 : 4'b0000, 0, 3);
        ctrl[k] = k >= 3;
      end
      pcs.send_cycle(data, ctrl, 8'h00);
      pcs.send_idle(2, 1);
    end
    drain();
    for (int w = 0; w < 7; w++)
      if (packets_since(mark, w + 1, ids) != 1)
        fail($sformatf("CRC lane %0d case: %0d packets of channel %0d, expected 1", w, ids.size(), w + 1));
      else
        expect_result(ids[0], 0, 24, $sformatf("CRC lane %0d case, burst opened in lane 7", w));
    check_counters();
    ring_recount();
  endtask

  task automatic run_reset(bit core);
    fill_all(1, 64, 64);
    core_cycles(1200);
    pulse(core, 25.0 * core_period, 3);
    wait_accept();
    core_cycles(1000);
    pulse(core, core ? core_period : 0.8, 10);
    wait_accept();
    core_cycles(1000);
    pulse(core, core ? 4.0 * core_period + 0.3 : 3.7, 7);
    wait_accept();
    core_cycles(800);
    drain();

    // After the drain every last line is complete. Channel 0 then fills one line exactly,
    // channel 1 leaves a packet open past a crossing and channel 2 ends a packet in its next
    // line, so only channels 1 and 2 get an aborted descriptor.
    if (core) begin
      pcs.burst_words = 16;
      pcs.add_packet(0, 64);
      pcs.add_packet(1, 400);
      pcs.add_packet(2, 72);
      while (pcs.sent_words[1] < 16 || pcs.busy[0] || pcs.busy[2] || pcs.queue_bytes[0].size() != 0 || pcs.queue_bytes[2].size() != 0)
        core_cycles(1);
      pcs.hold_mask[1] = 1;
      core_cycles(60);
      pulse(core, 4.0 * core_period + 0.3, 6);
      pcs.hold_mask[1] = 0;
      while (sw.switch_pending)
        core_cycles(1);
      if (sw.abort_state[0] != ABORT_NONE || sw.abort_state[1] < ABORT_MUST || sw.abort_state[2] < ABORT_MUST)
        fail($sformatf("abort case: expectations %0d %0d %0d for channels 0 to 2", sw.abort_state[0], sw.abort_state[1], sw.abort_state[2]));
      pcs.burst_words = 32;
      wait_accept();
      core_cycles(100);
      drain();
    end
    if (sw.aborts_missing() != 0)
      fail($sformatf("%0d channels never received their aborted descriptor", sw.aborts_missing()));
    if (core)
      figure("aborted_descriptors", real'(sw.aborts));
    check_counters();
    ring_recount();
  endtask

  task automatic run_ring();
    int guard;
    bit [31:0] earlier [CHANNELS];
    int id;
    longint ring_frames;

    // reset values, masks, read-only and unused addresses, forwarding
    for (int c = 0; c < channel_count; c++)
      ring.read(REG_CHAN + c);
    ring.read(REG_FLUSH);
    ring.read(REG_POOL);
    read_counters();
    ring.read('h012);
    ring.read('h01f);
    ring.read('h051);
    ring.read('h3ff);
    ring.send(frame(0, 3, 'h010, 32'h1234_5678));
    ring.send(frame(1, 7, 'h000, 32'h0));
    ring.send(frame(2, NODE, 'h011, 32'hdead_beef));
    ring.send(frame(3, NODE, 'h000, 32'h0bad_cafe));
    ring.send(frame(1, 15, 'h3ff, 32'hffff_ffff));
    ring.write(REG_CHAN + 15, 32'hffff_ffff);
    ring.read(REG_CHAN + 15);
    ring.write(REG_CHAN + 15, register_reset(REG_CHAN + 15));
    ring.write(REG_FLUSH, 32'hffff_ffff);
    ring.read(REG_FLUSH);
    ring.write(REG_FLUSH, 32'h0000_0100);
    ring.write(REG_PKTS + 2, 32'h0000_1234);
    ring.read(REG_PKTS + 2);
    ring.write('h012, 32'hffff_ffff);
    ring.read('h012);
    ring.settle();
    for (int c = 0; c < channel_count; c++)
      if (ring.read_value[REG_PKTS + c] != 0 || ring.read_value[REG_TRNC + c] != 0 || ring.read_value[REG_ERRS + c] != 0)
        fail($sformatf("counters of channel %0d are not 0 after reset", c));
    if (ring.read_value[REG_ALIGN] != 0)
      fail("ALIGN is not 0 after reset");
    if (ring.read_value['h012] != 0)
      fail("an unused register kept a written value");

    // configuration writes while traffic runs
    fill_all(1, 64, 64);
    pcs.gap_percent = 10;
    pcs.fill[7] = 0;
    sw.grant_gap_percent = 5;
    core_cycles(300);
    configure(REG_CHAN + 7, 32'h001c_2430);
    configure(REG_CHAN + 3, 32'h8014_1e28);
    configure(REG_POOL, 32'h0000_2814);
    pcs.fill[7] = 1;
    core_cycles(300);
    pcs.fill[7] = 0;
    pcs.queue_bytes[7].delete();
    pcs.queue_error[7].delete();
    guard = 0;
    while (pcs.busy[7] && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    configure(REG_CHAN + 7, 32'h801c_2430);
    pcs.fill[7] = 1;
    for (int c = 0; c < channel_count; c++)
      ring.read(REG_PKTS + c);
    ring.settle();
    for (int c = 0; c < channel_count; c++)
      earlier[c] = ring.read_value[REG_PKTS + c];
    configure(REG_FLUSH, 32'h0000_0040);
    core_cycles(400);
    for (int c = 0; c < channel_count; c++)
      ring.read(REG_PKTS + c);
    ring.settle();
    for (int c = 0; c < channel_count; c++)
      if (ring.read_value[REG_PKTS + c] < earlier[c])
        fail($sformatf("PKTS_%0d went back from %0d to %0d", c, earlier[c], ring.read_value[REG_PKTS + c]));

    // ring reset alone while traffic runs, with frames in the first cycles after it
    ring_rst_n = 0;
    ring.note_reset();
    flush_changes(256);
    ring_cycles(4);
    @(negedge ring_clk);
    #0.2;
    ring_rst_n = 1;
    ring.note_release();
    for (int k = 0; k < 4; k++)
      ring.read(REG_CHAN + 3);
    ring.read(REG_FLUSH);
    ring.read(REG_POOL);
    ring.settle();
    ring_cycles(42);
    config_defaults();
    flush_low = 64;
    flush_high = 256;
    flush_restore = pcs.cycle + 300;
    core_cycles(300);
    drain();
    check_counters();

    // A frame in the input register as ring_rst_n falls, then four frames from the first edge
    // after a release early in a ring_clk cycle. Only the third and fourth may leave.
    @(posedge ring_clk);
    #0.5;
    ring.send(frame(0, 3, 'h101, 32'h5a5a_0001));
    @(negedge ring_clk);
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 0;
    ring.note_reset();
    ring_cycles(4);
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1;
    ring.note_release();
    ring_frames = ring.frames_checked;
    ring.send(frame(0, 3, 'h102, 32'h5a5a_0002));
    ring.send(frame(1, NODE, REG_POOL, 32'h0));
    ring.send(frame(1, NODE, REG_CHAN + 3, 32'h0));
    ring.send(frame(0, 3, 'h105, 32'h5a5a_0005));
    ring.settle();
    if (ring.frames_checked - ring_frames != 2)
      fail($sformatf("%0d frames left the node after the ring reset, expected 2", ring.frames_checked - ring_frames));

    // a write made during a core reset is applied once the reset ends
    core_rst_n = 0;
    pcs.core_reset = 1;
    pcs.core_reset_cycle = pcs.cycle;
    pcs.note_reset(1);
    sw.note_reset(1, 0);
    ring.write(REG_CHAN + 9, 32'h001c_2430);
    ring.settle();
    cfg_enable[9] = 0;
    ring_cycles(2);
    core_rst_n = 1;
    pcs.core_reset = 0;
    wait_accept();
    core_cycles(8);
    if (xoff[9] !== 1'b1)
      fail("channel 9 disabled during the core reset but xoff[9] is low");
    fill_all(1, 64, 64);
    core_cycles(500);
    pcs.fill[9] = 0;
    pcs.queue_bytes[9].delete();
    pcs.queue_error[9].delete();
    guard = 0;
    while (pcs.busy[9] && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    configure(REG_CHAN + 9, 32'h801c_2430);
    pcs.fill[9] = 1;
    core_cycles(400);
    drain();
    id = pcs.last_id[9];
    if (id < 0 || packets[id].result != 0)
      fail("channel 9 carries no packet after it was enabled again");
    check_counters();
  endtask

  task automatic do_flush_case(int c, int bytes, int idle, string name);
    int id;
    real wait_ns;
    int mark;
    mark = packet_count;
    pcs.add_packet(c, bytes);
    while (!pcs.idle())
      core_cycles(1);
    core_cycles(idle);
    id = -1;
    for (int k = mark; k < packet_count; k++)
      if (packets[k].channel == c)
        id = k;
    if (id < 0 || packets[id].result != 0) begin
      fail($sformatf("%s: packet of channel %0d not delivered within %0d cycles", name, c, idle));
      return;
    end
    wait_ns = packets[id].delivered_ns - packets[id].end_ns;
    tail_ns = wait_ns > tail_ns ? wait_ns : tail_ns;
    if (wait_ns < (cfg_flush - 4) * core_period || wait_ns > (cfg_flush + 60) * core_period)
      fail($sformatf("%s: tail delivered %0.1f ns after the end, flush interval %0d cycles", name, wait_ns, cfg_flush));
  endtask

  task automatic run_flush();
    int truncations;
    int crossing_channel [14] = '{5, 6, 7, 13, 14, 15, 5, 6, 7, 13, 14, 15, 5, 13};
    int crossing_bytes [14] = '{8, 16, 8, 24, 8, 8, 16, 8, 8, 16, 16, 8, 24, 8};

    // sixteen channels in turn with 100-byte packets at full rate
    pcs.xoff_quiet = 1;
    fill_all(3, 100, 100);
    measure("round_robin_100", 100, 1500, truncations);

    // a packet end held back by the flush interval, then a short burst
    start();
    tail_ns = 0.0;
    flush_case(2, 100, 400, "first flush");
    flush_case(2, 16, 400, "second flush");
    figure("tail_ns", tail_ns);
    pcs.add_packet(2, 40);
    pcs.add_packet(2, 24);
    pcs.add_packet(5, 64);
    drain();

    // a short flush interval, and no flush inside a packet
    configure(REG_FLUSH, 32'h0000_0028);
    core_cycles(int'(flush_high) + 40);
    tail_ns = 0.0;
    for (int k = 0; k < 4; k++)
      flush_case(11, 24, 90, "short flush");
    figure("short_flush_tail_ns", tail_ns);

    // Packets of one to three words from segment 5, 6 or 7, whose four claimed segments reach
    // into the next line while their data does not. The flush after each must close the line
    // of the reservation, which holds the descriptor, and the channel's next packet must start
    // one line further on.
    for (int k = 0; k < 14; k++)
      flush_case(crossing_channel[k], crossing_bytes[k], 90, "reservation crossing");
    pcs.burst_words = 16;
    pcs.add_packet(13, 300);
    while (pcs.sent_words[13] < 16)
      core_cycles(1);
    pcs.hold_mask[13] = 1;
    core_cycles(150);
    pcs.hold_mask[13] = 0;
    drain();
    if (packets[pcs.last_id[13]].result != 0)
      fail("packet paused for longer than the flush interval not delivered intact");
    check_counters();
  endtask

  // a packet of channel c held open after its first burst of 16 words
  task automatic open_and_hold(int c, int bytes);
    int guard;
    pcs.add_packet(c, bytes);
    guard = 0;
    while ((pcs.queue_bytes[c].size() != 0 || !pcs.busy[c] || pcs.sent_words[c] < 16) && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    pcs.hold_mask[c] = 1;
    if (pcs.sent_words[c] != 16)
      fail($sformatf("channel %0d sent %0d words before it was held, expected 16", c, pcs.sent_words[c]));
  endtask

  task automatic wait_sent(int c);
    int guard;
    guard = 0;
    while ((pcs.busy[c] || pcs.queue_bytes[c].size() != 0) && guard < 4000) begin
      core_cycles(1);
      guard++;
    end
    if (pcs.busy[c])
      fail($sformatf("channel %0d never finished its packet", c));
  endtask

  task automatic run_disabled_channel();
    int mark;
    int ids [$];

    // channel 6 disabled with a packet open, then a continuation burst of it, while the other
    // fifteen channels run at full rate
    pcs.burst_words = 16;
    fill_all(1, 64, 64);
    pcs.fill[6] = 0;
    core_cycles(200);
    mark = packet_count;
    open_and_hold(6, 400);
    configure(REG_CHAN + 6, 32'h001c_2430);
    pcs.hold_mask[6] = 0;
    wait_sent(6);
    core_cycles(100);
    drain();
    if (packets_since(mark, 6, ids) != 1)
      fail($sformatf("continuation case: %0d packets of channel 6, expected 1", ids.size()));
    else
      expect_result(ids[0], 1, 128, "continuation burst of a disabled channel");

    // the same with a start of packet, which is discarded
    configure(REG_CHAN + 6, 32'h801c_2430);
    fill_all(1, 64, 64);
    pcs.fill[6] = 0;
    core_cycles(200);
    mark = packet_count;
    open_and_hold(6, 400);
    configure(REG_CHAN + 6, 32'h001c_2430);
    pcs.busy[6] = 0;
    pcs.add_packet(6, 64);
    pcs.hold_mask[6] = 0;
    wait_sent(6);
    core_cycles(100);
    drain();
    if (packets_since(mark, 6, ids) != 1)
      fail($sformatf("start case: %0d packets of channel 6, expected 1", ids.size()));
    else
      expect_result(ids[0], 1, 128, "start of packet on a disabled channel");
    if (discarded_starts[6] != 1)
      fail($sformatf("start case: %0d starts of channel 6 discarded, expected 1", discarded_starts[6]));

    // enabled again, channel 6 carries whole packets
    configure(REG_CHAN + 6, 32'h801c_2430);
    mark = packet_count;
    pcs.add_packet(6, 200);
    pcs.add_packet(6, 64);
    wait_sent(6);
    drain();
    if (packets_since(mark, 6, ids) != 2) begin
      fail($sformatf("enabled again: %0d packets of channel 6, expected 2", ids.size()));
    end else begin
      expect_result(ids[0], 0, 200, "channel 6 enabled again, first packet");
      expect_result(ids[1], 0, 64, "channel 6 enabled again, second packet");
    end
    check_counters();
  endtask

  task automatic run_idle_align();
    int mark;
    int open_count;
    int closed_count;

    // alignment lost in one cycle without pcs_valid while packets of every channel are open
    pcs.burst_words = 16;
    fill_all(1, 64, 64);
    pcs.short_percent = 0;
    core_cycles(600);
    mark = packet_count;
    open_count = 0;
    for (int c = 0; c < channel_count; c++)
      open_count += pcs.open[c];
    pcs.send_gap(2, 1);
    pcs.send_gap(1, 0);
    pcs.send_gap(12, 1);
    while (pcs.raw.size() != 0)
      core_cycles(1);
    if (align_losses != 1)
      fail($sformatf("%0d alignment losses in the model after the idle loss, expected 1", align_losses));
    core_cycles(600);
    drain();
    closed_count = 0;
    for (int id = 0; id < mark; id++)
      if (packets[id].epoch == epoch && packets[id].result == 1)
        closed_count++;
    note($sformatf("idle loss: %0d packets open, %0d closed with error", open_count, closed_count));
    if (open_count < 8 || closed_count < open_count)
      fail($sformatf("idle loss: %0d packets open and %0d closed with error", open_count, closed_count));

    // a loss that begins and ends inside a gap of 20 cycles
    fill_all(1, 64, 64);
    core_cycles(600);
    pcs.send_gap(3, 1);
    pcs.send_gap(8, 0);
    pcs.send_gap(9, 1);
    core_cycles(600);
    drain();
    check_counters();
    ring_recount();
  endtask

  // lines in use of one ungranted channel against its thresholds, after each packet
  task automatic exact_xoff(int c, int count, int bytes, int spacing);
    for (int k = 0; k < count; k++) begin
      pcs.add_packet(c, bytes);
      core_cycles(spacing);
      if (xoff[c] !== (pcs.lines_held(c) >= cfg_xoff[c]))
        fail($sformatf("xoff[%0d] is %b with %0d lines in use, xoff %0d and xon %0d", c, xoff[c], pcs.lines_held(c), cfg_xoff[c], cfg_xon[c]));
    end
  endtask

  task automatic line_cap_case(int c, string what);
    int ids [$];
    int mark;
    mark = packet_count;
    pcs.add_packet(c, 16);
    pcs.add_packet(c, 16);
    pcs.add_packet(c, 160);
    pcs.add_packet(c, 16);
    wait_sent(c);
    core_cycles(60);
    if (packets_since(mark, c, ids) != 4)
      fail($sformatf("%s: %0d packets of channel %0d started, expected 4", what, ids.size(), c));
  endtask

  task automatic run_register_clamps();
    int ids [$];
    int marks [2];
    int clamp_channel [2] = '{8, 10};
    int clamp_cap [2] = '{2, 0};
    int clamp_bytes [2] = '{128, 112};
    int free_now;
    int free_lag;
    int guard;
    bit raised;

    // channel xoff below xon: setting wins, so xoff follows the lines in use against xoff alone
    configure(REG_CHAN + 5, 32'h8006_0330);
    sw.grant_mask[5] = 0;
    watch_channel = 5;
    watch_xoff = 1;
    xoff_rises = 0;
    xoff_falls = 0;
    fork
      xoff_watch();
    join_none
    exact_xoff(5, 7, 64, 12);
    if (xoff[5] !== 1'b1)
      fail("xoff[5] low with the channel above its xoff");
    sw.grant_mask[5] = 1;
    drain();
    watch_xoff = 0;
    core_cycles(2);
    if (xoff_rises == 0 || xoff_falls == 0)
      fail($sformatf("xoff[5] rose %0d and fell %0d times, expected once each", xoff_rises, xoff_falls));
    if (xoff !== '0)
      fail($sformatf("xoff %h after the drain, every channel below its xoff", xoff));
    configure(REG_CHAN + 5, register_reset(REG_CHAN + 5));

    // pool xoff above pool xon: all bits rise once the free list is below pool_xoff
    configure(REG_POOL, 32'h0000_285a);
    sw.granting = 0;
    raised = 0;
    for (int k = 0; k < 12; k++) begin
      pcs.add_packet(4, 64);
      for (int w = 0; w < 12; w++) begin
        core_cycles(1);
        free_now = LINES - 2 * (channel_count - 1) - pcs.lines_held(4);
        free_lag = LINES - 2 * (channel_count - 1) - pcs.lines_held_before(4, 12);
        if (xoff === '1 && !raised) begin
          raised = 1;
          if (free_now >= cfg_pool_xoff + 1)
            fail($sformatf("pool xoff raised with at least %0d lines free, pool_xoff %0d", free_now, cfg_pool_xoff));
        end
        if (xoff !== '1 && free_lag <= cfg_pool_xoff - 2)
          fail($sformatf("xoff %h with at most %0d lines free, pool_xoff %0d and pool_xon %0d", xoff, free_lag, cfg_pool_xoff, cfg_pool_xon));
      end
    end
    if (!raised)
      fail("pool xoff never raised below pool_xoff");
    sw.granting = 1;
    drain();
    core_cycles(4);
    if (xoff !== '0)
      fail($sformatf("xoff %h with the free list full again", xoff));

    // pool_xon above the 96 lines the free list can reach is taken as 96
    start();
    configure(REG_POOL, 32'h0000_7850);
    sw.granting = 0;
    pcs.honor_xoff = 1;
    fill_all(3, 256, 256);
    guard = 0;
    while (xoff !== '1 && guard < 3000) begin
      core_cycles(1);
      guard++;
    end
    if (xoff !== '1)
      fail("pool xoff never raised below pool_xoff 80");
    pcs.stop();
    sw.granting = 1;
    guard = 0;
    while (xoff === '1 && guard < 3000) begin
      core_cycles(1);
      guard++;
    end
    if (xoff === '1)
      fail("pool xoff not released once grants resumed, with pool_xon written as 120");
    drain();
    if (xoff !== '0)
      fail($sformatf("xoff %h with 96 lines free and pool_xon written as 120", xoff));
    pcs.honor_xoff = 0;

    // line caps written as 2 and 0 act as 3: the third packet is truncated at the end of a
    // third line, and the fourth finds no line
    lossy_mode = 1;
    for (int k = 0; k < 2; k++) begin
      configure(REG_CHAN + clamp_channel[k], 32'h801c_2400 | 32'(clamp_cap[k]));
      sw.grant_mask[clamp_channel[k]] = 0;
      marks[k] = packet_count;
      line_cap_case(clamp_channel[k], $sformatf("line cap %0d", clamp_cap[k]));
    end
    lossy_mode = 0;
    sw.grant_mask = '1;
    drain();
    for (int k = 0; k < 2; k++) begin
      if (packets_since(marks[k], clamp_channel[k], ids) < 4)
        continue;
      expect_result(ids[0], 0, 16, $sformatf("line cap %0d, first end", clamp_cap[k]));
      expect_result(ids[1], 0, 16, $sformatf("line cap %0d, second end", clamp_cap[k]));
      expect_result(ids[2], 2, clamp_bytes[k], $sformatf("line cap %0d, packet truncated at the third line", clamp_cap[k]));
      expect_result(ids[3], VANISHED, 0, $sformatf("line cap %0d, packet without a line", clamp_cap[k]));
      refused_starts[clamp_channel[k]]++;
    end
    exact_truncations = 1;
    check_counters();
  endtask

  // Each run is a process of its own, which keeps every compiled process small.
  int run_index = 0;
  bit run_done = 0;

  initial begin
    wait (run_index == 1);
    run_workload();
    run_done = 1;
  end

  initial begin
    wait (run_index == 2);
    run_channels();
    run_done = 1;
  end

  initial begin
    wait (run_index == 3);
    run_in_step();
    run_done = 1;
  end

  initial begin
    wait (run_index == 4);
    run_short_mix();
    run_done = 1;
  end

  initial begin
    wait (run_index == 5);
    run_line_ends();
    run_done = 1;
  end

  initial begin
    wait (run_index == 6);
    run_bank_overflow();
    run_done = 1;
  end

  initial begin
    wait (run_index == 7);
    run_queue_full();
    run_done = 1;
  end

  initial begin
    wait (run_index == 8);
    run_align_crc();
    run_done = 1;
  end

  initial begin
    wait (run_index == 9);
    run_reset(1);
    run_done = 1;
  end

  initial begin
    wait (run_index == 10);
    run_reset(0);
    run_done = 1;
  end

  initial begin
    wait (run_index == 11);
    run_ring();
    run_done = 1;
  end

  initial begin
    wait (run_index == 12);
    run_flush();
    run_done = 1;
  end

  initial begin
    wait (run_index == 13);
    run_disabled_channel();
    run_done = 1;
  end

  initial begin
    wait (run_index == 14);
    run_idle_align();
    run_done = 1;
  end

  initial begin
    wait (run_index == 15);
    run_register_clamps();
    run_done = 1;
  end

  // main

  string names [$];
  string name;

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    initialize();
    seed_random(seed);
    config_defaults();
    clear_results();
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test, watchdog_ns));
      end
    join_none
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns", test, seed, core_period));

    // several tests separated by commas run in turn, each from a reset of all three domains
    names.delete();
    name = "";
    for (int k = 0; k <= test.len(); k++)
      if (k == test.len() || test[k] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test[k])};
      end
    foreach (names[n]) begin
      start();
      case (names[n])
        "workload": run_index = 1;
        "channels": run_index = 2;
        "in_step": run_index = 3;
        "short_mix": run_index = 4;
        "line_ends": run_index = 5;
        "bank_overflow": run_index = 6;
        "queue_full": run_index = 7;
        "align_crc": run_index = 8;
        "reset_core": run_index = 9;
        "reset_sw": run_index = 10;
        "ring": run_index = 11;
        "flush": run_index = 12;
        "disabled_channel": run_index = 13;
        "idle_align": run_index = 14;
        "register_clamps": run_index = 15;
        "short_packets": run_index = short_packets.RUN;
        default: fail($sformatf("unknown test %s", names[n]));
      endcase
      wait (run_done);
      run_done = 0;
      run_index = 0;
    end
    if (sw.aborts_missing() != 0)
      fail("aborted descriptors missing at the end");
    figure("deq_latency_cycles", real'(sw.max_latency));
    note($sformatf("%0d packets, %0d line responses, %0d descriptors, %0d aborted, %0d empty grants, %0d ring frames",
                   packet_count, sw.line_responses, sw.descriptors, sw.aborts, sw.idle_answers, ring.frames_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
