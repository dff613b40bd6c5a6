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

  // Every channel's next packet at segment 0 of a line that holds no end. A cycle of idle words
  // after each packet keeps the bank queues from overflowing.
  task automatic fresh_lines();
    int words;
    for (int c = 0; c < channel_count; c++) begin
      words = 8 + (8 - c % 8) % 8;
      short_packets.burst(c, 1);
      short_packets.expect_packet(c, 0, 8 * words, "packet up to a line end");
      short_packets.data(c, words);
      short_packets.idle(4'b1000);
      short_packets.pad();
      repeat (cycle_words)
        short_packets.idle();
    end
    short_packets.send();
    short_packets.settle();
  endtask

  // From segment 0 of a fresh line, a 5-word packet and a packet of one to three words left open
  // at segment 5, whose claim reaches into the next line. Its close is the first end there.
  function automatic void open_across(int c);
    int words;
    words = 1 + c % 3;
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 40 - c % 4, "5-word packet before an open one");
    short_packets.data(c, 5);
    short_packets.burst(c, 1, {1'b1, 3'((40 - c % 4) % 8)});
    short_packets.expect_packet(c, 1, 8 * words, "open packet closed in a line without an end");
    short_packets.data(c, words);
    repeat (4 - words)
      short_packets.idle();
  endfunction

  // With POOL at 96 and 96, xoff stays low only while every line but the two of each channel
  // is back in the free list.
  task automatic check_free_list(string what);
    bit quiet;
    quiet = pcs.xoff_quiet;
    pcs.xoff_quiet = 0;
    configure(REG_POOL, 32'h0000_6060);
    core_cycles(8);
    if (xoff !== '0)
      fail($sformatf("%s: xoff %h with pool_xoff 96 after the drain, lines missing from the free list", what, xoff));
    configure(REG_POOL, register_reset(REG_POOL));
    pcs.xoff_quiet = quiet;
  endtask

  // expectations of directed packets that are judged by the scoreboard alone
  function automatic void forget_expected();
    short_packets.expect_serial.delete();
    short_packets.expect_channels.delete();
    short_packets.expect_status.delete();
    short_packets.expect_length.delete();
    short_packets.expect_what.delete();
  endfunction

  // legal traffic after a directed case, then the free list and exact counters
  task automatic traffic_after(string what);
    fill_all(1, 64, 64);
    core_cycles(600);
    drain();
    check_free_list(what);
    exact_truncations = 1;
    check_counters();
  endtask

  task automatic run_align_slot1();
    int mark;
    int words;
    int bytes;

    // Each channel ends a packet at segment 3 of a fresh line and leaves a one-word packet open
    // at segment 4, so every close of the alignment loss is the second end of its line.
    pcs.xoff_quiet = 1;
    mark = packet_count;
    fresh_lines();
    for (int c = 0; c < channel_count; c++) begin
      words = 1 + c % 4;
      bytes = 8 * words - c % 3;
      short_packets.burst(c, 1);
      short_packets.expect_packet(c, 0, bytes, "packet ending at segment 3");
      short_packets.data(c, words);
      if (words < 4) begin
        short_packets.idle({1'b1, 3'(bytes % 8)});
        repeat (3 - words)
          short_packets.idle();
        short_packets.burst(c, 1);
      end else begin
        short_packets.burst(c, 1, {1'b1, 3'(bytes % 8)});
      end
      short_packets.expect_packet(c, 1, 8, "one-word packet at segment 4 closed by the alignment loss");
      short_packets.data(c, 1);
      repeat (3)
        short_packets.idle();
    end
    short_packets.pad();
    short_packets.send();
    pcs.send_idle(40, 0);
    drain();
    short_packets.check_expected(mark);
    traffic_after("slot 1 close-out");
  endtask

  task automatic run_align_slot0();
    int mark;
    int words;

    // channels 0 to 7 leave a packet open whose close is the first end of its line
    pcs.xoff_quiet = 1;
    mark = packet_count;
    fresh_lines();
    for (int c = 0; c < 8; c++)
      open_across(c);
    short_packets.pad();

    // channels 8 to 15 open a packet that ends at segment 7 in the burst below
    for (int c = 8; c < channel_count; c++) begin
      short_packets.burst(c, 1);
      short_packets.expect_packet(c, 0, 64, "packet ending at segment 7");
      short_packets.data(c, 7 - c % 4);
    end
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    core_cycles(30);

    // Three first ends per channel in 16 words load D0 with about eight descriptors, and the
    // alignment loss follows at once.
    for (int c = 8; c < channel_count; c++) begin
      words = 1 + c % 4;
      short_packets.burst(c, 0, c == 8 ? 4'b0000 : 4'b1000);
      short_packets.data(c, words);
      if (words < 4) begin
        short_packets.idle(4'b1000);
        repeat (3 - words)
          short_packets.idle();
        short_packets.burst(c, 1);
      end else begin
        short_packets.burst(c, 1, 4'b1000);
      end
      short_packets.expect_packet(c, 0, 32, "4-word packet from segment 0");
      short_packets.data(c, 4);
      short_packets.burst(c, 1, 4'b1000);
      short_packets.expect_packet(c, 0, 40, "5-word packet ending in the next line");
      short_packets.data(c, 5);
    end
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    pcs.send_idle(40, 0);
    drain();
    short_packets.check_expected(mark);
    traffic_after("slot 0 close-out");
  endtask

  // A reset of one domain during the close-out of sixteen open packets, while the link runs at
  // full rate, so that a PCS word, a grant or a ring frame falls in the first cycle after the
  // reset. The read side's reset reaches the write side's queue state through the reset
  // handshake about five cycles later, so it is asserted with the loss.
  task automatic closeout_reset(int domain);
    int guard;
    if (domain != 0)
      start();
    fresh_lines();
    for (int c = 0; c < channel_count; c++)
      open_across(c);
    short_packets.pad();
    short_packets.send();
    pcs.burst_words = 16;
    fill_all(1, 64, 64);
    pcs.aligned_low = domain == 2 ? 40 : 6;
    guard = 0;
    while (pcs_aligned !== 1'b0 && guard < 400) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(domain == 1 ? 0 : 3);
    case (domain)
      0: begin
        pulse(1, 8.0 * core_period, 3);
        wait_accept();
      end
      1: begin
        pulse(0, 3.7, 10);
        wait_accept();
      end
      default: begin
        note("ring reset");
        ring_rst_n = 0;
        ring.note_reset();
        ring_cycles(4);
        @(negedge ring_clk);
        #0.2;
        ring_rst_n = 1;
        ring.note_release();
        for (int k = 0; k < 4; k++)
          ring.read(REG_ALIGN);
        ring.settle();
        ring_cycles(42);
        config_defaults();
      end
    endcase
    core_cycles(600);
    drain();
    forget_expected();

    // the write side kept its state through the ring reset, so every count is exact once the
    // counter copy is renewed
    if (domain == 2) begin
      check_free_list("ring reset in the close-out");
      ring_cycles(205);
      exact_truncations = 1;
    end
    check_counters();
  endtask

  task automatic run_align_resets();
    closeout_reset(0);
    closeout_reset(1);
    closeout_reset(2);
  endtask

  // Channel 6 is disabled with a packet open whose claim reaches into a fresh line. The fifteen
  // other channels then load D0 as far as the packet rules allow, to 15 of its 17 entries, and
  // the burst of channel 6 at the end adds its error close.
  task automatic run_disabled_full();
    int mark;
    int first;
    int words;
    int disabled = 6;

    mark = packet_count;
    for (int c = 0; c < channel_count; c++) begin
      if (c == disabled) begin
        short_packets.burst(c, 1);
        short_packets.expect_packet(c, 1, 8, "packet closed by a burst of its disabled channel");
        short_packets.data(c, 1);
        repeat (3)
          short_packets.idle();
        continue;
      end
      first = 1 + c % 4;
      words = 8 + (16 - first - c % 8) % 8;
      short_packets.burst(c, 1);
      short_packets.expect_packet(c, 0, 8 * (words + first), "packet ending at segment 7");
      short_packets.data(c, words);
    end
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    configure(REG_CHAN + disabled, 32'h001c_2430);

    // each enabled channel ends its open packet, a 4-word and a 5-word packet, all first ends
    for (int c = 0; c < channel_count; c++) begin
      if (c == disabled)
        continue;
      first = 1 + c % 4;
      short_packets.burst(c, 0, c == 0 ? 4'b0000 : 4'b1000);
      short_packets.data(c, first);
      if (first < 4) begin
        short_packets.idle(4'b1000);
        repeat (3 - first)
          short_packets.idle();
        short_packets.burst(c, 1);
      end else begin
        short_packets.burst(c, 1, 4'b1000);
      end
      short_packets.expect_packet(c, 0, 32, "4-word packet from segment 0");
      short_packets.data(c, 4);
      short_packets.burst(c, 1, 4'b1000);
      short_packets.expect_packet(c, 0, 40, "5-word packet ending in the next line");
      short_packets.data(c, 5);
    end
    short_packets.burst(disabled, 0, 4'b1000);
    short_packets.data(disabled, 2);
    repeat (3)
      short_packets.idle();
    short_packets.pad();
    short_packets.send();
    drain();
    short_packets.check_expected(mark);
    configure(REG_CHAN + disabled, 32'h801c_2430);
    traffic_after("disabled channel with D0 loaded");
  endtask

  // Outside the packet rules: every channel holds a packet open over a whole fresh line, and a
  // run of starts then closes each with error while its burst control word ends the packet of
  // the burst before, so D0 takes about three descriptors a cycle. A refused start may write no
  // byte and must count in TRNC; every other packet must get its own descriptor.
  task automatic run_open_starts();
    int mark;
    pcs.xoff_quiet = 1;
    fresh_lines();
    for (int c = 0; c < channel_count; c++) begin
      short_packets.burst(c, 1);
      short_packets.data(c, 8);
    end
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    core_cycles(30);
    lossy_mode = 1;
    mark = packet_count;
    for (int c = 0; c < channel_count; c++) begin
      short_packets.burst(c, 1, c == 0 ? 4'b0000 : 4'b1000);
      short_packets.data(c, 4);
    end
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    lossy_mode = 0;
    drain();
    forget_expected();
    for (int id = mark - channel_count; id < packet_count; id++) begin
      if (id < mark)
        expect_result(id, 1, 64, "packet closed by a start on its channel");
      else if (packets[id].result == VANISHED)
        refused_starts[packets[id].channel]++;
      else if (packets[id].result != 2)
        expect_result(id, 0, 32, "packet started on a channel with a packet open");
    end
    traffic_after("run of starts on open channels");
  endtask

  // A three-end cycle moves channel c past two lines, and the close of the second is owed to
  // the next pass. That pass starts a packet at segment 6 of the line after them, whose claim
  // needs the line taken in the same pass. The channel is never granted, so seven lines are in
  // use when the pass comes, counting the one taken in the three-end cycle. The new line counts
  // as held only when that is at least three below the cap, so at a cap of 8, one line before
  // the channel reaches it, the packet is refused, and at 10 it is taken whole.
  task automatic owed_close_case(int c, int cap);
    bit held;
    string what;
    held = 7 + 3 <= cap;
    what = $sformatf("start at segment 6 in the pass with a close owed, 7 lines in use and a cap of %0d, %s", cap,
                     held ? "must be taken whole" : "must be refused with no descriptor and counted in TRNC");
    configure(REG_CHAN + c, 32'h801c_2400 | 32'(cap));
    sw.grant_mask[c] = 0;
    lossy_mode = !held;

    // four whole lines
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 256, "packet over four lines");
    short_packets.data(c, 32);
    short_packets.idle(4'b1000);
    short_packets.pad();
    repeat (cycle_words)
      short_packets.idle();

    // a packet at segment 0 and one left open over segments 4 to 7
    repeat (3)
      short_packets.idle();
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 21, "packet at segment 0");
    short_packets.data(c, 3);
    short_packets.idle(4'b1101);
    repeat (3)
      short_packets.idle();
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 32, "packet open at the end of its line");
    short_packets.data(c, 4);

    // three ends, the first closing the line and the last filling the next one
    short_packets.burst(c, 1, 4'b1000);
    short_packets.expect_packet(c, 0, 19, "second of three ends");
    short_packets.data(c, 3);
    short_packets.idle(4'b1011);
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 6, "third of three ends, filling the next line");
    short_packets.data(c, 1);
    short_packets.idle(4'b1110);
    repeat (cycle_words)
      short_packets.idle();

    // pass with the close owed
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 48, "first packet of the pass with a close owed");
    short_packets.data(c, 6);
    short_packets.burst(c, 1, 4'b1000);
    short_packets.expect_packet(c, held ? 0 : VANISHED, held ? 7 : 0, what);
    short_packets.data(c, 1);
    short_packets.idle(4'b1111);
    short_packets.pad();
    repeat (cycle_words)
      short_packets.idle();
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 16, "packet after the pass with a close owed");
    short_packets.data(c, 2);
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    lossy_mode = 0;
    if (!held)
      refused_starts[c]++;
    core_cycles(20);
    sw.grant_mask[c] = 1;
  endtask

  task automatic run_owed_close_cap();
    int mark;
    mark = packet_count;
    owed_close_case(0, 8);
    owed_close_case(8, 10);
    drain();
    short_packets.check_expected(mark);
    configure(REG_CHAN + 0, register_reset(REG_CHAN + 0));
    configure(REG_CHAN + 8, register_reset(REG_CHAN + 8));
    traffic_after("close owed near the line cap");
  endtask

  // Channel 8, with a cap of 127 and no grants, takes all 96 free lines. Channels 0 and 1 then
  // fill their current lines and move on with no ahead line. Three lines read back give the
  // spares for a grant by a fragment but not the four that the maintenance slot needs, so a
  // line is taken only in the cycle of each channel's next burst. In that cycle a word of
  // channel 0 crosses into it and a start of channel 1 at segment 5 claims it. With a spare
  // ready and 2 of 48 lines in use the line counts as held, so neither packet may be cut.
  task automatic run_same_cycle_line();
    int mark;
    int filler = 8;
    sw.granting = 0;
    configure(REG_CHAN + filler, 32'h801c_247f);
    mark = packet_count;
    for (int k = 0; k < 12; k++) begin
      short_packets.burst(filler, 1);
      short_packets.expect_packet(filler, 0, 512, "packet taking free lines");
      short_packets.data(filler, 64);
      short_packets.idle(4'b1000);
    end
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    core_cycles(20);

    // current lines filled with the free list empty
    lossy_mode = 1;
    short_packets.burst(0, 1);
    short_packets.expect_packet(0, 0, 64, "packet filling the current line");
    short_packets.data(0, 8);
    short_packets.idle(4'b1000);
    repeat (3)
      short_packets.idle();
    short_packets.burst(1, 1);
    short_packets.expect_packet(1, 0, 56, "packet filling the current line");
    short_packets.data(1, 7);
    short_packets.idle(4'b1000);
    short_packets.burst(0, 1);
    short_packets.expect_packet(0, 0, 69,
      "word crossing into a line taken in its own cycle, with a spare line ready and 2 of 48 lines in use, must not truncate");
    short_packets.data(0, 4);
    short_packets.idle();
    short_packets.burst(1, 1);
    short_packets.expect_packet(1, 0, 40, "packet up to segment 4");
    short_packets.data(1, 5);
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    short_packets.settle();

    // three grants of the filler, each answered with a line
    for (int k = 0; k < 3; k++) begin
      sw.probe(filler, 3);
      wait (sw.probe_channel < 0);
    end
    core_cycles(40);

    // the bursts that need the line taken in their cycle
    short_packets.burst(0, 0);
    short_packets.data(0, 5);
    short_packets.idle(4'b1101);
    short_packets.pad();
    repeat (2 * cycle_words)
      short_packets.idle();
    short_packets.burst(1, 1);
    short_packets.expect_packet(1, 0, 24,
      "start at segment 5 claiming a line taken in its own cycle, with a spare line ready and 2 of 48 lines in use, must not be refused");
    short_packets.data(1, 3);
    short_packets.idle(4'b1000);
    short_packets.pad();
    repeat (cycle_words)
      short_packets.idle();
    short_packets.burst(1, 1);
    short_packets.expect_packet(1, 0, 16, "packet after the start at segment 5");
    short_packets.data(1, 2);
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    lossy_mode = 0;
    sw.granting = 1;
    drain();
    short_packets.check_expected(mark);
    configure(REG_CHAN + filler, register_reset(REG_CHAN + filler));
    traffic_after("line taken in the cycle of a channel without an ahead line");
  endtask

  // Channel 8, with a cap of 127 and no grants, takes every free line. Channels 0 to 11 but 8
  // then end a packet in their ahead lines with no line after them, so after the flush interval
  // every flush waits for a line. Twenty-four lines read back go to the waiting channels through
  // the maintenance slot, one a cycle and lowest first. While the channels below 11 are served,
  // channel 11 starts a packet as the first burst control word of a cycle with three words in
  // it, so the line after the flushed one is taken in the same cycle and the packet starts at its
  // segment 3. The start comes 16 cycles after the first grant, near the middle of the cycles in
  // which a spare line is ready and channel 11 still waits.
  task automatic run_waiting_flush();
    int mark;
    int filler = 8;
    int c = 11;
    sw.granting = 0;
    configure(REG_CHAN + filler, 32'h801c_247f);
    mark = packet_count;
    for (int k = 0; k < 12; k++) begin
      short_packets.burst(filler, 1);
      short_packets.expect_packet(filler, 0, 512, "packet taking free lines");
      short_packets.data(filler, 64);
      short_packets.idle(4'b1000);
    end
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    core_cycles(20);

    // packet ends in ahead lines with the free list empty
    for (int k = 0; k <= c; k++)
      if (k != filler) begin
        short_packets.burst(k, 1);
        short_packets.expect_packet(k, 0, 64, "packet ending in the ahead line with the free list empty");
        short_packets.data(k, 8);
        short_packets.idle(4'b1000);
        short_packets.pad();
      end
    short_packets.send();
    short_packets.settle();
    core_cycles(cfg_flush + 40);

    // lines read back, and the start while they are handed out
    sw.probe(filler, 3);
    repeat (16 * cycle_words + 4)
      short_packets.idle();
    short_packets.burst(c, 1);
    short_packets.expect_packet(c, 0, 32,
      "start at segment 3 of a line taken in its own cycle after a flush that waited for it, each word in its own segment");
    short_packets.data(c, 4);
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    wait (sw.probe_channel < 0);
    for (int k = 1; k < 24; k++) begin
      sw.probe(filler, 3);
      wait (sw.probe_channel < 0);
    end
    short_packets.settle();
    sw.granting = 1;
    drain();
    short_packets.check_expected(mark);
    configure(REG_CHAN + filler, register_reset(REG_CHAN + filler));
    traffic_after("flushes waiting for a line");
  endtask

  // Channel 0 passes two lines in one cycle, so the close of the second is owed to its next
  // pass, and the line after them holds the end of packet Y. That line must still be flushed
  // once the channel idles. With next_burst the owed close is taken by a burst of the channel in
  // the next cycle that starts no packet, else by the maintenance slot.
  task automatic two_lines_case(bit next_burst);
    int mark;
    int ids [$];
    real wait_ns;
    string what;
    if (next_burst)
      what = "close owed to a burst that starts no packet";
    else
      what = "close owed to the maintenance slot";
    pcs.xoff_quiet = 1;
    mark = packet_count;

    // pointer at segment 1 of the line after the packet's first
    short_packets.burst(0, 1);
    short_packets.expect_packet(0, 0, 72, "9-word packet from segment 0");
    short_packets.data(0, 9);
    short_packets.idle(4'b1000);
    short_packets.pad();
    repeat (cycle_words)
      short_packets.idle();

    // X over segments 1 to 7 and 8 to 12, Y at segment 13 claiming the line after
    short_packets.burst(0, 1);
    short_packets.expect_packet(0, 0, 96, "packet X ending in the cycle that passes two lines");
    short_packets.data(0, 12);
    short_packets.burst(0, 1, 4'b1000);
    short_packets.expect_packet(0, 0, 4, {"packet Y, ", what});
    short_packets.data(0, 1);
    short_packets.idle(4'b1100);
    if (next_burst) begin
      short_packets.idle();
      short_packets.idle();
      short_packets.burst(0, 0);
      short_packets.data(0, 1);
    end
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    core_cycles(cfg_flush + 80);

    if (packets_since(mark, 0, ids) != 3) begin
      fail($sformatf("%s: %0d packets of channel 0 started, expected 3", what, ids.size()));
    end else if (packets[ids[2]].result != 0) begin
      fail($sformatf("%s: the line that holds the end of packet Y is not flushed %0d cycles after the end, deq_ready %h",
                     what, cfg_flush + 80, deq_ready));
    end else begin
      wait_ns = packets[ids[2]].delivered_ns - packets[ids[2]].end_ns;
      if (wait_ns < (cfg_flush - 4) * core_period || wait_ns > (cfg_flush + 60) * core_period)
        fail($sformatf("%s: packet Y delivered %0.1f ns after its end, flush interval %0d cycles", what, wait_ns, cfg_flush));
    end
    drain();
    short_packets.check_expected(mark);
  endtask

  task automatic run_flush_two_lines();
    two_lines_case(0);
    check_counters();
    start();
    two_lines_case(1);
    check_counters();
  endtask

  // Every channel with a long packet open past its first line, which the switch has read.
  task automatic open_everywhere();
    int guard;
    bit held;
    pcs.burst_words = 16;
    for (int c = 0; c < channel_count; c++)
      pcs.add_packet(c, 400);
    held = 0;
    guard = 0;
    while (!held && guard < 2000) begin
      core_cycles(1);
      guard++;
      held = 1;
      for (int c = 0; c < channel_count; c++) begin
        if (pcs.busy[c] && pcs.sent_words[c] >= 16)
          pcs.hold_mask[c] = 1;
        held = held && pcs.hold_mask[c];
      end
    end
    for (int c = 0; c < channel_count; c++)
      if (pcs.sent_words[c] != 16)
        fail($sformatf("channel %0d sent %0d words before it was held, expected 16", c, pcs.sent_words[c]));
    guard = 0;
    while ((deq_ready !== '0 || sw.outstanding() || sw.line_count[15] == 0) && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    for (int c = 0; c < channel_count; c++)
      if (sw.line_count[c] == 0)
        fail($sformatf("channel %0d: first line of its open packet not read", c));
  endtask

  // core_rst_n low for width, as a reset of the write side alone
  task automatic core_pin(real width, bit tell_switch);
    core_rst_n = 0;
    pcs.core_reset = 1;
    pcs.core_reset_cycle = pcs.cycle;
    pcs.note_reset(1);
    if (tell_switch)
      sw.note_reset(1, 0);
    else
      sw.ts_base_known = 0;
    #(width);
    core_rst_n = 1;
    pcs.core_reset = 0;
  endtask

  // After a write side reset every channel owes an aborted descriptor. Channel c is then granted
  // at an edge that a second write side reset precedes by first + 0.05c ns. The abort must be
  // given, or be owed again once the second reset's handshake is over.
  task automatic abort_sweep(real first);
    real offset;
    int guard;
    open_everywhere();
    sw.granting = 0;
    pulse(1, 1.0, 0);
    wait_accept();
    guard = 0;
    while ((sw.switch_pending || deq_ready !== '1) && guard < 200) begin
      core_cycles(1);
      guard++;
    end
    if (deq_ready !== '1)
      fail($sformatf("deq_ready %h after a write side reset with a packet open on every channel, expected ffff", deq_ready));
    for (int c = 0; c < channel_count; c++)
      if (sw.abort_state[c] != ABORT_MUST)
        fail($sformatf("channel %0d: the switch model expects no aborted descriptor", c));

    for (int c = 0; c < channel_count; c++) begin
      offset = first + 0.05 * c;
      @(negedge sw_clk);

      // grant sampled 2.8 ns after this falling edge
      fork
        begin
          #(2.8 - offset);
          core_pin(1.0, 0);
        end
        begin
          #1.7;
          sw.probe(c, sw.ANSWER_NONE_OR_ABORT);
        end
      join
      wait_accept();
      repeat (8)
        @(negedge sw_clk);
      if (sw.abort_state[c] == ABORT_SEEN) begin
        if (deq_ready[c] !== 1'b0)
          fail($sformatf("channel %0d: deq_ready still 1 after its aborted descriptor, second reset %0.2f ns before the grant", c, offset));
        continue;
      end
      if (deq_ready[c] !== 1'b1) begin
        fail($sformatf("channel %0d: grant %0.2f ns after a second write side reset fell got no aborted descriptor, and deq_ready[%0d] is 0 once the reset is over",
                       c, offset, c));
        continue;
      end
      sw.probe(c, sw.ANSWER_IF_READY);
      repeat (8)
        @(negedge sw_clk);
      if (sw.abort_state[c] != ABORT_SEEN)
        fail($sformatf("channel %0d: owed aborted descriptor not given after a second reset %0.2f ns before a grant", c, offset));
    end
    sw.granting = 1;
    drain();
    if (sw.aborts_missing() != 0)
      fail($sformatf("%0d channels never received their aborted descriptor", sw.aborts_missing()));
  endtask

  task automatic run_abort_second_reset();
    int missing;
    abort_sweep(0.05);
    start();
    abort_sweep(0.85);

    // two write side resets 10 ns apart while the switch grants on deq_ready
    start();
    open_everywhere();
    core_pin(1.0, 1);
    #9.0;
    core_pin(1.0, 1);
    wait_accept();
    core_cycles(100);
    drain();
    missing = 0;
    for (int c = 0; c < channel_count; c++)
      if (sw.abort_state[c] == ABORT_MUST) begin
        note($sformatf("channel %0d: no aborted descriptor after two write side resets 10 ns apart, deq_ready %h", c, deq_ready));
        missing++;
      end
    if (missing != 0)
      fail($sformatf("%0d channels lost their aborted descriptor to two write side resets 10 ns apart", missing));
    check_counters();
  endtask

  // Lines committed and read on every channel, two more on channel 0, so that the commit counts
  // and the free FIFO's write pointer stand more than one Gray bit from 0. Then both data
  // domains are reset, the second pin falling offset ns after the first.
  task automatic overlap_case(bit core_first, real first_width, real offset, real second_width);
    int guard;
    for (int c = 0; c < channel_count; c++)
      pcs.add_packet(c, 128);
    pcs.add_packet(0, 128);
    short_packets.settle();
    core_cycles(40);
    guard = 0;
    while ((deq_ready !== '0 || sw.outstanding()) && guard < 400) begin
      core_cycles(1);
      guard++;
    end
    if (core_first)
      note($sformatf("core reset for %0.3f ns, sw reset %0.3f ns later for %0.3f ns", first_width, offset, second_width));
    else
      note($sformatf("sw reset for %0.3f ns, core reset %0.3f ns later for %0.3f ns", first_width, offset, second_width));
    pcs.note_reset(1);
    sw.note_reset(1, 1);
    fork
      begin
        if (!core_first) begin
          #(offset);
          pcs.note_reset(1);
          sw.note_reset(1, 1);
        end
        core_rst_n = 0;
        pcs.core_reset = 1;
        pcs.core_reset_cycle = pcs.cycle;
        #(core_first ? first_width : second_width);
        core_rst_n = 1;
        pcs.core_reset = 0;
      end
      begin
        if (core_first) begin
          #(offset);
          pcs.note_reset(1);
          sw.note_reset(1, 1);
        end
        sw_rst_n = 0;
        sw.sw_reset = 1;
        sw.sw_reset_edge = sw.edge_count;
        #(core_first ? second_width : first_width);
        sw_rst_n = 1;
        sw.sw_reset = 0;
      end
    join
    wait_accept();
    core_cycles(20);
  endtask

  // A reset of one side during the other side's handshake must extend the queue reset, which
  // the design's Gray step assertions watch.
  task automatic run_reset_overlap();
    real widths [3] = '{1.0, 0.5, 0.001};
    pcs.xoff_quiet = 1;
    for (int k = 0; k <= 12; k++)
      overlap_case(1, widths[k % 3], 4.8 + 0.1 * k, k % 2 == 0 ? 1.0 : 0.4);
    for (int k = 0; k <= 8; k++)
      overlap_case(0, 1.0, 4.0 + 0.1 * k, widths[k % 3]);
    pcs.add_packet(3, 200);
    pcs.add_packet(12, 64);
    drain();
    check_counters();
  endtask

  // One packet of channel c in bursts of 32 words, gap idle cycles after each, with every other
  // channel idle and no grants, takes all 96 free lines. Its data must fill the last line, so
  // the cut comes at the end of its 98th line. The packet starts at segment 0 of a line after a
  // flush, so the word that takes the last line is the first of a burst. With third_fragment a
  // 4-word packet of channel 9 comes first in that cycle.
  task automatic spare_case(int c, int gap, bit third_fragment);
    int mark;
    int words;
    string what;
    words = 98 * 8 - c % 8;
    what = $sformatf("packet over every free line, %0d idle cycles after each burst", gap);
    if (third_fragment)
      what = {what, ", the last line taken by the third fragment"};
    what = {what, ", cut at the end of its 98th line"};
    short_packets.burst(c, 1);
    short_packets.data(c, 1);
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    core_cycles(cfg_flush + 40);
    drain();

    sw.granting = 0;
    lossy_mode = 1;
    mark = packet_count;
    for (int k = 0; k < 31; k++) begin
      if (third_fragment && k == 24) begin
        short_packets.burst(9, 1);
        short_packets.expect_packet(9, 0, 32, "packet of the second fragment before the one that takes the last line");
        short_packets.data(9, 4);
        short_packets.burst(c, 0, 4'b1000);
      end else begin
        short_packets.burst(c, k == 0);
      end
      if (k == 0)
        short_packets.expect_packet(c, 2, 8 * words, what);
      short_packets.data(c, 32);
      if (k == 30)
        short_packets.idle(4'b1000);
      short_packets.pad();
      repeat (gap * cycle_words)
        short_packets.idle();
    end
    short_packets.send();
    short_packets.settle();
    core_cycles(20);
    lossy_mode = 0;
    sw.granting = 1;
    drain();
    short_packets.check_expected(mark);
  endtask

  task automatic run_spare_rank();
    int c = 8;
    configure(REG_CHAN + c, 32'h807e_7f7f);
    configure(REG_POOL, 32'h0000_0000);
    configure(REG_FLUSH, 32'h0000_0020);
    core_cycles(80);
    spare_case(c, 2, 0);
    spare_case(c, 7, 1);
    spare_case(c, 12, 0);
    configure(REG_CHAN + c, register_reset(REG_CHAN + c));
    configure(REG_POOL, register_reset(REG_POOL));
    configure(REG_FLUSH, register_reset(REG_FLUSH));
    traffic_after("every free line taken by one packet");
  endtask

  // Open packets on 4 to 12 channels, then pcs_aligned low for one to three cycles, high for one
  // and low for one, all inside the close-out, ten times. Each time is one alignment loss.
  task automatic run_align_halted();
    int mark;
    int count;
    int words;
    int c;
    int losses;
    pcs.xoff_quiet = 1;
    mark = packet_count;
    losses = align_losses;
    for (int r = 0; r < 10; r++) begin
      count = 4 + (5 * r) % 9;
      for (int k = 0; k < count; k++) begin
        c = (3 * r + k) % 16;
        words = 1 + (r + k) % 4;
        short_packets.burst(c, 1);
        short_packets.expect_packet(c, 1, 8 * words, "packet closed by a loss with pcs_aligned high for a cycle in the close-out");
        short_packets.data(c, words);
        repeat (4 - words)
          short_packets.idle();
      end
      short_packets.pad();
      short_packets.send();
      pcs.send_idle(1 + (r + 1) % 3, 0);
      pcs.send_idle(1, 1);
      pcs.send_idle(1, 0);
      pcs.send_idle(24, 1);
      short_packets.settle();
    end
    drain();
    short_packets.check_expected(mark);

    // The link model counts the fall after the rise too, but it follows a cycle whose input the
    // write side did not take.
    align_losses = losses + 10;
    check_counters();
  endtask

  // Capture with scan_mode = 1 and scan_en = 0, every domain on scan_clk and the reset pins
  // acting directly. The queue reset handshake and the configuration transfer that the core
  // reset requests must then end with xoff leaving all ones. scan_mode changes only while
  // scan_clk is low and both data resets are asserted, because the clock muxes can pass a
  // short pulse at the switch.
  task automatic run_scan_reset();
    int guard;
    pcs.checking = 0;
    sw.checking = 0;
    ring.checking = 0;
    sw.granting = 0;

    // enter with both data resets asserted
    @(negedge scan_clk);
    core_rst_n = 0;
    sw_rst_n = 0;
    scan_mode = 1;
    scan_en = 0;
    repeat (4) @(negedge scan_clk);
    if (xoff !== '1)
      fail($sformatf("xoff %h during a core reset in scan capture", xoff));
    #1.0;
    core_rst_n = 1;
    sw_rst_n = 1;

    // handshake and one transfer round, with margin
    guard = 0;
    while ((xoff === '1 || $isunknown(xoff)) && guard < 30) begin
      @(negedge scan_clk);
      guard++;
    end
    if (xoff === '1 || $isunknown(xoff))
      fail($sformatf("xoff %h 30 scan_clk cycles after the resets in scan capture", xoff));
    else
      note($sformatf("scan capture: xoff %h after %0d scan_clk cycles", xoff, guard));

    // back to functional clocks under reset
    @(negedge scan_clk);
    core_rst_n = 0;
    sw_rst_n = 0;
    repeat (2) @(negedge scan_clk);
    scan_mode = 0;
    core_cycles(4);
    start();
    for (int c = 0; c < 4; c++)
      pcs.add_packet(c, 200);
    while (!pcs.idle())
      core_cycles(1);
    drain();
    check_counters();
  endtask

  // Channel 8, with a cap of 127 and no grants, takes every free line once channel 15 holds two
  // more. The channels below 15 but 8 then cross into their ahead lines and hold none after them,
  // and channel 15 fills its current and ahead lines, leaving its packet open at the start of the
  // next line. Lines of channel 8 then come back at one a cycle, and the maintenance slot hands
  // them to the lower channels first, one a cycle, so channel 15 still waits for one when its
  // stream of eight words a cycle begins about seven cycles later. From then on every pass of the
  // stream crosses into a line taken in its own cycle, with the one spare line that each cycle
  // brings back, so a new line cap applied in any cycle of the stream meets a pass without an
  // ahead line. The cap of 4 applies about 20 cycles into the 40, some three ring_clk cycles from
  // either end, and the packet must be truncated at the end of a line taken in the stream.
  task automatic run_cap_lowered();
    int mark;
    int filler = 8;
    int c = 15;
    int stream_cycles = 40;
    int ids [$];
    sw.granting = 0;
    configure(REG_CHAN + filler, 32'h801c_247f);
    mark = packet_count;

    // two more lines for channel c, then every free line for the filler
    short_packets.burst(c, 1);
    short_packets.data(c, 9);
    short_packets.idle(4'b1000);
    short_packets.pad();
    for (int k = 0; k < 12; k++) begin
      short_packets.burst(filler, 1);
      short_packets.data(filler, k < 11 ? 64 : 48);
      short_packets.idle(4'b1000);
    end
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    core_cycles(20);

    // crossings into the ahead lines with the free list empty
    for (int k = 0; k < c; k++)
      if (k != filler) begin
        short_packets.burst(k, 1);
        short_packets.data(k, 9 - k % 8);
        short_packets.idle(4'b1000);
        short_packets.pad();
      end
    short_packets.send();
    short_packets.settle();
    lossy_mode = 1;
    short_packets.burst(c, 1);
    short_packets.data(c, 16);
    short_packets.pad();
    short_packets.send();
    short_packets.settle();
    lossy_mode = 0;
    core_cycles(20);

    // lines read back, the stream and the lowered cap
    sw.grant_mask = 16'(1) << filler;
    sw.granting = 1;
    repeat (15 * cycle_words)
      short_packets.idle();
    short_packets.burst(c, 0);
    short_packets.data(c, 8 * stream_cycles - 1);
    short_packets.idle(4'b1000);
    short_packets.pad();
    short_packets.send();
    core_cycles(18);
    ring.write(REG_CHAN + c, 32'h801c_2404);
    ring.settle();
    in_force(REG_CHAN + c, 32'h801c_2404);
    short_packets.settle();
    core_cycles(20);
    sw.grant_mask = '1;
    configure(REG_CHAN + c, register_reset(REG_CHAN + c));
    drain();

    for (int k = 0; k < c; k++) begin
      if (packets_since(mark, k, ids) != (k == filler ? 12 : 1)) begin
        fail($sformatf("line cap case: %0d packets of channel %0d started", ids.size(), k));
        continue;
      end
      foreach (ids[j])
        expect_result(ids[j], 0, k != filler ? 8 * (9 - k % 8) : j < 11 ? 512 : 384, "line cap case, packet of another channel");
    end
    if (packets_since(mark, c, ids) != 2) begin
      fail($sformatf("line cap case: %0d packets of channel %0d started, expected 2", ids.size(), c));
    end else begin
      expect_result(ids[0], 0, 72, "line cap case, packet before the stream");
      if (packets[ids[1]].result != 2 || packets[ids[1]].result_bytes % 64 != 0 || packets[ids[1]].result_bytes < 192
          || packets[ids[1]].result_bytes > 64 * stream_cycles)
        fail($sformatf("line cap lowered while a pass without an ahead line takes a line: packet %0d result %0d with %0d bytes, expected 2 with 192 to %0d bytes",
                       ids[1], packets[ids[1]].result, packets[ids[1]].result_bytes, 64 * stream_cycles));
    end
    configure(REG_CHAN + filler, register_reset(REG_CHAN + filler));
    traffic_after("line cap lowered in a stream without an ahead line");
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

  initial begin
    wait (run_index == 16);
    run_align_slot1();
    run_done = 1;
  end

  initial begin
    wait (run_index == 17);
    run_align_slot0();
    run_done = 1;
  end

  initial begin
    wait (run_index == 18);
    run_align_resets();
    run_done = 1;
  end

  initial begin
    wait (run_index == 19);
    run_disabled_full();
    run_done = 1;
  end

  initial begin
    wait (run_index == 20);
    run_open_starts();
    run_done = 1;
  end

  initial begin
    wait (run_index == 21);
    run_owed_close_cap();
    run_done = 1;
  end

  initial begin
    wait (run_index == 22);
    run_same_cycle_line();
    run_done = 1;
  end

  initial begin
    wait (run_index == 23);
    run_flush_two_lines();
    run_done = 1;
  end

  initial begin
    wait (run_index == 24);
    run_abort_second_reset();
    run_done = 1;
  end

  initial begin
    wait (run_index == 25);
    run_reset_overlap();
    run_done = 1;
  end

  initial begin
    wait (run_index == 26);
    run_spare_rank();
    run_done = 1;
  end

  initial begin
    wait (run_index == 27);
    run_align_halted();
    run_done = 1;
  end

  initial begin
    wait (run_index == 28);
    run_scan_reset();
    run_done = 1;
  end

  initial begin
    wait (run_index == 29);
    run_waiting_flush();
    run_done = 1;
  end

  initial begin
    wait (run_index == 30);
    run_cap_lowered();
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
        "align_slot1": run_index = 16;
        "align_slot0": run_index = 17;
        "align_resets": run_index = 18;
        "disabled_full": run_index = 19;
        "open_starts": run_index = 20;
        "owed_close_cap": run_index = 21;
        "same_cycle_line": run_index = 22;
        "flush_two_lines": run_index = 23;
        "abort_second_reset": run_index = 24;
        "reset_overlap": run_index = 25;
        "spare_rank": run_index = 26;
        "align_halted": run_index = 27;
        "scan_reset": run_index = 28;
        "waiting_flush": run_index = 29;
        "cap_lowered": run_index = 30;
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
    note($sformatf("descriptor digest %08h, by queue place %08h, over %0d descriptors", sw.digest, sw.place_digest, sw.digest_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
