`timescale 1ns/1fs

package ilrx_tb_pkg;

  localparam int CHANNELS = 16;
  localparam int LINES = 128;
  localparam int PACKETS = 32768;
  localparam int STREAM_WORDS = 8192;
  localparam int NODE = 5;

  // Loops run to these variables rather than to the constants, because the simulator does not
  // unroll a loop with a variable bound and the bench then compiles several times faster.
  int channel_count = CHANNELS;
  int cycle_words = 8;

  // packet results
  localparam int PENDING = -1;
  localparam int VANISHED = 4;

  // abort expectation after a write side reset
  localparam int ABORT_NONE = 0;
  localparam int ABORT_MAY = 1;
  localparam int ABORT_MUST = 2;
  localparam int ABORT_SEEN = 3;

  // register addresses
  localparam int REG_CHAN = 'h000;
  localparam int REG_FLUSH = 'h010;
  localparam int REG_POOL = 'h011;
  localparam int REG_PKTS = 'h020;
  localparam int REG_TRNC = 'h030;
  localparam int REG_ERRS = 'h040;
  localparam int REG_ALIGN = 'h050;

  typedef struct {
    int channel;
    int epoch;
    int base;
    int words;
    int bytes;
    int status;
    bit closed;
    bit lossy;
    bit vanish;
    bit twin;
    longint start_cycle;
    int gap;
    int flush_low;
    int flush_high;
    int result;
    int result_bytes;
    real end_ns;
    real delivered_ns;
  } packet_t;

  // run control
  int errors = 0;
  int error_limit = 1;
  bit finishing = 0;

  function automatic void fail(string text);
    if (finishing)
      return;
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    if (errors >= error_limit) begin
      finishing = 1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // random streams of the link, the switch, the ring and the runs
  longint unsigned random_state [4];

  function automatic void seed_random(int seed);
    for (int s = 0; s < 4; s++) begin
      random_state[s] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3) ^ (64'(s + 1) << 40);
      for (int k = 0; k < 8; k++)
        void'(random64(s));
    end
  endfunction

  function automatic longint unsigned random64(int stream);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    longint unsigned span;
    span = 64'(high) - 64'(low) + 1;
    return low + int'(random64(stream) % span);
  endfunction

  // configuration in force on the write side
  bit cfg_enable [CHANNELS];
  int cfg_cap [CHANNELS];
  int cfg_xoff [CHANNELS];
  int cfg_xon [CHANNELS];
  int cfg_flush;
  int flush_low;
  int flush_high;
  int cfg_pool_xoff;
  int cfg_pool_xon;

  function automatic void config_defaults();
    for (int c = 0; c < channel_count; c++) begin
      cfg_enable[c] = 1;
      cfg_cap[c] = 48;
      cfg_xoff[c] = 36;
      cfg_xon[c] = 28;
    end
    cfg_flush = 256;
    flush_low = 256;
    flush_high = 256;
    cfg_pool_xoff = 24;
    cfg_pool_xon = 48;
  endfunction

  // reference packets, filled by the link model and closed by the scoreboard
  packet_t packets [PACKETS];
  int packet_count = 0;
  int pending [CHANNELS][$];
  int first_word [bit [63:0]];
  bit [63:0] stream [CHANNELS][STREAM_WORDS];
  int stream_count [CHANNELS];
  int epoch = 0;
  int counter_epoch = 0;
  bit lossy_mode = 0;

  function automatic void initialize();
    for (int c = 0; c < channel_count; c++)
      stream_count[c] = 0;
    packet_count = 0;
    epoch = 0;
    counter_epoch = 0;
    lossy_mode = 0;
    errors = 0;
    finishing = 0;
    config_defaults();
    clear_results();
  endfunction

  function automatic int new_packet(int channel, longint cycle, int gap, bit twin);
    int id;
    if (packet_count >= PACKETS) begin
      fail("bench packet table full");
      return 0;
    end
    id = packet_count;
    packet_count++;
    packets[id].channel = channel;
    packets[id].epoch = epoch;
    packets[id].base = stream_count[channel];
    packets[id].words = 0;
    packets[id].bytes = 0;
    packets[id].status = 0;
    packets[id].closed = 0;
    packets[id].lossy = lossy_mode;
    packets[id].vanish = 0;
    packets[id].twin = twin;
    packets[id].start_cycle = cycle;
    packets[id].gap = gap;
    packets[id].flush_low = flush_low;
    packets[id].flush_high = flush_high;
    packets[id].result = PENDING;
    packets[id].result_bytes = 0;
    packets[id].end_ns = 0.0;
    packets[id].delivered_ns = 0.0;
    pending[channel].push_back(id);
    return id;
  endfunction

  function automatic void add_word(int id, bit [63:0] word);
    int channel;
    channel = packets[id].channel;
    if (stream_count[channel] - packets[pending[channel][0]].base >= STREAM_WORDS)
      fail($sformatf("channel %0d has %0d words sent and undelivered, more than the buffer holds", channel, STREAM_WORDS));
    stream[channel][stream_count[channel] % STREAM_WORDS] = word;
    stream_count[channel]++;
    if (packets[id].words == 0)
      first_word[word] = id;
    packets[id].words++;
  endfunction

  function automatic bit [63:0] packet_word(int id, int index);
    return stream[packets[id].channel][(packets[id].base + index) % STREAM_WORDS];
  endfunction

  function automatic void forget_first(int id);
    bit [63:0] word;
    if (packets[id].words > 0) begin
      word = packet_word(id, 0);
      if (first_word.exists(word) && first_word[word] == id)
        first_word.delete(word);
    end
  endfunction

  // results per channel since the last core reset
  int good_count [CHANNELS];
  int error_count [CHANNELS];
  int truncated_count [CHANNELS];
  int vanished_count [CHANNELS];
  int discarded_starts [CHANNELS];
  int refused_starts [CHANNELS];
  bit exact_truncations = 0;
  int align_losses;

  function automatic void clear_results();
    for (int c = 0; c < channel_count; c++) begin
      good_count[c] = 0;
      error_count[c] = 0;
      truncated_count[c] = 0;
      vanished_count[c] = 0;
      discarded_starts[c] = 0;
      refused_starts[c] = 0;
    end
    exact_truncations = 0;
    align_losses = 0;
  endfunction

  function automatic void set_result(int id, int result, int length);
    int channel;
    channel = packets[id].channel;
    packets[id].result = result;
    packets[id].result_bytes = length;
    packets[id].delivered_ns = $realtime;
    forget_first(id);
    if (packets[id].epoch < counter_epoch)
      return;
    case (result)
      0: good_count[channel]++;
      1: error_count[channel]++;
      2: truncated_count[channel]++;
      default: vanished_count[channel]++;
    endcase
  endfunction

  // drop a packet that may end without a descriptor
  function automatic void vanish(int id, string reason);
    if (!packets[id].vanish && !packets[id].lossy)
      fail($sformatf("packet %0d of channel %0d (%0d bytes) lost: %s", id, packets[id].channel, packets[id].bytes, reason));
    set_result(id, VANISHED, 0);
  endfunction

  // word formats
  function automatic bit [63:0] data_word(int channel, int serial, int index, int stream_id);
    bit [63:0] word;
    word = random64(stream_id);
    word[63:60] = 4'(channel);
    word[59:44] = 16'(serial);
    word[43:36] = 8'(index);
    return word;
  endfunction

  function automatic bit [63:0] control_word(bit burst, bit sop, bit [3:0] eop, int channel, int stream_id);
    bit [63:0] word;
    word = random64(stream_id);
    word[63] = 1'b1;
    word[62] = burst;
    word[61] = sop;
    word[60:57] = eop;
    if (burst)
      word[39:32] = 8'(channel);
    return word;
  endfunction

  function automatic bit [3:0] eop_code(int bytes, bit error);
    if (error)
      return 4'b0001;
    return {1'b1, 3'(bytes % 8)};
  endfunction

  // ring frames
  function automatic bit [47:0] frame(int kind, int node, int address, bit [31:0] data);
    return {2'(kind), 4'(node), 10'(address), data};
  endfunction

  function automatic bit [31:0] register_mask(int address);
    if (address < 'h010)
      return 32'h807f_7f7f;
    if (address == REG_FLUSH)
      return 32'h0000_03ff;
    if (address == REG_POOL)
      return 32'h0000_7f7f;
    if (address >= REG_PKTS && address < REG_ALIGN + 1)
      return 32'h0000_ffff;
    return 32'h0;
  endfunction

  function automatic bit [31:0] register_reset(int address);
    if (address < 'h010)
      return 32'h801c_2430;
    if (address == REG_FLUSH)
      return 32'h0000_0100;
    if (address == REG_POOL)
      return 32'h0000_3018;
    return 32'h0;
  endfunction

  function automatic bit is_counter(int address);
    return address >= REG_PKTS && address <= REG_ALIGN;
  endfunction

endpackage
