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
  input  logic [2:0]  role_t1,
  input  logic [1:0]  role_has2,
  input  logic [1:0]  role_t2,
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
  logic [S-1:0] pointer_q [16];
  logic [S-1:0] reserve_end_q [16];
  logic [15:0]  open_q;
  logic [15:0]  ahead_q;
  logic [15:0]  has_end_q;
  logic [9:0]   idle_q [16];
  logic [15:0]  expired_q;
  logic [15:0]  maintenance_q;

  // results of the last cycle, written into the channel state one cycle later
  logic [3:0]   last_valid;
  logic [15:0]  last_select [4];
  logic [S-1:0] last_pointer [4];
  logic [S-1:0] last_reserve_end [4];
  logic [3:0]   last_open;
  logic [3:0]   last_ahead;
  logic [3:0]   last_has_end;

  // state read one cycle ahead, and which last result replaces it
  logic [S-1:0] early_pointer [3];
  logic [S-1:0] early_reserve_end [3];
  logic [2:0]   early_open;
  logic [2:0]   early_ahead;
  logic [2:0]   early_has_end;
  logic [3:0]   bypass [3];

  function automatic logic [W-1:0] thermometer_add(input logic [W-1:0] value, input logic [16:0] amount);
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
  logic [2:0]  initial_closes;
  logic [2:0]  first_closes;
  logic [2:0]  second_closes;
  logic [2:0]  has_first;
  logic [2:0]  has_second;
  logic [16:0] amount [3][10];

  always_comb begin
    // eight words a cycle, control words included, and a packet that ends claims at most four segments more
    for (int r = 0; r < 3; r++) begin
      amount[r][M0] = {8'd0, role_amount[r][M0][8:0]};
      amount[r][M0K1] = {4'd0, role_amount[r][M0K1][12:0]};
      amount[r][M0K1M2] = {3'd0, role_amount[r][M0K1M2][13:0]};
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
    initial_closes = role_t0;
    has_first = role_has1;
    first_closes = role_t1;
    // only roles a and b own two starting slots
    has_second = {1'b0, role_has2};
    second_closes = {1'b0, role_t2};
  end

  // channel state including the last results
  logic [S-1:0] effective_pointer [16];
  logic [S-1:0] effective_reserve_end [16];
  logic [15:0]  effective_open;
  logic [15:0]  effective_ahead;
  logic [15:0]  effective_has_end;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      effective_pointer[c] = pointer_q[c];
      effective_reserve_end[c] = reserve_end_q[c];
      effective_open[c] = open_q[c];
      effective_ahead[c] = ahead_q[c];
      effective_has_end[c] = has_end_q[c];
      for (int k = 0; k < 4; k++) begin
        if (last_valid[k] && last_select[k][c]) begin
          effective_pointer[c] = last_pointer[k];
          effective_reserve_end[c] = last_reserve_end[k];
          effective_open[c] = last_open[k];
          effective_ahead[c] = last_ahead[k];
          effective_has_end[c] = last_has_end[k];
        end
      end
    end
  end

  // role inputs: the early read, or a result of the last cycle
  logic [W-1:0] pointer_in [3];
  logic [W-1:0] reserve_in [3];
  logic [2:0]   open_in;
  logic [2:0]   ahead;
  logic [2:0]   has_end_in;
  logic [2:0]   asking;
  logic [2:0]   holding;
  logic [2:0]   rank_bound [3];
  logic [2:0]   taken;
  logic [2:0]   third;
  logic [1:0]   limit [3];
  logic [W-1:0] mask_limit [3];

  // spare line for the grant at a rank among the cycle's grants
  function automatic logic spare_at(input logic [3:0] spares, input logic [2:0] rank);
    return rank[2] ? 1'b0 : spares[rank[1:0]];
  endfunction

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      pointer_in[r] = W'(early_pointer[r]);
      reserve_in[r] = W'(early_reserve_end[r]);
      open_in[r] = early_open[r];
      ahead[r] = early_ahead[r];
      has_end_in[r] = early_has_end[r];
      for (int k = 0; k < 4; k++) begin
        if (bypass[r][k]) begin
          pointer_in[r] = W'(last_pointer[k]);
          reserve_in[r] = W'(last_reserve_end[k]);
          open_in[r] = last_open[k];
          ahead[r] = last_ahead[k];
          has_end_in[r] = last_has_end[k];
        end
      end
    end

    // Grants rank roles without an ahead line first, then roles with one, then the maintenance
    // slot. A line in reach must be granted, so its rank is bounded by every valid role before it,
    // which keeps the line pool's counts off the pointer loop.
    asking = valid & ~ahead;
    holding = valid & ahead;
    for (int r = 0; r < 3; r++) begin
      rank_bound[r] = '0;
      for (int j = 0; j < 3; j++) begin
        if (ahead[r]) begin
          rank_bound[r] = rank_bound[r] + 3'(asking[j]) + 3'(holding[j] && j < r);
        end else begin
          rank_bound[r] = rank_bound[r] + 3'(asking[j] && j < r);
        end
      end
    end

    // a line taken in this cycle is in reach when its grant is certain
    for (int r = 0; r < 3; r++) begin
      taken[r] = ((select[r] & third_ok) != 16'd0) & spare_at(spare_ok, rank_bound[r]);
      third[r] = ahead[r] & taken[r];
      limit[r] = {third[r], ahead[r] ^ taken[r]};
      mask_limit[r] = third[r] ? W'(24'hffffff) : (ahead[r] | taken[r]) ? W'(16'hffff) : W'(8'hff);
    end
  end

  // each role as a choice among shifted copies of its pointer and reservation end
  logic [W-1:0] pointer_initial [3];
  logic [W-1:0] pointer_first [3];
  logic [W-1:0] pointer_second [3];
  logic [W-1:0] reserve_first [3];
  logic [W-1:0] reserve_second [3];
  logic [2:0]   truncated_initial;
  logic [2:0]   truncated_first;
  logic [2:0]   truncated_second;
  logic [2:0]   refused_first;
  logic [2:0]   refused_second;
  logic [W-1:0] role_pointer [3];
  logic [W-1:0] role_reserve_end [3];
  logic [2:0]   role_open;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [W-1:0] pointer_m0;
      logic [W-1:0] pointer_m0k1;
      logic [W-1:0] pointer_m0k1m2;
      logic [W-1:0] pointer_k1;
      logic [W-1:0] pointer_k1m2;
      logic [W-1:0] pointer_m0p4;
      logic [W-1:0] pointer_m0k1p4;
      logic [W-1:0] pointer_k1p4;
      logic [W-1:0] pointer_p4;
      logic [W-1:0] reserve_k1;
      logic [W-1:0] reserve_k1m2;
      logic [W-1:0] reserve_p4;
      logic [W-1:0] reserve_k1p4;
      logic [W-1:0] reserve_closed;
      logic [W-1:0] unmasked_second;
      pointer_m0 = thermometer_add(pointer_in[r], amount[r][M0]);
      pointer_m0k1 = thermometer_add(pointer_in[r], amount[r][M0K1]);
      pointer_m0k1m2 = thermometer_add(pointer_in[r], amount[r][M0K1M2]);
      pointer_k1 = thermometer_add(pointer_in[r], amount[r][K1]);
      pointer_k1m2 = thermometer_add(pointer_in[r], amount[r][K1M2]);
      pointer_m0p4 = thermometer_add(pointer_in[r], amount[r][M0P4]);
      pointer_m0k1p4 = thermometer_add(pointer_in[r], amount[r][M0K1P4]);
      pointer_k1p4 = thermometer_add(pointer_in[r], amount[r][K1P4]);
      pointer_p4 = (pointer_in[r] << 4) | W'(4'hf);
      reserve_closed = initial_closes[r] ? reserve_in[r] : '0;
      reserve_k1 = initial_closes[r] ? thermometer_add(reserve_in[r], amount[r][K1]) : '0;
      reserve_k1m2 = initial_closes[r] ? thermometer_add(reserve_in[r], amount[r][K1M2]) : '0;
      reserve_p4 = initial_closes[r] ? ((reserve_in[r] << 4) | W'(4'hf)) : '0;
      reserve_k1p4 = initial_closes[r] ? thermometer_add(reserve_in[r], amount[r][K1P4]) : '0;
      pointer_initial[r] = open_in[r] ? ((pointer_m0 & mask_limit[r]) | reserve_closed) : pointer_in[r];
      truncated_initial[r] = open_in[r] & at_limit({pointer_m0[24], pointer_m0[16], pointer_m0[8]}, limit[r]);
      reserve_first[r] = open_in[r] ? (pointer_m0p4 | reserve_p4) : pointer_p4;
      refused_first[r] = at_limit({reserve_first[r][24], reserve_first[r][16], reserve_first[r][8]}, limit[r]);
      pointer_first[r] = (open_in[r] ? (pointer_m0k1 | reserve_k1) : pointer_k1) & mask_limit[r];
      truncated_first[r] = open_in[r] ? (past_limit(pointer_in[r], amount[r][M0M1], limit[r]) | (initial_closes[r] & past_limit(reserve_in[r], amount[r][M1], limit[r]))) : past_limit(pointer_in[r], amount[r][M1], limit[r]);
      reserve_second[r] = open_in[r] ? (pointer_m0k1p4 | reserve_k1p4) : pointer_k1p4;
      refused_second[r] = at_limit({reserve_second[r][24], reserve_second[r][16], reserve_second[r][8]}, limit[r]);
      unmasked_second = open_in[r] ? (pointer_m0k1m2 | reserve_k1m2) : pointer_k1m2;
      pointer_second[r] = unmasked_second & mask_limit[r];
      truncated_second[r] = at_limit({unmasked_second[24], unmasked_second[16], unmasked_second[8]}, limit[r]);
      if (!has_first[r]) begin
        role_pointer[r] = pointer_initial[r];
        role_reserve_end[r] = reserve_in[r];
        role_open[r] = open_in[r] & ~initial_closes[r] & ~truncated_initial[r];
      end else if (refused_first[r]) begin
        role_pointer[r] = pointer_initial[r];
        role_reserve_end[r] = reserve_in[r];
        role_open[r] = 1'b0;
      end else if (!has_second[r] || refused_second[r]) begin
        role_pointer[r] = pointer_first[r];
        role_reserve_end[r] = reserve_first[r];
        role_open[r] = ~has_second[r] & ~first_closes[r] & ~truncated_first[r];
      end else begin
        role_pointer[r] = pointer_second[r];
        role_reserve_end[r] = reserve_second[r];
        role_open[r] = ~second_closes[r] & ~truncated_second[r];
      end
    end
  end

  // maintenance: a pending close, a flush or a background allocation of one idle channel
  logic [15:0]  active;
  logic [15:0]  closed_now;
  logic [15:0]  flush_due;
  logic [15:0]  candidates;
  logic         maintenance_valid;
  logic [W-1:0] maintenance_pointer_in;
  logic [W-1:0] maintenance_reserve;
  logic         maintenance_open;
  logic         maintenance_ahead;
  logic         maintenance_flush;
  logic [W-1:0] maintenance_pointer;
  logic         maintenance_allocate;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      active[c] = (valid[0] & select[0][c]) | (valid[1] & select[1][c]) | (valid[2] & select[2][c]);
      closed_now[c] = effective_pointer[c][8] | (effective_pointer[c][7] & (~effective_open[c] | effective_reserve_end[c][8]));
      flush_due[c] = expired_q[c] & effective_has_end[c] & ~effective_open[c] & ~effective_pointer[c][7];
      candidates[c] = ~active[c] & ~maintenance_q[c] & ((closed_now[c] & (effective_ahead[c] | (alloc_ok[c] & spare_ok[0]))) | flush_due[c] | (~effective_ahead[c] & alloc_ok[c] & spare_ok[0]));
    end
    maintenance_pointer_in = '0;
    maintenance_reserve = '0;
    maintenance_open = 1'b0;
    maintenance_ahead = 1'b0;
    maintenance_flush = 1'b0;
    maintenance_allocate = 1'b0;
    maintenance_pointer = '0;
    for (int c = 0; c < 16; c++) begin
      maintenance_pointer_in = maintenance_pointer_in | ({W{maintenance_q[c]}} & W'(effective_pointer[c]));
      maintenance_reserve = maintenance_reserve | ({W{maintenance_q[c]}} & W'(effective_reserve_end[c]));
      maintenance_open = maintenance_open | (maintenance_q[c] & effective_open[c]);
      maintenance_ahead = maintenance_ahead | (maintenance_q[c] & effective_ahead[c]);
      maintenance_flush = maintenance_flush | (maintenance_q[c] & flush_due[c]);
      maintenance_allocate = maintenance_allocate | (maintenance_q[c] & alloc_ok[c]);
      // a flush moves the pointer to segment c mod 8 of the next line
      maintenance_pointer = maintenance_pointer | ({W{maintenance_q[c]}} & W'((32'd1 << (8 + c % 8)) - 32'd1));
    end
    if (!maintenance_flush) begin
      maintenance_pointer = maintenance_pointer_in;
    end
  end

  assign maintenance_valid = ((maintenance_q & ~active) != 16'd0) & ~closeout_busy;

  // line close at the end of the cycle, taking the ahead line or a new one
  logic [W-1:0] final_pointer [4];
  logic [W-1:0] final_reserve_end [4];
  logic [3:0]   final_open;
  logic [3:0]   final_ahead;
  logic [3:0]   final_valid;
  logic [15:0]  final_select [4];
  logic [3:0]   closed;
  logic [3:0]   below_cap;
  logic [2:0]   early_grant;
  logic [3:0]   grant;
  logic [3:0]   shift;
  logic [S-1:0] next_pointer [4];
  logic [S-1:0] next_reserve_end [4];
  logic [3:0]   next_ahead;

  always_comb begin
    logic [2:0] asks;
    logic [2:0] closes;
    logic [2:0] may_close;
    logic [2:0] early_rank;
    logic [2:0] late_rank;
    logic [2:0] role_bound;
    for (int r = 0; r < 3; r++) begin
      final_pointer[r] = role_pointer[r];
      final_reserve_end[r] = role_reserve_end[r];
      final_select[r] = select[r];
    end
    final_pointer[3] = maintenance_pointer;
    final_reserve_end[3] = maintenance_reserve;
    final_select[3] = maintenance_q;
    final_open = {maintenance_open, role_open};
    final_ahead = {maintenance_ahead, ahead};
    final_valid = {maintenance_valid, valid};
    for (int k = 0; k < 4; k++) begin
      closed[k] = final_pointer[k][8] | (final_pointer[k][7] & (~final_open[k] | final_reserve_end[k][8]));
      below_cap[k] = final_valid[k] & ((k == 3) ? maintenance_allocate : ((final_select[k] & alloc_ok) != 16'd0));
    end

    // grants in rank order: roles without an ahead line, roles that close into theirs, and the
    // maintenance slot against every line the roles may take, so that no other close feeds a shift
    asks = below_cap[2:0] & ~ahead;
    closes = below_cap[2:0] & ahead & closed[2:0];
    may_close = below_cap[2:0] & ahead;
    early_rank = '0;
    for (int r = 0; r < 3; r++) begin
      early_grant[r] = asks[r] & spare_at(spare_ok, early_rank);
      early_rank = early_rank + 3'(asks[r]);
    end
    late_rank = early_rank;
    role_bound = early_rank;
    for (int r = 0; r < 3; r++) begin
      grant[r] = early_grant[r] | (closes[r] & spare_at(spare_ok, late_rank));
      late_rank = late_rank + 3'(closes[r]);
      role_bound = role_bound + 3'(may_close[r]);
    end
    grant[3] = below_cap[3] & (closed[3] | ~final_ahead[3]) & spare_at(spare_ok, role_bound);

    for (int k = 0; k < 4; k++) begin
      shift[k] = final_valid[k] & closed[k] & (final_ahead[k] | ((k == 3) ? grant[3] : early_grant[k]));
      next_pointer[k] = shift[k] ? final_pointer[k][S+7:8] : final_pointer[k][S-1:0];
      next_reserve_end[k] = shift[k] ? final_reserve_end[k][S+7:8] : final_reserve_end[k][S-1:0];
      next_ahead[k] = shift[k] ? (final_ahead[k] & grant[k]) : (final_ahead[k] | grant[k]);
    end
  end

  // descriptors placed by each role, for the flush condition
  logic [3:0] descriptor_any;
  logic [3:0] descriptor_beyond;
  logic [3:0] descriptor_third;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic ends_initial;
      logic ends_first;
      logic ends_second;
      logic cut;
      ends_initial = open_in[r] & initial_closes[r] & ~truncated_initial[r];
      ends_first = has_first[r] & ~refused_first[r] & first_closes[r] & ~truncated_first[r];
      ends_second = has_second[r] & ~refused_first[r] & ~refused_second[r] & second_closes[r] & ~truncated_second[r];
      cut = truncated_initial[r] | (has_first[r] & ~refused_first[r] & truncated_first[r]) | (has_second[r] & ~refused_first[r] & ~refused_second[r] & truncated_second[r]);
      descriptor_any[r] = ends_initial | ends_first | ends_second | cut;
      descriptor_beyond[r] = (ends_initial & pointer_initial[r][8]) | (ends_first & pointer_first[r][8]) | (ends_second & pointer_second[r][8]) | (cut & (limit[r] != 2'd0));
      descriptor_third[r] = (ends_initial & pointer_initial[r][16]) | (ends_first & pointer_first[r][16]) | (ends_second & pointer_second[r][16]) | (cut & limit[r][1]);
    end
    descriptor_any[3] = 1'b0;
    descriptor_beyond[3] = 1'b0;
    descriptor_third[3] = 1'b0;
  end

  // The end flag is that of the current line, or of the ahead line while the pointer is past the
  // current one, since that line becomes current when the owed close is taken.
  logic [3:0] final_has_end;

  always_comb begin
    logic maintenance_has_end;
    for (int r = 0; r < 3; r++) begin
      if (!shift[r]) begin
        final_has_end[r] = has_end_in[r] | descriptor_any[r];
      end else if (final_pointer[r][16]) begin
        final_has_end[r] = descriptor_third[r];
      end else begin
        final_has_end[r] = descriptor_beyond[r] | (has_end_in[r] & pointer_in[r][8]);
      end
    end
    maintenance_has_end = 1'b0;
    for (int c = 0; c < 16; c++) begin
      maintenance_has_end = maintenance_has_end | (maintenance_q[c] & effective_has_end[c]);
    end
    final_has_end[3] = maintenance_has_end & ~maintenance_flush & (~shift[3] | maintenance_pointer_in[8]);
  end

  // close-out: the lowest open channel a cycle, picked one cycle ahead and kept out of the next pick.
  // A descriptor queue writes one a cycle, so one close a cycle never makes a queue grow. The second
  // pick stays at 0.
  logic [15:0] in_flight;
  logic [15:0] remaining;
  logic [15:0] next_first;
  logic [15:0] next_maintenance;
  logic        closing_q;
  logic        picked_q;

  assign in_flight = pick_first | pick_second | (p_closeout ? (role_select[0] | role_select[1]) : 16'd0);
  assign remaining = effective_open & ~in_flight;
  assign next_first = lowest(remaining);
  assign closeout_next = picked_q;
  assign closeout_busy = p_loss | closing_q | picked_q | p_closeout;
  assign next_maintenance = lowest(candidates);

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
      pick_second <= '0;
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
        pointer_q[c] <= S'((32'd1 << (c % 8)) - 32'd1);
        reserve_end_q[c] <= '0;
        idle_q[c] <= '0;
      end
      open_q <= '0;
      ahead_q <= '1;
      has_end_q <= '0;
      expired_q <= '0;
      maintenance_q <= '0;
      last_valid <= '0;
      bypass[0] <= '0;
      bypass[1] <= '0;
      bypass[2] <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        pointer_q[c] <= effective_pointer[c];
        reserve_end_q[c] <= effective_reserve_end[c];
        if (active[c]) begin
          idle_q[c] <= '0;
        end else if (idle_q[c] != 10'h3ff) begin
          idle_q[c] <= idle_q[c] + 10'd1;
        end
        expired_q[c] <= ~active[c] & (idle_q[c] >= cfg_flush);
      end
      open_q <= effective_open;
      ahead_q <= effective_ahead;
      has_end_q <= effective_has_end;
      maintenance_q <= (closeout_busy | closeout_next) ? 16'd0 : next_maintenance;
      last_valid <= final_valid;
      for (int r = 0; r < 3; r++) begin
        for (int k = 0; k < 4; k++) begin
          bypass[r][k] <= final_valid[k] & ((next_select[r] & final_select[k]) != 16'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      last_select[k] <= final_select[k];
      last_pointer[k] <= next_pointer[k];
      last_reserve_end[k] <= next_reserve_end[k];
    end
    last_open <= final_open;
    last_ahead <= next_ahead;
    last_has_end <= final_has_end;
    for (int r = 0; r < 3; r++) begin
      early_pointer[r] <= '0;
      early_reserve_end[r] <= '0;
      early_open[r] <= 1'b0;
      early_ahead[r] <= 1'b0;
      early_has_end[r] <= 1'b0;
      for (int c = 0; c < 16; c++) begin
        if (next_select[r][c]) begin
          early_pointer[r] <= effective_pointer[c];
          early_reserve_end[r] <= effective_reserve_end[c];
          early_open[r] <= effective_open[c];
          early_ahead[r] <= effective_ahead[c];
          early_has_end[r] <= effective_has_end[c];
        end
      end
    end
  end

  // per slot results for admission and descriptors
  logic [1:0]  fixed_role [3];
  logic [1:0]  fixed_phase [3];
  logic [1:0]  fixed_closes [3];
  logic [2:0]  fixed_present;
  logic [2:0]  fixed_sop;
  logic [2:0]  has_words;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fixed_role[k] = slot_role[k];
      fixed_phase[k] = slot_phase[k];
      fixed_closes[k] = slot_closes[k];
      has_words[k] = slot_count[k] != 4'd0;
    end
    // slot a is always the first of role a, slot b never starts a second packet
    fixed_role[0] = 2'd0;
    fixed_phase[0] = INITIAL;
    fixed_closes[0] = DROPPED;
    if (fixed_phase[1] == SECOND) begin
      fixed_phase[1] = DROPPED;
    end
    fixed_present = slot_present;
    fixed_sop = slot_sop & 3'b110;
  end

  logic [2:0]   live;
  logic [W-1:0] start [3];
  logic [W-1:0] reach [3];
  logic [23:0]  mask [3];
  logic [2:0]   line_truncation;
  logic [1:0]   truncation_line [3];
  logic [1:0]   start_line [3];
  logic [1:0]   reserve_line [3];
  logic [2:0]   starts;
  logic [2:0]   refused;
  logic [2:0]   error_close;
  logic [1:0]   error_line [3];
  logic [2:0]   ends;
  logic [1:0]   end_line [3];
  logic [7:0]   bank [3];
  logic [2:0]   initial_run;
  logic [2:0]   same_run [3];
  logic [3:0]   channel_of [3];
  logic [1:0]   claim_line [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0]   role;
      logic [W-1:0] start_onehot;
      logic [1:0]   reserve_bits;
      role = fixed_role[k];
      case (fixed_phase[k])
        INITIAL: begin
          live[k] = open_in[k];
          reserve_bits = {reserve_in[k][16], reserve_in[k][8]};
        end
        FIRST: begin
          live[k] = ~refused_first[role];
          reserve_bits = {reserve_first[role][16], reserve_first[role][8]};
        end
        SECOND: begin
          live[k] = ~refused_second[role];
          reserve_bits = {reserve_second[role][16], reserve_second[role][8]};
        end
        default: begin
          live[k] = 1'b0;
          reserve_bits = 2'd0;
        end
      endcase
      live[k] = live[k] & fixed_present[k] & valid[role];
      reserve_line[k] = line_before(reserve_bits);
      // start and reach straight from the pointer and the reservation end, as the phase bases are formed
      // a slot's own early read is its role's channel, read apart to share the load
      if (open_in[k]) begin
        start[k] = thermometer_add(pointer_in[k], slot_start_open[k]) | ((initial_closes[role] & slot_use_resv[k]) ? thermometer_add(reserve_in[k], slot_start_resv[k]) : '0);
        reach[k] = thermometer_add(pointer_in[k], slot_reach_open[k]) | ((initial_closes[role] & slot_use_resv[k]) ? thermometer_add(reserve_in[k], slot_reach_resv[k]) : '0);
      end else begin
        start[k] = thermometer_add(pointer_in[k], slot_start_closed[k]);
        reach[k] = thermometer_add(pointer_in[k], slot_reach_closed[k]);
      end
      mask[k] = live[k] ? (reach[k][23:0] & mask_limit[role][23:0] & ~start[k][23:0]) : 24'd0;
      line_truncation[k] = live[k] & has_words[k] & ~at_limit({start[k][24], start[k][16], start[k][8]}, limit[role]) & at_limit({reach[k][24], reach[k][16], reach[k][8]}, limit[role]);
      truncation_line[k] = limit[role];
      start_onehot = ~start[k] & {start[k][W-2:0], 1'b1};
      for (int b = 0; b < 8; b++) begin
        bank[k][b] = start_onehot[b] | start_onehot[b + 8] | start_onehot[b + 16];
      end
      initial_run[k] = fixed_phase[k] == INITIAL;
      for (int j = 0; j < 3; j++) begin
        same_run[k][j] = (j < k) && fixed_present[j] && fixed_present[k] && (fixed_role[j] == role) && (fixed_phase[j] == fixed_phase[k]) && (fixed_phase[k] != DROPPED);
      end
      // a start at this slot, its line and the line of its last reserved segment
      starts[k] = fixed_present[k] & fixed_sop[k] & valid[role] & ((fixed_phase[k] == FIRST) | (fixed_phase[k] == SECOND));
      refused[k] = starts[k] & ((fixed_phase[k] == FIRST) ? refused_first[role] : refused_second[role]);
      start_line[k] = start[k][15] ? 2'd2 : start[k][7] ? 2'd1 : 2'd0;
      // the packet that this slot's start, or a burst of a disabled channel, closes with error
      case (fixed_closes[k])
        INITIAL: begin
          error_close[k] = fixed_present[k] & valid[role] & open_in[k] & ~truncated_initial[role];
          error_line[k] = line_before({pointer_initial[role][16], pointer_initial[role][8]});
        end
        FIRST: begin
          error_close[k] = fixed_present[k] & valid[role] & ~refused_first[role] & ~truncated_first[role];
          error_line[k] = line_before({pointer_first[role][16], pointer_first[role][8]});
        end
        default: begin
          error_close[k] = 1'b0;
          error_line[k] = 2'd0;
        end
      endcase
      // the packet this slot's end closes
      case (fixed_phase[k])
        INITIAL: begin
          ends[k] = fixed_present[k] & slot_eop[k] & valid[role] & open_in[k] & ~truncated_initial[role];
          end_line[k] = line_before({pointer_initial[role][16], pointer_initial[role][8]});
        end
        FIRST: begin
          ends[k] = fixed_present[k] & slot_eop[k] & valid[role] & ~refused_first[role] & ~truncated_first[role];
          end_line[k] = line_before({pointer_first[role][16], pointer_first[role][8]});
        end
        SECOND: begin
          ends[k] = fixed_present[k] & slot_eop[k] & valid[role] & ~refused_second[role] & ~truncated_second[role];
          end_line[k] = line_before({pointer_second[role][16], pointer_second[role][8]});
        end
        default: begin
          ends[k] = 1'b0;
          end_line[k] = 2'd0;
        end
      endcase
      // line of the last claimed segment of the packet still open at the end of the cycle
      claim_line[k] = line_before({role_pointer[role][16] | role_reserve_end[role][16], role_pointer[role][8] | role_reserve_end[role][8]});
      channel_of[k] = onehot_index(select[role]);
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
      w_slot <= {fixed_present[2] & valid[fixed_role[2]], fixed_present[1] & valid[fixed_role[1]], fixed_present[0] & valid[fixed_role[0]]};
      w_present <= live;
      w_line_trunc <= line_truncation;
      w_start <= starts & ~refused;
      w_refused <= refused;
      w_err <= error_close;
      w_end <= ends;
      w_closeout <= {p_closeout & valid[1], p_closeout & valid[0]};
      r_valid <= final_valid;
      r_close <= shift;
      r_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      w_role[k] <= fixed_role[k];
      w_channel[k] <= channel_of[k];
      w_mask[k] <= mask[k];
      w_bank[k] <= bank[k];
      w_same_run[k] <= same_run[k];
      w_start_seg[k] <= bank_index(bank[k]);
      w_trunc_line[k] <= truncation_line[k];
      w_resv_line[k] <= reserve_line[k];
      w_start_line[k] <= start_line[k];
      w_reserve_line[k] <= reserve_line[k];
      w_err_line[k] <= error_line[k];
      w_end_line[k] <= end_line[k];
      w_claim_line[k] <= claim_line[k];
    end
    w_initial <= initial_run;
    for (int k = 0; k < 4; k++) begin
      r_channel[k] <= onehot_index(final_select[k]);
    end
    r_had_ahead <= final_ahead;
  end

  // a word beyond the lines held needs the line granted in the same cycle
  always_ff @(posedge clk) begin
    if (!clear) begin
      for (int r = 0; r < 3; r++) begin
        assert (!(valid[r] && (role_pointer[r][16] || (role_open[r] && role_reserve_end[r][16])) && !grant[r]))
          else $error("third line used without a grant");
        assert (!(valid[r] && !ahead[r] && !pointer_in[r][8] && (role_pointer[r][8] || (role_open[r] && role_reserve_end[r][8])) && !grant[r]))
          else $error("line without an ahead line used without a grant");
      end
    end
  end

endmodule
