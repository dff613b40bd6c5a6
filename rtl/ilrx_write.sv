module ilrx_write #(
  parameter int WQ_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         queue_rst,

  input  logic         pcs_valid,
  input  logic [511:0] pcs_data,
  input  logic [7:0]   pcs_ctrl,
  input  logic [7:0]   pcs_crc_err,
  input  logic         pcs_aligned,
  output logic [15:0]  xoff,

  input  logic         cfg_ready,
  input  logic [15:0]  cfg_enable,
  input  logic [111:0] cfg_line_cap,
  input  logic [111:0] cfg_xoff,
  input  logic [111:0] cfg_xon,
  input  logic [9:0]   cfg_flush,
  input  logic [6:0]   cfg_pool_xoff,
  input  logic [6:0]   cfg_pool_xon,

  output logic [255:0] stat_packets,
  output logic [255:0] stat_truncated,
  output logic [255:0] stat_errors,
  output logic [15:0]  stat_align,

  output logic [7:0]   bank_wen,
  output logic [55:0]  bank_waddr,
  output logic [511:0] bank_wdata,
  output logic [1:0]   desc_wen,
  output logic [13:0]  desc_waddr,
  output logic [127:0] desc_wdata,

  output logic [895:0] table_next,
  output logic [255:0] table_ends,
  output logic [127:0] table_cont,
  output logic [127:0] commit_gray,

  input  logic         free_valid,
  input  logic [6:0]   free_line,
  input  logic [3:0]   free_channel,
  output logic         free_pop
);

  // a word in a fifth entry would reach its SRAM after the 8-cycle bound
  localparam int CAPACITY = (WQ_DEPTH > 4) ? 4 : WQ_DEPTH;
  localparam int SLOT0_DEPTH = 17;
  localparam int SLOT1_DEPTH = 7;

  // queue state is cleared by either reset, one cycle on so that the wide fan-out starts at a register
  logic clear;
  logic counter_clear;
  logic hold;
  logic accepting_q;

  always_ff @(posedge clk) begin
    clear <= rst | queue_rst;
    counter_clear <= rst;
  end

  // input is taken in the cycles in which xoff is not held at all ones
  assign hold = clear | ~cfg_ready;

  always_ff @(posedge clk) begin
    accepting_q <= ~hold;
  end

  // cycle count; it reads the decode cycle of the group in the descriptor stage, four cycles later
  logic [31:0] decode_time_q;
  logic [5:0]  stamp;

  always_ff @(posedge clk) begin
    if (counter_clear) begin
      decode_time_q <= 32'hffff_fffc;
    end else begin
      decode_time_q <= decode_time_q + 32'd1;
    end
  end

  assign stamp = decode_time_q[5:0];

  // c0 and c1: input register and decoder
  logic         closeout_busy;
  logic         align_loss;
  logic         grp_loss;
  logic         a_valid;
  logic [3:0]   a_channel;
  logic [3:0]   a_count;
  logic         a_end;
  logic         b_valid;
  logic [3:0]   b_channel;
  logic         b_sop;
  logic         b_disabled;
  logic [3:0]   b_count;
  logic [2:0]   b_word;
  logic         b_end;
  logic         c_valid;
  logic [3:0]   c_channel;
  logic         c_sop;
  logic         c_disabled;
  logic [3:0]   c_count;
  logic [2:0]   c_word;
  logic         c_end;
  logic         end_a_good;
  logic [2:0]   end_a_bytes;
  logic         end_b_good;
  logic [2:0]   end_b_bytes;
  logic         end_c_good;
  logic [2:0]   end_c_bytes;
  logic [5:0]   mark;
  logic [511:0] d_data;

  ilrx_decoder u_decoder (
    .clk           (clk),
    .clear         (clear),
    .accepting     (accepting_q),
    .cfg_enable    (cfg_enable),
    .closeout_busy (closeout_busy | grp_loss),
    .pcs_valid     (pcs_valid),
    .pcs_data      (pcs_data),
    .pcs_ctrl      (pcs_ctrl),
    .pcs_crc_err   (pcs_crc_err),
    .pcs_aligned   (pcs_aligned),
    .align_loss    (align_loss),
    .grp_loss      (grp_loss),
    .a_valid       (a_valid),
    .a_channel     (a_channel),
    .a_count       (a_count),
    .a_end         (a_end),
    .b_valid       (b_valid),
    .b_channel     (b_channel),
    .b_sop         (b_sop),
    .b_disabled    (b_disabled),
    .b_count       (b_count),
    .b_word        (b_word),
    .b_end         (b_end),
    .c_valid       (c_valid),
    .c_channel     (c_channel),
    .c_sop         (c_sop),
    .c_disabled    (c_disabled),
    .c_count       (c_count),
    .c_word        (c_word),
    .c_end         (c_end),
    .end_a_good    (end_a_good),
    .end_a_bytes   (end_a_bytes),
    .end_b_good    (end_b_good),
    .end_b_bytes   (end_b_bytes),
    .end_c_good    (end_c_good),
    .end_c_bytes   (end_c_bytes),
    .mark          (mark),
    .data          (d_data)
  );

  // c2: each channel of the cycle and the slots it owns
  logic         closeout_next;
  logic [15:0]  pick_first;
  logic [15:0]  pick_second;
  logic [15:0]  next_select [3];
  logic         p_loss;
  logic         p_closeout;
  logic [2:0]   role_valid;
  logic [15:0]  role_select [3];
  logic [2:0]   role_t0;
  logic [2:0]   role_has1;
  logic [2:0]   role_t1;
  logic [1:0]   role_has2;
  logic [1:0]   role_t2;
  logic [16:0]  role_amount [3][10];
  logic [2:0]   slot_present;
  logic [1:0]   slot_role [3];
  logic [1:0]   slot_phase [3];
  logic [1:0]   slot_closes [3];
  logic [16:0]  slot_start_open [3];
  logic [16:0]  slot_start_closed [3];
  logic [16:0]  slot_start_resv [3];
  logic [16:0]  slot_reach_open [3];
  logic [16:0]  slot_reach_closed [3];
  logic [16:0]  slot_reach_resv [3];
  logic [2:0]   slot_use_resv;
  logic [3:0]   slot_count [3];
  logic [2:0]   slot_sop;
  logic [2:0]   slot_eop;
  logic [2:0]   slot_word [3];
  logic [2:0]   p_eop_good;
  logic [2:0]   p_eop_bytes [3];
  logic [5:0]   p_mark;
  logic [511:0] p_data;

  ilrx_burst_plan u_plan (
    .clk           (clk),
    .clear         (clear),
    .grp_loss      (grp_loss),
    .a_valid       (a_valid),
    .a_channel     (a_channel),
    .a_count       (a_count),
    .a_end         (a_end),
    .b_valid       (b_valid),
    .b_channel     (b_channel),
    .b_sop         (b_sop),
    .b_disabled    (b_disabled),
    .b_count       (b_count),
    .b_word        (b_word),
    .b_end         (b_end),
    .c_valid       (c_valid),
    .c_channel     (c_channel),
    .c_sop         (c_sop),
    .c_disabled    (c_disabled),
    .c_count       (c_count),
    .c_word        (c_word),
    .c_end         (c_end),
    .end_a_good    (end_a_good),
    .end_a_bytes   (end_a_bytes),
    .end_b_good    (end_b_good),
    .end_b_bytes   (end_b_bytes),
    .end_c_good    (end_c_good),
    .end_c_bytes   (end_c_bytes),
    .mark          (mark),
    .data          (d_data),
    .closeout_next (closeout_next),
    .pick_first    (pick_first),
    .pick_second   (pick_second),
    .next_select   (next_select),
    .p_loss        (p_loss),
    .p_closeout    (p_closeout),
    .role_valid    (role_valid),
    .role_select   (role_select),
    .role_t0       (role_t0),
    .role_has1     (role_has1),
    .role_t1       (role_t1),
    .role_has2     (role_has2),
    .role_t2       (role_t2),
    .role_amount   (role_amount),
    .slot_present  (slot_present),
    .slot_role     (slot_role),
    .slot_phase    (slot_phase),
    .slot_closes   (slot_closes),
    .slot_start_open   (slot_start_open),
    .slot_start_closed (slot_start_closed),
    .slot_start_resv   (slot_start_resv),
    .slot_reach_open   (slot_reach_open),
    .slot_reach_closed (slot_reach_closed),
    .slot_reach_resv   (slot_reach_resv),
    .slot_use_resv     (slot_use_resv),
    .slot_count    (slot_count),
    .slot_sop      (slot_sop),
    .slot_eop      (slot_eop),
    .slot_word     (slot_word),
    .eop_good      (p_eop_good),
    .eop_bytes     (p_eop_bytes),
    .p_mark        (p_mark),
    .p_data        (p_data)
  );

  // c3: burst tracker, the write pointer loop
  logic [15:0]  alloc_ok;
  logic [3:0]   spare_ok;
  logic [15:0]  third_ok;
  logic [2:0]   w_slot;
  logic [2:0]   w_present;
  logic [1:0]   w_role [3];
  logic [3:0]   w_channel [3];
  logic [23:0]  w_mask [3];
  logic [7:0]   w_bank [3];
  logic [2:0]   w_line_trunc;
  logic [1:0]   w_trunc_line [3];
  logic [2:0]   w_initial;
  logic [2:0]   w_same_run [3];
  logic [1:0]   w_resv_line [3];
  logic [2:0]   w_start;
  logic [2:0]   w_refused;
  logic [1:0]   w_start_line [3];
  logic [1:0]   w_reserve_line [3];
  logic [2:0]   w_start_seg [3];
  logic [2:0]   w_err;
  logic [1:0]   w_err_line [3];
  logic [2:0]   w_end;
  logic [1:0]   w_end_line [3];
  logic [1:0]   w_closeout;
  logic [1:0]   w_claim_line [3];
  logic [3:0]   r_valid;
  logic [3:0]   r_channel [4];
  logic [3:0]   r_close;
  logic [3:0]   r_grant;
  logic [3:0]   r_had_ahead;

  ilrx_burst_tracker u_tracker (
    .clk           (clk),
    .clear         (clear),
    .cfg_flush     (cfg_flush),
    .alloc_ok      (alloc_ok),
    .spare_ok      (spare_ok),
    .third_ok      (third_ok),
    .next_select   (next_select),
    .p_loss        (p_loss),
    .p_closeout    (p_closeout),
    .role_valid    (role_valid),
    .role_select   (role_select),
    .role_t0       (role_t0),
    .role_has1     (role_has1),
    .role_t1       (role_t1),
    .role_has2     (role_has2),
    .role_t2       (role_t2),
    .role_amount   (role_amount),
    .slot_present  (slot_present),
    .slot_role     (slot_role),
    .slot_phase    (slot_phase),
    .slot_closes   (slot_closes),
    .slot_start_open   (slot_start_open),
    .slot_start_closed (slot_start_closed),
    .slot_start_resv   (slot_start_resv),
    .slot_reach_open   (slot_reach_open),
    .slot_reach_closed (slot_reach_closed),
    .slot_reach_resv   (slot_reach_resv),
    .slot_use_resv     (slot_use_resv),
    .slot_count    (slot_count),
    .slot_sop      (slot_sop),
    .slot_eop      (slot_eop),
    .closeout_busy (closeout_busy),
    .closeout_next (closeout_next),
    .pick_first    (pick_first),
    .pick_second   (pick_second),
    .w_slot         (w_slot),
    .w_present      (w_present),
    .w_role         (w_role),
    .w_channel      (w_channel),
    .w_mask         (w_mask),
    .w_bank         (w_bank),
    .w_line_trunc   (w_line_trunc),
    .w_trunc_line   (w_trunc_line),
    .w_initial      (w_initial),
    .w_same_run     (w_same_run),
    .w_resv_line    (w_resv_line),
    .w_start        (w_start),
    .w_refused      (w_refused),
    .w_start_line   (w_start_line),
    .w_reserve_line (w_reserve_line),
    .w_start_seg    (w_start_seg),
    .w_err          (w_err),
    .w_err_line     (w_err_line),
    .w_end          (w_end),
    .w_end_line     (w_end_line),
    .w_closeout     (w_closeout),
    .w_claim_line   (w_claim_line),
    .r_valid       (r_valid),
    .r_channel     (r_channel),
    .r_close       (r_close),
    .r_grant       (r_grant),
    .r_had_ahead   (r_had_ahead)
  );

  // data and end fields of the cycle, alongside the tracker results
  logic [511:0] t_data;
  logic [2:0]   t_word [3];
  logic [2:0]   t_eop_good;
  logic [2:0]   t_eop_bytes [3];
  logic [5:0]   t_mark;

  always_ff @(posedge clk) begin
    t_data <= p_data;
    t_word <= slot_word;
    t_eop_good <= p_eop_good;
    t_eop_bytes <= p_eop_bytes;
    t_mark <= clear ? 6'd0 : p_mark;
  end

  // c4: admission and crossbar into the bank write queues
  logic [6:0]   cur_line [16];
  logic [6:0]   ahead_line [16];
  logic [2:0]   occupancy [8];
  logic [2:0]   claim [8];
  logic [2:0]   push [8];
  logic [63:0]  push_data [8][3];
  logic [6:0]   push_line [8][3];
  logic [6:0]   grant_line [4];
  logic [3:0]   x_written [3];
  logic [2:0]   x_bank_trunc;
  logic [1:0]   x_bank_trunc_line [3];
  logic [6:0]   x_cur [3];
  logic [6:0]   x_ahead [3];
  logic [6:0]   x_third [3];

  ilrx_crossbar #(
    .CAPACITY (CAPACITY)
  ) u_crossbar (
    .clk              (clk),
    .clear            (clear),
    .data             (t_data),
    .live             (w_present),
    .role             (w_role),
    .channel          (w_channel),
    .mask             (w_mask),
    .bank_start       (w_bank),
    .word             (t_word),
    .same_run         (w_same_run),
    .initial_run      (w_initial),
    .starts           (w_start),
    .resv_line        (w_resv_line),
    .cur_line         (cur_line),
    .ahead_line       (ahead_line),
    .grant_line       (grant_line),
    .occupancy        (occupancy),
    .claim            (claim),
    .push             (push),
    .push_data        (push_data),
    .push_line        (push_line),
    .written          (x_written),
    .bank_trunc       (x_bank_trunc),
    .bank_trunc_line  (x_bank_trunc_line),
    .slot_cur         (x_cur),
    .slot_ahead       (x_ahead),
    .slot_third       (x_third)
  );

  logic [1:0] head_valid;
  logic [5:0] head_stamp [2];
  logic [9:0] launch_valid;
  logic [6:0] launch_line [10];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    ilrx_bank_queue #(
      .CAPACITY (CAPACITY)
    ) u_queue (
      .clk        (clk),
      .clear      (clear),
      .stamp      (stamp),
      .claim      (claim[b]),
      .push       (push[b]),
      .push_data  (push_data[b]),
      .push_line  (push_line[b]),
      .occupancy  (occupancy[b]),
      .wen        (bank_wen[b]),
      .waddr      (bank_waddr[7*b +: 7]),
      .wdata      (bank_wdata[64*b +: 64])
    );
    assign launch_valid[b] = bank_wen[b];
    assign launch_line[b] = bank_waddr[7*b +: 7];
  end

  // tracker results for the descriptor stage, one cycle on
  logic [2:0]   x_slot;
  logic [2:0]   x_chained;
  logic [1:0]   x_prior [3];
  logic [3:0]   x_channel [3];
  logic [2:0]   x_start;
  logic [2:0]   x_refused;
  logic [1:0]   x_start_line [3];
  logic [1:0]   x_reserve_line [3];
  logic [2:0]   x_start_seg [3];
  logic [2:0]   x_err;
  logic [1:0]   x_err_line [3];
  logic [2:0]   x_line_trunc;
  logic [1:0]   x_trunc_line [3];
  logic [2:0]   x_end;
  logic [1:0]   x_end_line [3];
  logic [1:0]   x_claim_line [3];
  logic [1:0]   x_closeout;
  logic [2:0]   x_eop_good;
  logic [2:0]   x_eop_bytes [3];
  logic [5:0]   x_mark;
  logic [3:0]   x_fin_valid;
  logic [3:0]   x_fin_channel [4];
  logic [3:0]   x_fin_close;

  always_ff @(posedge clk) begin
    if (clear) begin
      x_slot <= '0;
      x_start <= '0;
      x_refused <= '0;
      x_err <= '0;
      x_line_trunc <= '0;
      x_end <= '0;
      x_closeout <= '0;
      x_mark <= '0;
      x_fin_valid <= '0;
    end else begin
      x_slot <= w_slot;
      x_start <= w_start;
      x_refused <= w_refused;
      x_err <= w_err;
      x_line_trunc <= w_line_trunc;
      x_end <= w_end;
      x_closeout <= w_closeout;
      x_mark <= t_mark;
      x_fin_valid <= r_valid;
    end
  end

  // slots of one channel in the cycle, linked to the channel's earlier slot
  always_ff @(posedge clk) begin
    x_chained[0] <= 1'b0;
    x_prior[0] <= 2'd0;
    x_chained[1] <= w_slot[0] & w_slot[1] & (w_role[1] == w_role[0]);
    x_prior[1] <= 2'd0;
    if (w_slot[1] && w_slot[2] && w_role[2] == w_role[1]) begin
      x_chained[2] <= 1'b1;
      x_prior[2] <= 2'd1;
    end else begin
      x_chained[2] <= w_slot[0] & w_slot[2] & (w_role[2] == w_role[0]);
      x_prior[2] <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    x_channel <= w_channel;
    x_start_line <= w_start_line;
    x_reserve_line <= w_reserve_line;
    x_start_seg <= w_start_seg;
    x_err_line <= w_err_line;
    x_trunc_line <= w_trunc_line;
    x_end_line <= w_end_line;
    x_claim_line <= w_claim_line;
    x_eop_good <= t_eop_good;
    x_eop_bytes <= t_eop_bytes;
    x_fin_channel <= r_channel;
    x_fin_close <= r_close;
  end

  // c5: descriptors and line closes
  logic [6:0]   closed_line [4];
  logic [6:0]   next_line [4];
  logic [4:0]   desc_valid;
  logic [4:0]   desc_slot;
  logic [6:0]   desc_line [5];
  logic [63:0]  desc_data [5];
  logic [3:0]   desc_channel [5];
  logic [1:0]   desc_status [5];
  logic [2:0]   refusal;
  logic [3:0]   refusal_channel [3];
  logic [3:0]   close_valid;
  logic [6:0]   close_line [4];
  logic [6:0]   close_next [4];
  logic [1:0]   close_ends [4];
  logic         close_cont [4];
  logic [15:0]  close_mask;

  ilrx_desc_writer u_desc_writer (
    .clk              (clk),
    .clear            (clear),
    .decode_time      (decode_time_q),
    .present          (x_slot),
    .chained          (x_chained),
    .prior            (x_prior),
    .channel          (x_channel),
    .cur              (x_cur),
    .ahead            (x_ahead),
    .third            (x_third),
    .starts           (x_start),
    .refused          (x_refused),
    .start_line       (x_start_line),
    .reserve_line     (x_reserve_line),
    .start_seg        (x_start_seg),
    .err_close        (x_err),
    .err_line         (x_err_line),
    .written          (x_written),
    .bank_trunc       (x_bank_trunc),
    .bank_trunc_line  (x_bank_trunc_line),
    .line_trunc       (x_line_trunc),
    .line_trunc_line  (x_trunc_line),
    .ends             (x_end),
    .end_line         (x_end_line),
    .claim_line       (x_claim_line),
    .end_good         (x_eop_good),
    .end_bytes        (x_eop_bytes),
    .closeout         (x_closeout),
    .mark             (x_mark),
    .fin_valid        (x_fin_valid),
    .fin_channel      (x_fin_channel),
    .fin_close        (x_fin_close),
    .fin_line         (closed_line),
    .fin_next         (next_line),
    .desc_valid       (desc_valid),
    .desc_slot        (desc_slot),
    .desc_line        (desc_line),
    .desc_data        (desc_data),
    .desc_channel     (desc_channel),
    .desc_status      (desc_status),
    .refusal          (refusal),
    .refusal_channel  (refusal_channel),
    .close_valid      (close_valid),
    .close_line       (close_line),
    .close_next       (close_next),
    .close_ends       (close_ends),
    .close_cont       (close_cont),
    .close_mask       (close_mask)
  );

  // descriptor write queues, one per slot SRAM
  ilrx_desc_queue #(
    .DEPTH (SLOT0_DEPTH)
  ) u_slot0_queue (
    .clk        (clk),
    .clear      (clear),
    .stamp      (stamp),
    .push       (desc_valid & ~desc_slot),
    .push_data  (desc_data),
    .push_line  (desc_line),
    .head_valid (head_valid[0]),
    .head_stamp (head_stamp[0]),
    .wen        (desc_wen[0]),
    .waddr      (desc_waddr[6:0]),
    .wdata      (desc_wdata[63:0])
  );

  ilrx_desc_queue #(
    .DEPTH (SLOT1_DEPTH)
  ) u_slot1_queue (
    .clk        (clk),
    .clear      (clear),
    .stamp      (stamp),
    .push       (desc_valid & desc_slot),
    .push_data  (desc_data),
    .push_line  (desc_line),
    .head_valid (head_valid[1]),
    .head_stamp (head_stamp[1]),
    .wen        (desc_wen[1]),
    .waddr      (desc_waddr[13:7]),
    .wdata      (desc_wdata[127:64])
  );

  assign launch_valid[8] = desc_wen[0];
  assign launch_line[8] = desc_waddr[6:0];
  assign launch_valid[9] = desc_wen[1];
  assign launch_line[9] = desc_waddr[13:7];

  // line pool: free list, line map, line table and commit
  logic [6:0] in_use [16];
  logic [7:0] free_count;

  ilrx_line_pool #(
    .DATA_WAIT (CAPACITY)
  ) u_line_pool (
    .clk           (clk),
    .clear         (clear),
    .stamp         (stamp),
    .cfg_line_cap  (cfg_line_cap),
    .fin_valid     (r_valid),
    .fin_channel   (r_channel),
    .fin_close     (r_close),
    .fin_grant     (r_grant),
    .fin_had_ahead (r_had_ahead),
    .alloc_ok      (alloc_ok),
    .spare_ok      (spare_ok),
    .third_ok      (third_ok),
    .grant_line    (grant_line),
    .cur_line      (cur_line),
    .ahead_line    (ahead_line),
    .closed_line   (closed_line),
    .next_line     (next_line),
    .close_valid   (close_valid),
    .close_line    (close_line),
    .close_next    (close_next),
    .close_ends    (close_ends),
    .close_cont    (close_cont),
    .close_mask    (close_mask),
    .head_valid    (head_valid),
    .head_stamp    (head_stamp),
    .launch_valid  (launch_valid),
    .launch_line   (launch_line),
    .free_valid    (free_valid),
    .free_line     (free_line),
    .free_channel  (free_channel),
    .free_pop      (free_pop),
    .in_use        (in_use),
    .free_count    (free_count),
    .table_next    (table_next),
    .table_ends    (table_ends),
    .table_cont    (table_cont),
    .commit_gray   (commit_gray)
  );

  ilrx_xoff u_xoff (
    .clk           (clk),
    .hold          (hold),
    .cfg_enable    (cfg_enable),
    .cfg_xoff      (cfg_xoff),
    .cfg_xon       (cfg_xon),
    .cfg_pool_xoff (cfg_pool_xoff),
    .cfg_pool_xon  (cfg_pool_xon),
    .in_use        (in_use),
    .free_count    (free_count),
    .xoff          (xoff)
  );

  ilrx_counters u_counters (
    .clk             (clk),
    .rst             (counter_clear),
    .desc_valid      (desc_valid),
    .desc_channel    (desc_channel),
    .desc_status     (desc_status),
    .refusal         (refusal),
    .refusal_channel (refusal_channel),
    .align_loss      (align_loss),
    .stat_packets    (stat_packets),
    .stat_truncated  (stat_truncated),
    .stat_errors     (stat_errors),
    .stat_align      (stat_align)
  );

endmodule
