module ilrx_burst_tracker (
  input  logic        clk,
  input  logic        clear,
  input  logic [9:0]  cfg_flush,
  input  logic [15:0] alloc_ok,
  input  logic [3:0]  spare_ok,
  input  logic [15:0] third_ok,

  input  logic [15:0] next_select [3],
  input  logic        p_loss,
  input  logic        p_closeout,
  input  logic [2:0]  role_valid,
  input  logic [15:0] role_select [3],
  input  logic [2:0]  role_t0,
  input  logic [2:0]  role_has1,
  input  logic [1:0]  role_t1,
  input  logic [1:0]  role_has2,
  input  logic [16:0] role_amount [3][10],
  input  logic [2:0]  slot_present,
  input  logic [1:0]  slot_role [3],
  input  logic [1:0]  slot_phase [3],
  input  logic [1:0]  slot_closes [3],
  input  logic [16:0] slot_start_open [3],
  input  logic [16:0] slot_start_closed [3],
  input  logic [16:0] slot_start_resv [3],
  input  logic [16:0] slot_reach_open [3],
  input  logic [16:0] slot_reach_closed [3],
  input  logic [16:0] slot_reach_resv [3],
  input  logic [2:0]  slot_use_resv,
  input  logic [3:0]  slot_count [3],
  input  logic [2:0]  slot_sop,
  input  logic [2:0]  slot_eop,

  output logic        closeout_busy,
  output logic        closeout_next,
  output logic [15:0] pick_first,
  output logic [15:0] pick_second,

  output logic [2:0]  w_slot,
  output logic [2:0]  w_present,
  output logic [1:0]  w_role [3],
  output logic [3:0]  w_channel [3],
  output logic [23:0] w_mask [3],
  output logic [7:0]  w_bank [3],
  output logic [2:0]  w_line_trunc,
  output logic [1:0]  w_trunc_line [3],
  output logic [2:0]  w_initial,
  output logic [2:0]  w_same_run [3],
  output logic [1:0]  w_resv_line [3],
  output logic [2:0]  w_start,
  output logic [2:0]  w_refused,
  output logic [1:0]  w_start_line [3],
  output logic [1:0]  w_reserve_line [3],
  output logic [2:0]  w_start_seg [3],
  output logic [2:0]  w_err,
  output logic [1:0]  w_err_line [3],
  output logic [2:0]  w_end,
  output logic [1:0]  w_end_line [3],
  output logic [1:0]  w_closeout,
  output logic [1:0]  w_claim_line [3],
  output logic [3:0]  r_valid,
  output logic [3:0]  r_channel [4],
  output logic [3:0]  r_close,
  output logic [3:0]  r_grant,
  output logic [3:0]  r_had_ahead
);

  localparam int M0 = 0;
  localparam int M0K1 = 1;
  localparam int M0K1M2 = 2;
  localparam int K1 = 3;
  localparam int K1M2 = 4;
  localparam int M0P4 = 5;
  localparam int M0K1P4 = 6;
  localparam int K1P4 = 7;
  localparam int M0M1 = 8;
  localparam int M1 = 9;

  localparam logic [1:0] INITIAL = 2'd0;
  localparam logic [1:0] FIRST = 2'd1;
  localparam logic [1:0] SECOND = 2'd2;
  localparam logic [1:0] DROPPED = 2'd3;

  // positions count segments from the current line: 0 to 7 current, 8 to 15 ahead, 16 to 23 the line
  // taken in this cycle; thermometer bit q is set when the position exceeds q
  localparam int W = 25;
  localparam int S = 17;

  // per channel: write pointer and reservation end, kept below 17
  logic [S-1:0] pos_q [16];
  logic [S-1:0] resv_q [16];
  logic [15:0]  open_q;
  logic [15:0]  ahead_q;
  logic [15:0]  has_end_q;
  logic [9:0]   idle_q [16];
  logic [15:0]  expired_q;
  logic [15:0]  maint_q;

  // results of the last cycle, written into the channel state one cycle later
  logic [3:0]   last_valid;
  logic [15:0]  last_select [4];
  logic [S-1:0] last_pos [4];
  logic [S-1:0] last_resv [4];
  logic [3:0]   last_open;
  logic [3:0]   last_ahead;
  logic [3:0]   last_has_end;

  // state read one cycle ahead, and which last result replaces it
  logic [S-1:0] pre_pos [3];
  logic [S-1:0] pre_resv [3];
  logic [2:0]   pre_open;
  logic [2:0]   pre_ahead;
  logic [2:0]   pre_has_end;
  logic [3:0]   bypass [3];

  function automatic logic [W-1:0] therm_add(input logic [W-1:0] value, input logic [16:0] amount);
    logic [W-1:0] sum;
    sum = '0;
    for (int j = 0; j < 17; j++) begin
      sum = sum | ({W{amount[j]}} & ((value << j) | W'((32'd1 << j) - 32'd1)));
    end
    return sum;
  endfunction

  function automatic logic [15:0] lowest(input logic [15:0] value);
    logic [15:0] result;
    for (int c = 0; c < 16; c++) begin
      result[c] = value[c] & ((value & 16'((32'd1 << c) - 32'd1)) == 16'd0);
    end
    return result;
  endfunction

  function automatic logic [2:0] bank_index(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int b = 0; b < 8; b++) begin
      if (onehot[b]) begin
        result = result | 3'(b);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] onehot_index(input logic [15:0] select);
    logic [3:0] result;
    result = '0;
    for (int c = 0; c < 16; c++) begin
      if (select[c]) begin
        result = result | 4'(c);
      end
    end
    return result;
  endfunction

  // bit at the limit of 8, 16 or 24 segments
  function automatic logic at_limit(input logic [2:0] bits, input logic [1:0] limit);
    return limit[1] ? bits[2] : limit[0] ? bits[1] : bits[0];
  endfunction

  // whether value plus step passes the limit
  function automatic logic past_limit(input logic [W-1:0] value, input logic [16:0] step, input logic [1:0] limit);
    logic over24;
    logic over16;
    logic over8;
    over24 = 1'b0;
    over16 = 1'b0;
    over8 = 1'b0;
    for (int j = 0; j < 17; j++) begin
      over24 = over24 | (step[j] & value[24 - j]);
      over16 = over16 | (step[j] & value[16 - j]);
      if (j <= 8) begin
        over8 = over8 | (step[j] & value[8 - j]);
      end else begin
        over8 = over8 | step[j];
      end
    end
    return limit[1] ? over24 : limit[0] ? over16 : over8;
  endfunction

  // line of the segment before a position: 0 current, 1 ahead, 2 the new line
  function automatic logic [1:0] line_before(input logic [1:0] bits);
    return bits[1] ? 2'd2 : bits[0] ? 2'd1 : 2'd0;
  endfunction

  // roles
  logic [2:0]  valid;
  logic [15:0] select [3];
  logic [2:0]  t0;
  logic [2:0]  t1;
  logic [2:0]  has1;
  logic [2:0]  has2;
  logic [16:0] amount [3][10];

  always_comb begin
    // words in a cycle are at most eight, and a packet that ends claims four segments
    for (int r = 0; r < 3; r++) begin
      amount[r][M0] = {8'd0, role_amount[r][M0][8:0]};
      amount[r][M0K1] = {4'd0, role_amount[r][M0K1][12:0]};
      amount[r][M0K1M2] = {4'd0, role_amount[r][M0K1M2][12:0]};
      amount[r][K1] = {8'd0, role_amount[r][K1][8:0]};
      amount[r][K1M2] = {4'd0, role_amount[r][K1M2][12:0]};
      amount[r][M0P4] = {4'd0, role_amount[r][M0P4][12:0]};
      amount[r][M0K1P4] = role_amount[r][M0K1P4];
      amount[r][K1P4] = {4'd0, role_amount[r][K1P4][12:0]};
      amount[r][M0M1] = {8'd0, role_amount[r][M0M1][8:0]};
      amount[r][M1] = {8'd0, role_amount[r][M1][8:0]};
    end
    valid = role_valid;
    select = role_select;
    t0 = role_t0;
    has1 = role_has1;
    // only roles a and b own two starting slots
    t1 = {1'b0, role_t1};
    has2 = {1'b0, role_has2};
  end

  // channel state including the last results
  logic [S-1:0] eff_pos [16];
  logic [S-1:0] eff_resv [16];
  logic [15:0]  eff_open;
  logic [15:0]  eff_ahead;
  logic [15:0]  eff_has_end;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      eff_pos[c] = pos_q[c];
      eff_resv[c] = resv_q[c];
      eff_open[c] = open_q[c];
      eff_ahead[c] = ahead_q[c];
      eff_has_end[c] = has_end_q[c];
      for (int k = 0; k < 4; k++) begin
        if (last_valid[k] && last_select[k][c]) begin
          eff_pos[c] = last_pos[k];
          eff_resv[c] = last_resv[k];
          eff_open[c] = last_open[k];
          eff_ahead[c] = last_ahead[k];
          eff_has_end[c] = last_has_end[k];
        end
      end
    end
  end

  // role inputs: the early read, or a result of the last cycle
  logic [W-1:0] x [3];
  logic [W-1:0] r_in [3];
  logic [2:0]   open_in;
  logic [2:0]   ahead;
  logic [2:0]   has_end_in;
  logic [2:0]   third;
  logic [1:0]   limit [3];
  logic [W-1:0] mask_limit [3];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      x[r] = W'(pre_pos[r]);
      r_in[r] = W'(pre_resv[r]);
      open_in[r] = pre_open[r];
      ahead[r] = pre_ahead[r];
      has_end_in[r] = pre_has_end[r];
      for (int k = 0; k < 4; k++) begin
        if (bypass[r][k]) begin
          x[r] = W'(last_pos[k]);
          r_in[r] = W'(last_resv[k]);
          open_in[r] = last_open[k];
          ahead[r] = last_ahead[k];
          has_end_in[r] = last_has_end[k];
        end
      end
      // a third line is in reach when the cap and the spares leave room for a grant in any case
      third[r] = ahead[r] & ((select[r] & third_ok) != 16'd0) & spare_ok[r];
      limit[r] = {third[r], ahead[r] & ~third[r]};
      mask_limit[r] = third[r] ? W'(24'hffffff) : ahead[r] ? W'(16'hffff) : W'(8'hff);
    end
  end

  // each role as a choice among shifted copies of its pointer and reservation end
  logic [W-1:0] q0 [3];
  logic [W-1:0] q1 [3];
  logic [W-1:0] q2 [3];
  logic [W-1:0] e1 [3];
  logic [W-1:0] e2 [3];
  logic [2:0]   trunc0;
  logic [2:0]   trunc1;
  logic [2:0]   trunc2;
  logic [2:0]   refuse1;
  logic [2:0]   refuse2;
  logic [W-1:0] pos_f [3];
  logic [W-1:0] resv_f [3];
  logic [2:0]   open_f;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [W-1:0] x_m0;
      logic [W-1:0] x_m0k1;
      logic [W-1:0] x_all;
      logic [W-1:0] x_k1;
      logic [W-1:0] x_k1m2;
      logic [W-1:0] x_m0p4;
      logic [W-1:0] x_m0k1p4;
      logic [W-1:0] x_k1p4;
      logic [W-1:0] x_p4;
      logic [W-1:0] r_k1;
      logic [W-1:0] r_k1m2;
      logic [W-1:0] r_p4;
      logic [W-1:0] r_k1p4;
      logic [W-1:0] r_t0;
      logic [W-1:0] q2_raw;
      x_m0 = therm_add(x[r], amount[r][M0]);
      x_m0k1 = therm_add(x[r], amount[r][M0K1]);
      x_all = therm_add(x[r], amount[r][M0K1M2]);
      x_k1 = therm_add(x[r], amount[r][K1]);
      x_k1m2 = therm_add(x[r], amount[r][K1M2]);
      x_m0p4 = therm_add(x[r], amount[r][M0P4]);
      x_m0k1p4 = therm_add(x[r], amount[r][M0K1P4]);
      x_k1p4 = therm_add(x[r], amount[r][K1P4]);
      x_p4 = (x[r] << 4) | W'(4'hf);
      r_t0 = t0[r] ? r_in[r] : '0;
      r_k1 = t0[r] ? therm_add(r_in[r], amount[r][K1]) : '0;
      r_k1m2 = t0[r] ? therm_add(r_in[r], amount[r][K1M2]) : '0;
      r_p4 = t0[r] ? ((r_in[r] << 4) | W'(4'hf)) : '0;
      r_k1p4 = t0[r] ? therm_add(r_in[r], amount[r][K1P4]) : '0;
      q0[r] = open_in[r] ? ((x_m0 & mask_limit[r]) | r_t0) : x[r];
      trunc0[r] = open_in[r] & at_limit({x_m0[24], x_m0[16], x_m0[8]}, limit[r]);
      e1[r] = open_in[r] ? (x_m0p4 | r_p4) : x_p4;
      refuse1[r] = at_limit({e1[r][24], e1[r][16], e1[r][8]}, limit[r]);
      q1[r] = (open_in[r] ? (x_m0k1 | r_k1) : x_k1) & mask_limit[r];
      trunc1[r] = open_in[r] ? (past_limit(x[r], amount[r][M0M1], limit[r]) | (t0[r] & past_limit(r_in[r], amount[r][M1], limit[r]))) : past_limit(x[r], amount[r][M1], limit[r]);
      e2[r] = open_in[r] ? (x_m0k1p4 | r_k1p4) : x_k1p4;
      refuse2[r] = at_limit({e2[r][24], e2[r][16], e2[r][8]}, limit[r]);
      q2_raw = open_in[r] ? (x_all | r_k1m2) : x_k1m2;
      q2[r] = q2_raw & mask_limit[r];
      trunc2[r] = at_limit({q2_raw[24], q2_raw[16], q2_raw[8]}, limit[r]);
      if (!has1[r]) begin
        pos_f[r] = q0[r];
        resv_f[r] = r_in[r];
        open_f[r] = open_in[r] & ~t0[r] & ~trunc0[r];
      end else if (refuse1[r]) begin
        pos_f[r] = q0[r];
        resv_f[r] = r_in[r];
        open_f[r] = 1'b0;
      end else if (!has2[r] || refuse2[r]) begin
        pos_f[r] = q1[r];
        resv_f[r] = e1[r];
        open_f[r] = ~has2[r] & ~t1[r] & ~trunc1[r];
      end else begin
        pos_f[r] = q2[r];
        resv_f[r] = e2[r];
        open_f[r] = ~trunc2[r];
      end
    end
  end

  // maintenance: a pending close, a flush or a background allocation of one idle channel
  logic [15:0]  active;
  logic [15:0]  closed_now;
  logic [15:0]  flush_due;
  logic [15:0]  candidates;
  logic         maint_valid;
  logic [W-1:0] x_d;
  logic [W-1:0] r_d;
  logic         open_d;
  logic         ahead_d;
  logic         flush_d;
  logic [W-1:0] pos_d;
  logic         alloc_d;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      active[c] = (valid[0] & select[0][c]) | (valid[1] & select[1][c]) | (valid[2] & select[2][c]);
      closed_now[c] = eff_pos[c][8] | (eff_pos[c][7] & (~eff_open[c] | eff_resv[c][8]));
      flush_due[c] = expired_q[c] & eff_has_end[c] & ~eff_open[c] & ~eff_pos[c][7];
      candidates[c] = ~active[c] & ~maint_q[c] & ((closed_now[c] & (eff_ahead[c] | (alloc_ok[c] & spare_ok[3]))) | flush_due[c] | (~eff_ahead[c] & alloc_ok[c] & spare_ok[3]));
    end
    x_d = '0;
    r_d = '0;
    open_d = 1'b0;
    ahead_d = 1'b0;
    flush_d = 1'b0;
    alloc_d = 1'b0;
    pos_d = '0;
    for (int c = 0; c < 16; c++) begin
      x_d = x_d | ({W{maint_q[c]}} & W'(eff_pos[c]));
      r_d = r_d | ({W{maint_q[c]}} & W'(eff_resv[c]));
      open_d = open_d | (maint_q[c] & eff_open[c]);
      ahead_d = ahead_d | (maint_q[c] & eff_ahead[c]);
      flush_d = flush_d | (maint_q[c] & flush_due[c]);
      alloc_d = alloc_d | (maint_q[c] & alloc_ok[c]);
      // a flush moves the pointer to segment c mod 8 of the next line
      pos_d = pos_d | ({W{maint_q[c]}} & W'((32'd1 << (8 + c % 8)) - 32'd1));
    end
    if (!flush_d) begin
      pos_d = x_d;
    end
  end

  assign maint_valid = ((maint_q & ~active) != 16'd0) & ~closeout_busy;

  // line close at the end of the cycle, taking the ahead line or a new one
  logic [W-1:0] fin_pos [4];
  logic [W-1:0] fin_resv [4];
  logic [3:0]   fin_open;
  logic [3:0]   fin_ahead;
  logic [3:0]   fin_valid;
  logic [15:0]  fin_select [4];
  logic [3:0]   closed;
  logic [3:0]   grant;
  logic [3:0]   shift;
  logic [S-1:0] pos_next [4];
  logic [S-1:0] resv_next [4];
  logic [3:0]   ahead_next;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      fin_pos[r] = pos_f[r];
      fin_resv[r] = resv_f[r];
      fin_select[r] = select[r];
    end
    fin_pos[3] = pos_d;
    fin_resv[3] = r_d;
    fin_select[3] = maint_q;
    fin_open = {open_d, open_f};
    fin_ahead = {ahead_d, ahead};
    fin_valid = {maint_valid, valid};
    for (int k = 0; k < 4; k++) begin
      closed[k] = fin_pos[k][8] | (fin_pos[k][7] & (~fin_open[k] | fin_resv[k][8]));
      grant[k] = fin_valid[k] & (closed[k] | ~fin_ahead[k]) & ((k == 3) ? alloc_d : ((fin_select[k] & alloc_ok) != 16'd0)) & spare_ok[k];
      shift[k] = fin_valid[k] & closed[k] & (fin_ahead[k] | grant[k]);
      pos_next[k] = shift[k] ? fin_pos[k][S+7:8] : fin_pos[k][S-1:0];
      resv_next[k] = shift[k] ? fin_resv[k][S+7:8] : fin_resv[k][S-1:0];
      ahead_next[k] = shift[k] ? (fin_ahead[k] & grant[k]) : (fin_ahead[k] | grant[k]);
    end
  end

  // descriptors placed by each role, for the flush condition
  logic [3:0] desc_any;
  logic [3:0] desc_beyond;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic end0;
      logic end1;
      logic cut;
      end0 = open_in[r] & t0[r] & ~trunc0[r];
      end1 = has1[r] & ~refuse1[r] & t1[r] & ~trunc1[r];
      cut = trunc0[r] | (has1[r] & ~refuse1[r] & trunc1[r]) | (has2[r] & ~refuse1[r] & ~refuse2[r] & trunc2[r]);
      desc_any[r] = end0 | end1 | cut;
      desc_beyond[r] = (end0 & q0[r][8]) | (end1 & q1[r][8]) | (cut & (ahead[r] | third[r]));
    end
    desc_any[3] = 1'b0;
    desc_beyond[3] = 1'b0;
  end

  logic [3:0] fin_has_end;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      fin_has_end[r] = shift[r] ? desc_beyond[r] : (has_end_in[r] | desc_any[r]);
    end
    fin_has_end[3] = 1'b0;
    for (int c = 0; c < 16; c++) begin
      fin_has_end[3] = fin_has_end[3] | (maint_q[c] & eff_has_end[c] & ~shift[3] & ~flush_d);
    end
  end

  // close-out: two lowest open channels a cycle, picked one cycle ahead and kept out of the next pick
  logic [15:0] in_flight;
  logic [15:0] remaining;
  logic [15:0] remaining_rest;
  logic [15:0] next_first;
  logic [15:0] next_second;
  logic [15:0] next_maint;
  logic        closing_q;
  logic        picked_q;

  assign in_flight = pick_first | pick_second | (p_closeout ? (role_select[0] | role_select[1]) : 16'd0);
  assign remaining = eff_open & ~in_flight;
  assign remaining_rest = remaining & ~next_first;
  assign next_first = lowest(remaining);
  assign next_second = lowest(remaining_rest);
  assign closeout_next = picked_q;
  assign closeout_busy = p_loss | closing_q | picked_q | p_closeout;
  assign next_maint = lowest(candidates);

  always_ff @(posedge clk) begin
    if (clear) begin
      closing_q <= 1'b0;
      picked_q <= 1'b0;
      pick_first <= '0;
      pick_second <= '0;
    end else if ((p_loss || closing_q) && remaining != 16'd0) begin
      closing_q <= 1'b1;
      picked_q <= 1'b1;
      pick_first <= next_first;
      pick_second <= next_second;
    end else begin
      closing_q <= 1'b0;
      picked_q <= 1'b0;
      pick_first <= '0;
      pick_second <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int c = 0; c < 16; c++) begin
        pos_q[c] <= S'((32'd1 << (c % 8)) - 32'd1);
        resv_q[c] <= '0;
        idle_q[c] <= '0;
      end
      open_q <= '0;
      ahead_q <= '1;
      has_end_q <= '0;
      expired_q <= '0;
      maint_q <= '0;
      last_valid <= '0;
      bypass[0] <= '0;
      bypass[1] <= '0;
      bypass[2] <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        pos_q[c] <= eff_pos[c];
        resv_q[c] <= eff_resv[c];
        if (active[c]) begin
          idle_q[c] <= '0;
        end else if (idle_q[c] != 10'h3ff) begin
          idle_q[c] <= idle_q[c] + 10'd1;
        end
        expired_q[c] <= ~active[c] & (idle_q[c] >= cfg_flush);
      end
      open_q <= eff_open;
      ahead_q <= eff_ahead;
      has_end_q <= eff_has_end;
      maint_q <= (closeout_busy | closeout_next) ? 16'd0 : next_maint;
      last_valid <= fin_valid;
      for (int r = 0; r < 3; r++) begin
        for (int k = 0; k < 4; k++) begin
          bypass[r][k] <= fin_valid[k] & ((next_select[r] & fin_select[k]) != 16'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      last_select[k] <= fin_select[k];
      last_pos[k] <= pos_next[k];
      last_resv[k] <= resv_next[k];
    end
    last_open <= fin_open;
    last_ahead <= ahead_next;
    last_has_end <= fin_has_end;
    for (int r = 0; r < 3; r++) begin
      pre_pos[r] <= '0;
      pre_resv[r] <= '0;
      pre_open[r] <= 1'b0;
      pre_ahead[r] <= 1'b0;
      pre_has_end[r] <= 1'b0;
      for (int c = 0; c < 16; c++) begin
        if (next_select[r][c]) begin
          pre_pos[r] <= eff_pos[c];
          pre_resv[r] <= eff_resv[c];
          pre_open[r] <= eff_open[c];
          pre_ahead[r] <= eff_ahead[c];
          pre_has_end[r] <= eff_has_end[c];
        end
      end
    end
  end

  // per slot results for admission and descriptors
  logic [1:0]  s_role [3];
  logic [1:0]  s_phase [3];
  logic [1:0]  s_closes [3];
  logic [2:0]  s_present;
  logic [2:0]  s_sop;
  logic [2:0]  s_eop;
  logic [2:0]  s_nonzero;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      s_role[k] = slot_role[k];
      s_phase[k] = slot_phase[k];
      s_closes[k] = slot_closes[k];
      s_nonzero[k] = slot_count[k] != 4'd0;
    end
    // slot a is always the first of role a, slot b never starts a second packet
    s_role[0] = 2'd0;
    s_phase[0] = INITIAL;
    s_closes[0] = DROPPED;
    if (s_phase[1] == SECOND) begin
      s_phase[1] = DROPPED;
    end
    s_present = slot_present;
    s_sop = slot_sop & 3'b110;
    s_eop = slot_eop & 3'b011;
  end

  logic [2:0]   live;
  logic [W-1:0] start [3];
  logic [W-1:0] reach [3];
  logic [23:0]  mask [3];
  logic [2:0]   line_trunc;
  logic [1:0]   trunc_line [3];
  logic [1:0]   resv_line [3];
  logic [1:0]   start_line [3];
  logic [1:0]   reserve_line [3];
  logic [2:0]   starts;
  logic [2:0]   refused;
  logic [2:0]   err_close;
  logic [1:0]   err_line [3];
  logic [2:0]   ends;
  logic [1:0]   end_line [3];
  logic [7:0]   bank [3];
  logic [2:0]   initial_run;
  logic [2:0]   same_run [3];
  logic [3:0]   channel_of [3];
  logic [1:0]   claim_line [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0]   ro;
      logic [W-1:0] start_onehot;
      logic [1:0]   resv;
      ro = s_role[k];
      case (s_phase[k])
        INITIAL: begin
          live[k] = open_in[k];
          resv = {r_in[k][16], r_in[k][8]};
        end
        FIRST: begin
          live[k] = ~refuse1[ro];
          resv = {e1[ro][16], e1[ro][8]};
        end
        SECOND: begin
          live[k] = ~refuse2[ro];
          resv = {e2[ro][16], e2[ro][8]};
        end
        default: begin
          live[k] = 1'b0;
          resv = 2'd0;
        end
      endcase
      live[k] = live[k] & s_present[k] & valid[ro];
      resv_line[k] = line_before(resv);
      // start and reach straight from the pointer and the reservation end, as the phase bases are formed
      // a slot's own early read is its role's channel, read apart to share the load
      if (open_in[k]) begin
        start[k] = therm_add(x[k], slot_start_open[k]) | ((t0[ro] & slot_use_resv[k]) ? therm_add(r_in[k], slot_start_resv[k]) : '0);
        reach[k] = therm_add(x[k], slot_reach_open[k]) | ((t0[ro] & slot_use_resv[k]) ? therm_add(r_in[k], slot_reach_resv[k]) : '0);
      end else begin
        start[k] = therm_add(x[k], slot_start_closed[k]);
        reach[k] = therm_add(x[k], slot_reach_closed[k]);
      end
      mask[k] = live[k] ? (reach[k][23:0] & mask_limit[ro][23:0] & ~start[k][23:0]) : 24'd0;
      line_trunc[k] = live[k] & s_nonzero[k] & ~at_limit({start[k][24], start[k][16], start[k][8]}, limit[ro]) & at_limit({reach[k][24], reach[k][16], reach[k][8]}, limit[ro]);
      trunc_line[k] = limit[ro];
      start_onehot = ~start[k] & {start[k][W-2:0], 1'b1};
      for (int b = 0; b < 8; b++) begin
        bank[k][b] = start_onehot[b] | start_onehot[b + 8] | start_onehot[b + 16];
      end
      initial_run[k] = s_phase[k] == INITIAL;
      for (int j = 0; j < 3; j++) begin
        same_run[k][j] = (j < k) && s_present[j] && s_present[k] && (s_role[j] == ro) && (s_phase[j] == s_phase[k]) && (s_phase[k] != DROPPED);
      end
      // a start at this slot, its line and the line of its last reserved segment
      starts[k] = s_present[k] & s_sop[k] & valid[ro] & ((s_phase[k] == FIRST) | (s_phase[k] == SECOND));
      refused[k] = starts[k] & ((s_phase[k] == FIRST) ? refuse1[ro] : refuse2[ro]);
      start_line[k] = start[k][15] ? 2'd2 : start[k][7] ? 2'd1 : 2'd0;
      reserve_line[k] = resv_line[k];
      // the packet this slot's start closes with error
      case (s_closes[k])
        INITIAL: begin
          err_close[k] = s_present[k] & valid[ro] & open_in[k] & ~trunc0[ro];
          err_line[k] = line_before({q0[ro][16], q0[ro][8]});
        end
        FIRST: begin
          err_close[k] = s_present[k] & valid[ro] & ~refuse1[ro] & ~trunc1[ro];
          err_line[k] = line_before({q1[ro][16], q1[ro][8]});
        end
        default: begin
          err_close[k] = 1'b0;
          err_line[k] = 2'd0;
        end
      endcase
      // the packet this slot's end closes
      case (s_phase[k])
        INITIAL: begin
          ends[k] = s_present[k] & s_eop[k] & valid[ro] & open_in[k] & ~trunc0[ro];
          end_line[k] = line_before({q0[ro][16], q0[ro][8]});
        end
        FIRST: begin
          ends[k] = s_present[k] & s_eop[k] & valid[ro] & ~refuse1[ro] & ~trunc1[ro];
          end_line[k] = line_before({q1[ro][16], q1[ro][8]});
        end
        default: begin
          ends[k] = 1'b0;
          end_line[k] = 2'd0;
        end
      endcase
      // line of the last claimed segment of the packet still open at the end of the cycle
      claim_line[k] = line_before({pos_f[ro][16] | resv_f[ro][16], pos_f[ro][8] | resv_f[ro][8]});
      channel_of[k] = onehot_index(select[ro]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      w_slot <= '0;
      w_present <= '0;
      w_line_trunc <= '0;
      w_start <= '0;
      w_refused <= '0;
      w_err <= '0;
      w_end <= '0;
      w_closeout <= '0;
      r_valid <= '0;
      r_close <= '0;
      r_grant <= '0;
    end else begin
      w_slot <= {s_present[2] & valid[s_role[2]], s_present[1] & valid[s_role[1]], s_present[0] & valid[s_role[0]]};
      w_present <= live;
      w_line_trunc <= line_trunc;
      w_start <= starts & ~refused;
      w_refused <= refused;
      w_err <= err_close;
      w_end <= ends;
      w_closeout <= {p_closeout & valid[1], p_closeout & valid[0]};
      r_valid <= fin_valid;
      r_close <= shift;
      r_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      w_role[k] <= s_role[k];
      w_channel[k] <= channel_of[k];
      w_mask[k] <= mask[k];
      w_bank[k] <= bank[k];
      w_same_run[k] <= same_run[k];
      w_start_seg[k] <= bank_index(bank[k]);
      w_trunc_line[k] <= trunc_line[k];
      w_resv_line[k] <= resv_line[k];
      w_start_line[k] <= start_line[k];
      w_reserve_line[k] <= reserve_line[k];
      w_err_line[k] <= err_line[k];
      w_end_line[k] <= end_line[k];
      w_claim_line[k] <= claim_line[k];
    end
    w_initial <= initial_run;
    for (int k = 0; k < 4; k++) begin
      r_channel[k] <= onehot_index(fin_select[k]);
    end
    r_had_ahead <= fin_ahead;
  end

  // a word beyond the ahead line needs the line granted in the same cycle
  always_ff @(posedge clk) begin
    if (!clear) begin
      for (int r = 0; r < 3; r++) begin
        assert (!(valid[r] && (pos_f[r][16] || (open_f[r] && resv_f[r][16])) && !grant[r]))
          else $error("third line used without a grant");
      end
    end
  end

endmodule
