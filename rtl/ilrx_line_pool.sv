module ilrx_line_pool #(
  parameter int DATA_WAIT = 4
) (
  input  logic         clk,
  input  logic         clear,
  input  logic [5:0]   stamp,
  input  logic [111:0] cfg_line_cap,

  // grants and closes decided by the tracker in the last cycle
  input  logic [3:0]   fin_valid,
  input  logic [3:0]   fin_channel [4],
  input  logic [3:0]   fin_close,
  input  logic [3:0]   fin_grant,
  input  logic [3:0]   fin_had_ahead,

  output logic [15:0]  alloc_ok,
  output logic [3:0]   spare_ok,
  output logic [15:0]  third_ok,
  output logic [6:0]   grant_line [4],
  output logic [6:0]   cur_line [16],
  output logic [6:0]   ahead_line [16],
  output logic [6:0]   closed_line [4],
  output logic [6:0]   next_line [4],

  // close records from the descriptor stage
  input  logic [3:0]   close_valid,
  input  logic [6:0]   close_line [4],
  input  logic [6:0]   close_next [4],
  input  logic [1:0]   close_ends [4],
  input  logic         close_cont [4],
  input  logic [15:0]  close_mask,

  // oldest write of each descriptor queue, for the commit
  input  logic [1:0]   head_valid,
  input  logic [5:0]   head_stamp [2],

  // writes launched to the SRAMs, checked against committed lines
  input  logic [9:0]   launch_valid,
  input  logic [6:0]   launch_line [10],

  input  logic         free_valid,
  input  logic [6:0]   free_line,
  input  logic [3:0]   free_channel,
  output logic         free_pop,

  output logic [6:0]   in_use [16],
  output logic [7:0]   free_count,
  output logic [895:0] table_next,
  output logic [255:0] table_ends,
  output logic [127:0] table_cont,
  output logic [127:0] commit_gray
);

  localparam int SPARES = 8;

  // free lines not yet taken, and lines taken ahead of their grant
  logic [127:0] free_map_q;
  logic [6:0]   spare_q [SPARES];
  logic [3:0]   spare_count_q;
  logic [6:0]   in_use_q [16];
  logic [7:0]   free_count_q;
  logic         returned_q;
  logic [6:0]   returned_line_q;
  logic [3:0]   returned_channel_q;

  // grants of the last cycle are taken from the spares now
  logic [2:0] grants;
  logic [2:0] grant_rank [4];

  always_comb begin
    grant_rank[0] = 3'd0;
    for (int f = 1; f < 4; f++) begin
      grant_rank[f] = grant_rank[f-1] + 3'(fin_valid[f-1] & fin_grant[f-1]);
    end
    grants = grant_rank[3] + 3'(fin_valid[3] & fin_grant[3]);
  end

  // the tracker may grant as many lines as are left after this cycle's takes
  logic [3:0] spares_left;

  assign spares_left = spare_count_q - 4'(grants);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spare_ok[k] = spares_left > 4'(k);
    end
  end

  // The line caps as the grants read them, one register after the copy from the ring. The room for
  // a grant that the pointer loop reads is registered from the incoming copy, so that it and the
  // grant compare with the same cap in every cycle, also in the cycle in which a new cap applies.
  logic [111:0] cap_q;

  always_ff @(posedge clk) begin
    cap_q <= cfg_line_cap;
  end

  // the register file sends a line cap of 3 or more; this cycle's grants count already
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [6:0] cap;
      logic       taking;
      cap = cap_q[7*c +: 7];
      taking = 1'b0;
      for (int f = 0; f < 4; f++) begin
        taking = taking | (fin_valid[f] & fin_grant[f] & (fin_channel[f] == 4'(c)));
      end
      alloc_ok[c] = taking ? (8'(in_use_q[c]) + 8'd1 < 8'(cap)) : (in_use_q[c] < cap);
    end
  end

  // room for a grant whatever was granted in the last cycle, registered for the tracker
  logic [15:0] third_ok_q;

  assign third_ok = third_ok_q;

  // line each grant of the last cycle takes
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      grant_line[f] = spare_q[grant_rank[f]];
    end
  end

  // line map: a close makes the ahead line current, a grant gives a new ahead line
  logic [6:0] cur_q [16];
  logic [6:0] ahead_q [16];

  // a channel granted a line in the last cycle without an ahead line wrote into it as its ahead line
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      cur_line[c] = cur_q[c];
      ahead_line[c] = ahead_q[c];
      for (int f = 0; f < 4; f++) begin
        if (fin_valid[f] && fin_grant[f] && !fin_had_ahead[f] && fin_channel[f] == 4'(c)) begin
          ahead_line[c] = grant_line[f];
        end
      end
    end
  end

  // two free lines a cycle move to the spares, the lowest and the highest; the search reads a
  // registered summary of the map in groups of 16 lines to keep it short
  logic [7:0]   group_any_q;
  logic [3:0]   group_low_q [8];
  logic [3:0]   group_high_q [8];
  logic [6:0]   low_line;
  logic [6:0]   high_line;
  logic         low_found;
  logic         two_found;

  always_comb begin
    logic [2:0] low_group;
    logic [2:0] high_group;
    low_group = '0;
    high_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any_q[g]) begin
        low_group = 3'(g);
      end
    end
    for (int g = 0; g < 8; g++) begin
      if (group_any_q[g]) begin
        high_group = 3'(g);
      end
    end
    low_found = group_any_q != 8'd0;
    low_line = {low_group, group_low_q[low_group]};
    high_line = {high_group, group_high_q[high_group]};
    two_found = low_found & (high_line != low_line);
  end

  // found lines wait in four staging registers, so that the search does not run into the spares;
  // the search fills what was empty at the start of the cycle
  localparam int STAGE = 4;

  logic [6:0] stage_q [STAGE];
  logic [2:0] stage_count_q;
  logic [3:0] kept;
  logic [2:0] take;
  logic [1:0] found;

  always_comb begin
    kept = spare_count_q - 4'(grants);
    if (4'(stage_count_q) + kept <= 4'(SPARES)) begin
      take = stage_count_q;
    end else begin
      take = 3'(4'(SPARES) - kept);
    end
    if (!low_found || stage_count_q == 3'(STAGE)) begin
      found = 2'd0;
    end else if (two_found && stage_count_q < 3'(STAGE - 1)) begin
      found = 2'd2;
    end else begin
      found = 2'd1;
    end
  end

  // map after this cycle's takes and return, summarised per group for the next search
  logic [127:0] map_next;

  always_comb begin
    map_next = free_map_q;
    if (found != 2'd0) begin
      map_next[low_line] = 1'b0;
    end
    if (found == 2'd2) begin
      map_next[high_line] = 1'b0;
    end
    if (returned_q) begin
      map_next[returned_line_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int l = 0; l < 128; l++) begin
        free_map_q[l] <= l >= 32;
      end
      // after reset lines 32 to 127 are free: groups 2 to 7, each from its line 0 to 15
      for (int g = 0; g < 8; g++) begin
        group_any_q[g] <= g >= 2;
        group_low_q[g] <= 4'd0;
        group_high_q[g] <= 4'd15;
      end
      spare_count_q <= '0;
      stage_count_q <= '0;
      free_count_q <= 8'd96;
      returned_q <= 1'b0;
      for (int c = 0; c < 16; c++) begin
        in_use_q[c] <= 7'd2;
        third_ok_q[c] <= 1'b0;
        cur_q[c] <= 7'(c);
        ahead_q[c] <= 7'(16 + c);
      end
    end else begin
      // spares shift down by the grants taken, new ones enter at the back
      for (int s = 0; s < SPARES; s++) begin
        if (s + int'(grants) < SPARES) begin
          spare_q[s] <= spare_q[s + int'(grants)];
        end
      end
      for (int i = 0; i < STAGE; i++) begin
        if (3'(i) < take) begin
          spare_q[3'(kept + 4'(i))] <= stage_q[i];
        end
      end
      spare_count_q <= kept + 4'(take);
      // staging shifts down by what the spares took, found lines enter behind
      for (int i = 0; i < STAGE; i++) begin
        if (i + int'(take) < STAGE) begin
          stage_q[i] <= stage_q[i + int'(take)];
        end
      end
      if (found != 2'd0) begin
        stage_q[2'(stage_count_q - take)] <= low_line;
      end
      if (found == 2'd2) begin
        stage_q[2'(stage_count_q - take + 3'd1)] <= high_line;
      end
      stage_count_q <= stage_count_q - take + 3'(found);
      free_map_q <= map_next;
      for (int g = 0; g < 8; g++) begin
        group_any_q[g] <= map_next[16*g +: 16] != 16'd0;
        group_low_q[g] <= '0;
        group_high_q[g] <= '0;
        for (int l = 15; l >= 0; l--) begin
          if (map_next[16*g + l]) begin
            group_low_q[g] <= 4'(l);
          end
        end
        for (int l = 0; l < 16; l++) begin
          if (map_next[16*g + l]) begin
            group_high_q[g] <= 4'(l);
          end
        end
      end
      // a freed line enters the list one cycle after it leaves the free FIFO
      returned_q <= free_valid & free_pop;
      returned_line_q <= free_line;
      returned_channel_q <= free_channel;
      free_count_q <= free_count_q + 8'(returned_q) - 8'(grants);
      for (int c = 0; c < 16; c++) begin
        logic [6:0] count;
        count = in_use_q[c];
        for (int f = 0; f < 4; f++) begin
          if (fin_valid[f] && fin_grant[f] && fin_channel[f] == 4'(c)) begin
            count = count + 7'd1;
          end
        end
        if (returned_q && returned_channel_q == 4'(c)) begin
          count = count - 7'd1;
        end
        in_use_q[c] <= count;
        // one grant at most a cycle, so two below the cap leaves room for the next grant in any case;
        // the incoming cap is the one that cap_q holds in the next cycle
        third_ok_q[c] <= 8'(in_use_q[c]) + 8'd2 < 8'(cfg_line_cap[7*c +: 7]);
      end
      for (int f = 0; f < 4; f++) begin
        if (fin_valid[f]) begin
          if (fin_close[f]) begin
            cur_q[fin_channel[f]] <= fin_had_ahead[f] ? ahead_q[fin_channel[f]] : spare_q[grant_rank[f]];
            if (fin_had_ahead[f] && fin_grant[f]) begin
              ahead_q[fin_channel[f]] <= spare_q[grant_rank[f]];
            end
          end else if (fin_grant[f]) begin
            ahead_q[fin_channel[f]] <= spare_q[grant_rank[f]];
          end
        end
      end
    end
  end

  // the write side takes a freed line in every cycle out of reset
  always_ff @(posedge clk) begin
    free_pop <= ~clear;
  end

  // closed lines and their successors for the close records
  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      closed_line[f] <= cur_q[fin_channel[f]];
      next_line[f] <= fin_had_ahead[f] ? ahead_q[fin_channel[f]] : spare_q[grant_rank[f]];
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      in_use[c] = in_use_q[c];
    end
  end

  assign free_count = free_count_q;

  // line table, written when a line closes and read by the read side after its commit
  logic [6:0] next_q [128];
  logic [1:0] ends_q [128];
  logic       cont_q [128];

  // entries are written before their line commits, and the read side reads no other, so no reset
  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (close_valid[f]) begin
        next_q[close_line[f]] <= close_next[f];
        ends_q[close_line[f]] <= close_ends[f];
        cont_q[close_line[f]] <= close_cont[f];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 128; l++) begin
      table_next[7*l +: 7] = next_q[l];
      table_ends[2*l +: 2] = ends_q[l];
      table_cont[l] = cont_q[l];
    end
  end

  // closes wait until every write queued up to their cycle has reached its SRAM: a data word waits
  // at most DATA_WAIT cycles in its bank queue, a descriptor as long as its queue holds older ones
  localparam int CLOSES = 16;

  logic [5:0]  close_stamp_q [CLOSES];
  logic [15:0] close_mask_q [CLOSES];
  logic [3:0]  close_lines_valid_q [CLOSES];
  logic [6:0]  close_lines_q [CLOSES][4];
  logic [3:0]  close_head_q;
  logic [4:0]  close_count_q;
  logic        ready;
  logic [5:0]  oldest_stamp;

  assign oldest_stamp = close_stamp_q[close_head_q];

  always_comb begin
    ready = (close_count_q != 5'd0) && (6'(stamp - oldest_stamp) >= 6'(DATA_WAIT));
    for (int q = 0; q < 2; q++) begin
      logic [5:0] age;
      age = head_stamp[q] - oldest_stamp;
      if (head_valid[q] && (age == 6'd0 || age[5])) begin
        ready = 1'b0;
      end
    end
  end

  logic [3:0]  commit_pending_q [16];
  logic [7:0]  commit_q [16];
  logic [7:0]  gray_q [16];
  logic [15:0] committed_mask_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      close_head_q <= '0;
      close_count_q <= '0;
      committed_mask_q <= '0;
      for (int c = 0; c < 16; c++) begin
        commit_pending_q[c] <= '0;
        commit_q[c] <= '0;
        gray_q[c] <= '0;
      end
    end else begin
      committed_mask_q <= ready ? close_mask_q[close_head_q] : 16'd0;
      if (close_mask != 16'd0) begin
        close_stamp_q[4'(close_head_q + 4'(close_count_q))] <= stamp;
        close_mask_q[4'(close_head_q + 4'(close_count_q))] <= close_mask;
        close_lines_valid_q[4'(close_head_q + 4'(close_count_q))] <= close_valid;
        close_lines_q[4'(close_head_q + 4'(close_count_q))] <= close_line;
      end
      close_head_q <= close_head_q + 4'(ready);
      close_count_q <= close_count_q + 5'(close_mask != 16'd0) - 5'(ready);
      // one commit a cycle per channel, so the Gray count steps by one bit
      for (int c = 0; c < 16; c++) begin
        logic [3:0] pending;
        logic       step;
        pending = commit_pending_q[c] + 4'(committed_mask_q[c]);
        step = pending != 4'd0;
        commit_pending_q[c] <= pending - 4'(step);
        commit_q[c] <= commit_q[c] + 8'(step);
        gray_q[c] <= (commit_q[c] + 8'(step)) ^ ((commit_q[c] + 8'(step)) >> 1);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      commit_gray[8*c +: 8] = gray_q[c];
    end
  end

  // commit counts only rise, one step a cycle, and never pass the closed lines
  logic [7:0] closed_count_q [16];
  logic [7:0] commit_before_q [16];
  logic [7:0] gray_before_q [16];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int c = 0; c < 16; c++) begin
        closed_count_q[c] <= '0;
        commit_before_q[c] <= '0;
        gray_before_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        closed_count_q[c] <= closed_count_q[c] + 8'(close_mask[c]);
        commit_before_q[c] <= commit_q[c];
        gray_before_q[c] <= gray_q[c];
        assert (8'(closed_count_q[c] - commit_q[c]) < 8'd128)
          else $error("commit count passed the closed lines");
        assert (8'(commit_q[c] - commit_before_q[c]) <= 8'd1 && $countones(gray_q[c] ^ gray_before_q[c]) <= 1)
          else $error("commit count fell or moved by more than one step");
      end
      assert (close_count_q < 5'(CLOSES) || close_mask == 16'd0 || ready)
        else $error("close queue overflow");
    end
  end

  // no data or descriptor write reaches a line after its commit
  logic [127:0] committed_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      committed_q <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (ready && close_lines_valid_q[close_head_q][f]) begin
          committed_q[close_lines_q[close_head_q][f]] <= 1'b1;
        end
      end
      if (found != 2'd0) begin
        committed_q[low_line] <= 1'b0;
      end
      if (found == 2'd2) begin
        committed_q[high_line] <= 1'b0;
      end
      for (int q = 0; q < 10; q++) begin
        assert (!(launch_valid[q] && committed_q[launch_line[q]]))
          else $error("write to a committed line");
      end
    end
  end

endmodule
