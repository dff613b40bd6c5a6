module ilrx_burst_plan (
  input  logic         clk,
  input  logic         clear,

  input  logic         grp_loss,
  input  logic         a_valid,
  input  logic [3:0]   a_channel,
  input  logic [3:0]   a_count,
  input  logic         a_end,
  input  logic         b_valid,
  input  logic [3:0]   b_channel,
  input  logic         b_sop,
  input  logic         b_disabled,
  input  logic [3:0]   b_count,
  input  logic [2:0]   b_word,
  input  logic         b_end,
  input  logic         c_valid,
  input  logic [3:0]   c_channel,
  input  logic         c_sop,
  input  logic         c_disabled,
  input  logic [3:0]   c_count,
  input  logic [2:0]   c_word,
  input  logic         c_end,
  input  logic         end_a_good,
  input  logic [2:0]   end_a_bytes,
  input  logic         end_b_good,
  input  logic [2:0]   end_b_bytes,
  input  logic         end_c_good,
  input  logic [2:0]   end_c_bytes,
  input  logic [5:0]   mark,
  input  logic [511:0] data,
  input  logic         closeout_next,
  input  logic [15:0]  pick_first,
  input  logic [15:0]  pick_second,

  output logic [15:0]  next_select [3],
  output logic         p_loss,
  output logic         p_closeout,
  output logic [2:0]   role_valid,
  output logic [15:0]  role_select [3],
  output logic [2:0]   role_t0,
  output logic [2:0]   role_has1,
  output logic [2:0]   role_t1,
  output logic [1:0]   role_has2,
  output logic [1:0]   role_t2,
  output logic [16:0]  role_amount [3][10],
  output logic [2:0]   slot_present,
  output logic [1:0]   slot_role [3],
  output logic [1:0]   slot_phase [3],
  output logic [1:0]   slot_closes [3],
  output logic [16:0]  slot_start_open [3],
  output logic [16:0]  slot_start_closed [3],
  output logic [16:0]  slot_start_resv [3],
  output logic [16:0]  slot_reach_open [3],
  output logic [16:0]  slot_reach_closed [3],
  output logic [16:0]  slot_reach_resv [3],
  output logic [2:0]   slot_use_resv,
  output logic [3:0]   slot_count [3],
  output logic [2:0]   slot_sop,
  output logic [2:0]   slot_eop,
  output logic [2:0]   slot_word [3],
  output logic [2:0]   eop_good,
  output logic [2:0]   eop_bytes [3],
  output logic [5:0]   p_mark,
  output logic [511:0] p_data
);

  // amounts, in the order the tracker expects them; m2 is the second packet's claim when it ends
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

  // phase codes of a slot's words
  localparam logic [1:0] INITIAL = 2'd0;
  localparam logic [1:0] FIRST = 2'd1;
  localparam logic [1:0] SECOND = 2'd2;
  localparam logic [1:0] DROPPED = 2'd3;

  logic b_same_a;
  logic c_same_a;
  logic c_same_b;

  assign b_same_a = a_valid & b_valid & (a_channel == b_channel);
  assign c_same_a = a_valid & c_valid & (a_channel == c_channel);
  assign c_same_b = b_valid & c_valid & (b_channel == c_channel);

  // each role is one channel and the slots it owns in link order
  logic [2:0] present [3];
  logic [2:0] sop [3];
  logic [2:0] disabled [3];
  logic [2:0] eop [3];
  logic [3:0] slot_count_in [3];

  assign slot_count_in[0] = a_count;
  assign slot_count_in[1] = b_count;
  assign slot_count_in[2] = c_count;

  always_comb begin
    present[0] = {c_same_a, b_same_a, a_valid};
    present[1] = {1'b0, c_same_b & ~b_same_a, b_valid & ~b_same_a};
    present[2] = {1'b0, 1'b0, c_valid & ~c_same_a & ~c_same_b};
    sop[0] = {c_sop, b_sop, 1'b0};
    sop[1] = {1'b0, c_sop, b_sop};
    sop[2] = {1'b0, 1'b0, c_sop};
    disabled[0] = {c_disabled, b_disabled, 1'b0};
    disabled[1] = {1'b0, c_disabled, b_disabled};
    disabled[2] = {1'b0, 1'b0, c_disabled};
    eop[0] = {c_end, b_end, a_end};
    eop[1] = {1'b0, c_end, b_end};
    eop[2] = {1'b0, 1'b0, c_end};
  end

  // scan of one role: the packet open at the start, then up to two packets started in the cycle
  logic [3:0] m0 [3];
  logic [3:0] m1 [3];
  logic [3:0] m2 [3];
  logic [2:0] t0;
  logic [2:0] t1;
  logic [2:0] t2;
  logic [2:0] has1;
  logic [1:0] has2;
  logic [1:0] element_phase [3][3];
  logic [1:0] element_closes [3][3];
  logic [4:0] element_offset [3][3];

  always_comb begin
    has2 = '0;
    for (int r = 0; r < 3; r++) begin
      logic [1:0] phase;
      logic       second;
      m0[r] = '0;
      m1[r] = '0;
      m2[r] = '0;
      t0[r] = 1'b0;
      t1[r] = 1'b0;
      t2[r] = 1'b0;
      has1[r] = 1'b0;
      second = 1'b0;
      phase = INITIAL;
      for (int e = 0; e < 3; e++) begin
        logic [3:0] n;
        n = (r == 0) ? slot_count_in[e] : (r == 1) ? slot_count_in[(e == 0) ? 1 : 2] : slot_count_in[2];
        element_phase[r][e] = DROPPED;
        element_closes[r][e] = DROPPED;
        element_offset[r][e] = '0;
        if (present[r][e]) begin
          // a burst of a disabled channel closes the open packet like a start, and starts none
          if (sop[r][e] | disabled[r][e]) begin
            element_closes[r][e] = phase;
            if (phase == INITIAL) begin
              t0[r] = 1'b1;
            end
            if (phase == FIRST) begin
              t1[r] = 1'b1;
            end
            if (disabled[r][e]) begin
              phase = DROPPED;
            end else if (has1[r]) begin
              phase = SECOND;
              second = 1'b1;
            end else begin
              phase = FIRST;
              has1[r] = 1'b1;
            end
          end
          element_phase[r][e] = phase;
          if (phase == INITIAL) begin
            element_offset[r][e] = 5'(m0[r]);
            m0[r] = m0[r] + n;
          end else if (phase == FIRST) begin
            element_offset[r][e] = 5'(m1[r]);
            m1[r] = m1[r] + n;
          end else if (phase == SECOND) begin
            element_offset[r][e] = 5'(m2[r]);
            m2[r] = m2[r] + n;
          end
          if (eop[r][e]) begin
            if (phase == INITIAL) begin
              t0[r] = 1'b1;
            end
            if (phase == FIRST) begin
              t1[r] = 1'b1;
            end
            if (phase == SECOND) begin
              t2[r] = 1'b1;
            end
            phase = DROPPED;
          end
        end
      end
      if (r < 2) begin
        has2[r % 2] = second;
      end
    end
  end

  // a packet that ends claims at least four segments
  logic [3:0] k1 [3];
  logic [3:0] k2 [3];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      k1[r] = (t1[r] && m1[r] < 4'd4) ? 4'd4 : m1[r];
      k2[r] = (t2[r] && m2[r] < 4'd4) ? 4'd4 : m2[r];
    end
  end

  // slot to role
  logic [1:0] role_of [3];
  logic [1:0] element_of [3];

  always_comb begin
    role_of[0] = 2'd0;
    element_of[0] = 2'd0;
    role_of[1] = b_same_a ? 2'd0 : 2'd1;
    element_of[1] = b_same_a ? 2'd1 : 2'd0;
    if (c_same_a) begin
      role_of[2] = 2'd0;
      element_of[2] = 2'd2;
    end else if (c_same_b) begin
      role_of[2] = 2'd1;
      element_of[2] = 2'd1;
    end else begin
      role_of[2] = 2'd2;
      element_of[2] = 2'd0;
    end
  end

  // role channels of the next cycle, also read early by the tracker
  always_comb begin
    if (closeout_next) begin
      next_select[0] = pick_first;
      next_select[1] = pick_second;
      next_select[2] = '0;
    end else begin
      next_select[0] = 16'(1) << a_channel;
      next_select[1] = 16'(1) << b_channel;
      next_select[2] = 16'(1) << c_channel;
    end
  end

  // during an alignment close-out the two slots carry error ends of the picked channels
  always_ff @(posedge clk) begin
    if (clear) begin
      p_loss <= 1'b0;
      p_closeout <= 1'b0;
      role_valid <= '0;
      slot_present <= '0;
      p_mark <= '0;
    end else if (closeout_next) begin
      p_loss <= 1'b0;
      p_closeout <= 1'b1;
      role_valid <= {1'b0, pick_second != 16'd0, pick_first != 16'd0};
      slot_present <= {1'b0, pick_second != 16'd0, pick_first != 16'd0};
      p_mark <= '0;
    end else begin
      p_loss <= grp_loss;
      p_closeout <= 1'b0;
      role_valid <= {present[2][0], present[1][0], present[0][0]};
      slot_present <= {c_valid, b_valid, a_valid};
      p_mark <= mark;
    end
  end

  always_ff @(posedge clk) begin
    if (closeout_next) begin
      for (int r = 0; r < 3; r++) begin
        for (int a = 0; a < 10; a++) begin
          role_amount[r][a] <= 17'd1;
        end
      end
      role_t0 <= 3'b011;
      role_t1 <= '0;
      role_t2 <= '0;
      role_has1 <= '0;
      role_has2 <= '0;
      for (int k = 0; k < 3; k++) begin
        slot_role[k] <= 2'(k);
        slot_phase[k] <= INITIAL;
        slot_closes[k] <= DROPPED;
        slot_start_open[k] <= 17'd1;
        slot_start_closed[k] <= 17'd1;
        slot_start_resv[k] <= 17'd1;
        slot_reach_open[k] <= 17'd1;
        slot_reach_closed[k] <= 17'd1;
        slot_reach_resv[k] <= 17'd1;
        slot_count[k] <= '0;
      end
      slot_use_resv <= '0;
      slot_sop <= '0;
      slot_eop <= 3'b011;
    end else begin
      for (int r = 0; r < 3; r++) begin
        role_amount[r][M0] <= 17'(1) << (5'(m0[r]));
        role_amount[r][M0K1] <= 17'(1) << (5'(m0[r]) + 5'(k1[r]));
        role_amount[r][M0K1M2] <= 17'(1) << (5'(m0[r]) + 5'(k1[r]) + 5'(k2[r]));
        role_amount[r][K1] <= 17'(1) << (5'(k1[r]));
        role_amount[r][K1M2] <= 17'(1) << (5'(k1[r]) + 5'(k2[r]));
        role_amount[r][M0P4] <= 17'(1) << (5'(m0[r]) + 5'd4);
        role_amount[r][M0K1P4] <= 17'(1) << (5'(m0[r]) + 5'(k1[r]) + 5'd4);
        role_amount[r][K1P4] <= 17'(1) << (5'(k1[r]) + 5'd4);
        role_amount[r][M0M1] <= 17'(1) << (5'(m0[r]) + 5'(m1[r]));
        role_amount[r][M1] <= 17'(1) << (5'(m1[r]));
      end
      role_t0 <= t0;
      role_t1 <= t1;
      role_t2 <= t2[1:0];
      role_has1 <= has1;
      role_has2 <= has2;
      // start and end of each slot's words as amounts over the pointer and the reservation end
      for (int k = 0; k < 3; k++) begin
        logic [1:0] phase;
        logic [4:0] offset;
        logic [4:0] reach;
        logic [4:0] base_open;
        logic [4:0] base_closed;
        logic [4:0] base_resv;
        phase = element_phase[role_of[k]][element_of[k]];
        offset = element_offset[role_of[k]][element_of[k]];
        reach = offset + 5'(slot_count_in[k]);
        if (phase == SECOND) begin
          base_open = 5'(m0[role_of[k]]) + 5'(k1[role_of[k]]);
          base_closed = 5'(k1[role_of[k]]);
          base_resv = 5'(k1[role_of[k]]);
        end else if (phase == FIRST) begin
          base_open = 5'(m0[role_of[k]]);
          base_closed = 5'd0;
          base_resv = 5'd0;
        end else begin
          base_open = 5'd0;
          base_closed = 5'd0;
          base_resv = 5'd0;
        end
        slot_role[k] <= role_of[k];
        slot_phase[k] <= phase;
        slot_closes[k] <= element_closes[role_of[k]][element_of[k]];
        slot_start_open[k] <= 17'(1) << (base_open + offset);
        slot_start_closed[k] <= 17'(1) << (base_closed + offset);
        slot_start_resv[k] <= 17'(1) << (base_resv + offset);
        slot_reach_open[k] <= 17'(1) << (base_open + reach);
        slot_reach_closed[k] <= 17'(1) << (base_closed + reach);
        slot_reach_resv[k] <= 17'(1) << (base_resv + reach);
        slot_use_resv[k] <= (phase == FIRST) | (phase == SECOND);
        slot_count[k] <= slot_count_in[k];
      end
      slot_sop <= {c_sop, b_sop, 1'b0};
      slot_eop <= {c_end, b_end, a_end};
    end
  end

  always_ff @(posedge clk) begin
    role_select <= next_select;
    slot_word[0] <= 3'd0;
    slot_word[1] <= b_word;
    slot_word[2] <= c_word;
    eop_good <= {end_c_good, end_b_good, end_a_good};
    eop_bytes[0] <= end_a_bytes;
    eop_bytes[1] <= end_b_bytes;
    eop_bytes[2] <= end_c_bytes;
    p_data <= data;
  end

endmodule
