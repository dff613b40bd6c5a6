module ilrx (
  input  logic         core_clk,
  input  logic         sw_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         sw_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         pcs_valid,
  input  logic [511:0] pcs_data,
  input  logic [7:0]   pcs_ctrl,
  input  logic [7:0]   pcs_crc_err,
  input  logic         pcs_aligned,
  output logic [15:0]  xoff,
  input  logic         deq_grant,
  input  logic [3:0]   deq_channel,
  output logic [15:0]  deq_ready,
  output logic         deq_valid,
  output logic [3:0]   deq_line_channel,
  output logic [6:0]   deq_line,
  output logic [511:0] deq_data,
  output logic [1:0]   deq_desc_valid,
  output logic [63:0]  deq_desc0,
  output logic [63:0]  deq_desc1,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  localparam int CONFIG_WIDTH = 376;
  localparam int STAT_WIDTH = 784;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {
    {16{1'b1}},
    {16{7'd48}},
    {16{7'd36}},
    {16{7'd28}},
    10'd256,
    7'd24,
    7'd48
  };

  logic                    core_clk_tree;
  logic                    sw_clk_tree;
  logic                    ring_clk_tree;

  logic                    core_rst;
  logic                    core_queue_rst;
  logic                    core_config_rst;
  logic                    sw_rst;
  logic                    sw_queue_rst;
  logic                    ring_rst;
  logic                    write_reset_seen;

  logic                    cfg_ready;
  logic [15:0]             cfg_enable;
  logic [111:0]            cfg_line_cap;
  logic [111:0]            cfg_xoff;
  logic [111:0]            cfg_xon;
  logic [9:0]              cfg_flush;
  logic [6:0]              cfg_pool_xoff;
  logic [6:0]              cfg_pool_xon;

  logic                    ring_cfg_changed;
  logic [15:0]             ring_cfg_enable;
  logic [111:0]            ring_cfg_line_cap;
  logic [111:0]            ring_cfg_xoff;
  logic [111:0]            ring_cfg_xon;
  logic [9:0]              ring_cfg_flush;
  logic [6:0]              ring_cfg_pool_xoff;
  logic [6:0]              ring_cfg_pool_xon;

  logic [255:0]            stat_packets;
  logic [255:0]            stat_truncated;
  logic [255:0]            stat_errors;
  logic [15:0]             stat_align;
  logic [255:0]            ring_stat_packets;
  logic [255:0]            ring_stat_truncated;
  logic [255:0]            ring_stat_errors;
  logic [15:0]             ring_stat_align;

  logic [7:0]              bank_wen;
  logic [55:0]             bank_waddr;
  logic [511:0]            bank_wdata;
  logic [1:0]              desc_wen;
  logic [13:0]             desc_waddr;
  logic [127:0]            desc_wdata;
  logic [511:0]            bank_rdata;
  logic [127:0]            desc_rdata;
  logic                    read_en;
  logic [6:0]              read_addr;

  logic [895:0]            table_next;
  logic [255:0]            table_ends;
  logic [127:0]            table_cont;
  logic [127:0]            commit_gray;
  logic [127:0]            commit_gray_sync;

  logic                    free_push;
  logic [6:0]              push_line;
  logic [3:0]              push_channel;
  logic                    free_full;
  logic                    free_valid;
  logic [6:0]              free_line;
  logic [3:0]              free_channel;
  logic                    free_pop;
  logic                    free_read_rst;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // clock roots
  ilrx_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_tree)
  );

  ilrx_clock_mux u_sw_clock_mux (
    .clk       (sw_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (sw_clk_tree)
  );

  ilrx_clock_mux u_ring_clock_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clk_tree)
  );

  // resets
  ilrx_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk_tree),
    .sw_clk           (sw_clk_tree),
    .ring_clk         (ring_clk_tree),
    .core_rst_n       (core_rst_n),
    .sw_rst_n         (sw_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .core_rst         (core_rst),
    .core_queue_rst   (core_queue_rst),
    .core_config_rst  (core_config_rst),
    .sw_rst           (sw_rst),
    .sw_queue_rst     (sw_queue_rst),
    .ring_rst         (ring_rst),
    .write_reset_seen (write_reset_seen)
  );

  // write side
  ilrx_write u_write (
    .clk            (core_clk_tree),
    .rst            (core_rst),
    .queue_rst      (core_queue_rst),
    .pcs_valid      (pcs_valid),
    .pcs_data       (pcs_data),
    .pcs_ctrl       (pcs_ctrl),
    .pcs_crc_err    (pcs_crc_err),
    .pcs_aligned    (pcs_aligned),
    .xoff           (xoff),
    .cfg_ready      (cfg_ready),
    .cfg_enable     (cfg_enable),
    .cfg_line_cap   (cfg_line_cap),
    .cfg_xoff       (cfg_xoff),
    .cfg_xon        (cfg_xon),
    .cfg_flush      (cfg_flush),
    .cfg_pool_xoff  (cfg_pool_xoff),
    .cfg_pool_xon   (cfg_pool_xon),
    .stat_packets   (stat_packets),
    .stat_truncated (stat_truncated),
    .stat_errors    (stat_errors),
    .stat_align     (stat_align),
    .bank_wen       (bank_wen),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .desc_wen       (desc_wen),
    .desc_waddr     (desc_waddr),
    .desc_wdata     (desc_wdata),
    .table_next     (table_next),
    .table_ends     (table_ends),
    .table_cont     (table_cont),
    .commit_gray    (commit_gray),
    .free_valid     (free_valid),
    .free_line      (free_line),
    .free_channel   (free_channel),
    .free_pop       (free_pop)
  );

  // buffer
  for (genvar b = 0; b < 8; b++) begin : g_bank
    ilrx_sram_128x64 u_sram (
      .wclk  (core_clk_tree),
      .wen   (bank_wen[b]),
      .waddr (bank_waddr[7*b +: 7]),
      .wdata (bank_wdata[64*b +: 64]),
      .rclk  (sw_clk_tree),
      .ren   (read_en),
      .raddr (read_addr),
      .rdata (bank_rdata[64*b +: 64])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_desc
    ilrx_sram_128x64 u_sram (
      .wclk  (core_clk_tree),
      .wen   (desc_wen[k]),
      .waddr (desc_waddr[7*k +: 7]),
      .wdata (desc_wdata[64*k +: 64]),
      .rclk  (sw_clk_tree),
      .ren   (read_en),
      .raddr (read_addr),
      .rdata (desc_rdata[64*k +: 64])
    );
  end

  // commit counts to the switch side
  ilrx_sync #(
    .WIDTH (128)
  ) u_commit_sync (
    .clk (sw_clk_tree),
    .d   (commit_gray),
    .q   (commit_gray_sync)
  );

  // freed lines to the write side
  // the read pointer is cleared as soon as the core is reset, so that the write side takes no
  // entry while it waits for the handshake. the switch side sees a wrong occupancy until its
  // own hold, which costs nothing, as the entries it pushes then are discarded
  assign free_read_rst = core_config_rst || core_queue_rst;

  ilrx_free_fifo u_free_fifo (
    .write_clk    (sw_clk_tree),
    .write_rst    (sw_queue_rst),
    .push         (free_push),
    .push_line    (push_line),
    .push_channel (push_channel),
    .full         (free_full),
    .read_clk     (core_clk_tree),
    .read_rst     (free_read_rst),
    .valid        (free_valid),
    .pop_line     (free_line),
    .pop_channel  (free_channel),
    .pop          (free_pop)
  );

  // read side
  ilrx_read u_read (
    .clk              (sw_clk_tree),
    .rst              (sw_rst),
    .queue_rst        (sw_queue_rst),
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
    .commit_gray_sync (commit_gray_sync),
    .table_next       (table_next),
    .table_ends       (table_ends),
    .table_cont       (table_cont),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .bank_rdata       (bank_rdata),
    .desc_rdata       (desc_rdata),
    .free_push        (free_push),
    .free_line        (push_line),
    .free_channel     (push_channel),
    .free_full        (free_full),
    .write_reset_seen (write_reset_seen)
  );

  // register ring
  ilrx_ring u_ring (
    .clk            (ring_clk_tree),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_changed    (ring_cfg_changed),
    .cfg_enable     (ring_cfg_enable),
    .cfg_line_cap   (ring_cfg_line_cap),
    .cfg_xoff       (ring_cfg_xoff),
    .cfg_xon        (ring_cfg_xon),
    .cfg_flush      (ring_cfg_flush),
    .cfg_pool_xoff  (ring_cfg_pool_xoff),
    .cfg_pool_xon   (ring_cfg_pool_xon),
    .stat_packets   (ring_stat_packets),
    .stat_truncated (ring_stat_truncated),
    .stat_errors    (ring_stat_errors),
    .stat_align     (ring_stat_align)
  );

  // configuration to the write side
  ilrx_cfg_sync #(
    .WIDTH       (CONFIG_WIDTH),
    .RESET_VALUE (CONFIG_RESET)
  ) u_cfg_sync (
    .ring_clk     (ring_clk_tree),
    .ring_rst     (ring_rst),
    .ring_config  ({ring_cfg_enable, ring_cfg_line_cap, ring_cfg_xoff, ring_cfg_xon,
                    ring_cfg_flush, ring_cfg_pool_xoff, ring_cfg_pool_xon}),
    .ring_changed (ring_cfg_changed),
    .core_clk     (core_clk_tree),
    .core_rst     (core_config_rst),
    .core_config  ({cfg_enable, cfg_line_cap, cfg_xoff, cfg_xon,
                    cfg_flush, cfg_pool_xoff, cfg_pool_xon}),
    .core_ready   (cfg_ready)
  );

  // counters to the ring
  ilrx_stat_sync #(
    .WIDTH (STAT_WIDTH)
  ) u_stat_sync (
    .core_clk      (core_clk_tree),
    .core_counters ({stat_packets, stat_truncated, stat_errors, stat_align}),
    .ring_clk      (ring_clk_tree),
    .ring_rst      (ring_rst),
    .ring_counters ({ring_stat_packets, ring_stat_truncated, ring_stat_errors, ring_stat_align})
  );

  // commit counts step by one line at most
  for (genvar c = 0; c < 16; c++) begin : g_commit_check
    assert property (@(posedge core_clk_tree) disable iff (core_queue_rst !== 1'b0)
                     $countones(commit_gray[8*c +: 8] ^ $past(commit_gray[8*c +: 8])) <= 1)
      else $error("commit count of channel %0d is not a gray step", c);
  end

endmodule
