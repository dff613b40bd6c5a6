module ilrx_crossbar #(
  parameter int CAPACITY = 4
) (
  input  logic         clk,
  input  logic         clear,

  input  logic [511:0] data,
  input  logic [2:0]   live,
  input  logic [1:0]   role [3],
  input  logic [3:0]   channel [3],
  input  logic [23:0]  mask [3],
  input  logic [7:0]   bank_start [3],
  input  logic [2:0]   word [3],
  input  logic [2:0]   same_run [3],
  input  logic [2:0]   initial_run,
  input  logic [2:0]   starts,
  input  logic [1:0]   resv_line [3],

  input  logic [6:0]   cur_line [16],
  input  logic [6:0]   ahead_line [16],
  input  logic [6:0]   grant_line [4],
  input  logic [2:0]   occupancy [8],

  output logic [2:0]   claim [8],
  output logic [2:0]   push [8],
  output logic [63:0]  push_data [8][3],
  output logic [6:0]   push_line [8][3],

  output logic [3:0]   written [3],
  output logic [2:0]   bank_trunc,
  output logic [1:0]   bank_trunc_line [3],
  output logic [6:0]   slot_cur [3],
  output logic [6:0]   slot_ahead [3],
  output logic [6:0]   slot_third [3]
);

  // packets whose rest is dropped after a refused word
  logic [15:0] drop_q;

  // room for this cycle's words: the head leaves as the new words enter
  logic [2:0] room [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] free;
      free = 3'(CAPACITY) - occupancy[b] + 3'(occupancy[b] != 3'd0);
      room[b] = {free > 3'd2, free > 3'd1, free > 3'd0};
    end
  end

  // a word counts against its bank from the earlier slots of the cycle, admitted or not
  logic [7:0]  coverage [3];
  logic [7:0]  allowed [3];
  logic [23:0] ok [3];
  logic [23:0] run_ok [3];
  logic [23:0] admitted [3];
  logic [2:0]  dead;
  logic [2:0]  refused_any;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      coverage[k] = mask[k][7:0] | mask[k][15:8] | mask[k][23:16];
      dead[k] = initial_run[k] & drop_q[channel[k]];
    end
    for (int b = 0; b < 8; b++) begin
      allowed[0][b] = room[b][0];
      allowed[1][b] = coverage[0][b] ? room[b][1] : room[b][0];
      case ({coverage[1][b], coverage[0][b]})
        2'b00: allowed[2][b] = room[b][0];
        2'b11: allowed[2][b] = room[b][2];
        default: allowed[2][b] = room[b][1];
      endcase
    end
    for (int k = 0; k < 3; k++) begin
      ok[k] = ~mask[k] | {allowed[k], allowed[k], allowed[k]};
    end
    for (int k = 0; k < 3; k++) begin
      run_ok[k] = ok[k];
      for (int j = 0; j < 3; j++) begin
        if (same_run[k][j]) begin
          run_ok[k] = run_ok[k] & ok[j];
        end
      end
    end
    // words are admitted in position order up to the first refused one of the packet
    for (int k = 0; k < 3; k++) begin
      logic [23:0] prefix;
      for (int q = 0; q < 24; q++) begin
        prefix[q] = &(run_ok[k] | ~(24'hffffff >> (23 - q)));
      end
      admitted[k] = mask[k] & prefix & {24{~dead[k]}};
      refused_any[k] = live[k] & ((mask[k] & ~admitted[k]) != 24'd0);
    end
  end

  // the first refusal of a packet truncates it
  logic [2:0] first_trunc;
  logic [1:0] trunc_line [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic earlier;
      logic [16:0] lost;
      logic [1:0]  lost_line;
      earlier = dead[k];
      for (int j = 0; j < 3; j++) begin
        if (same_run[k][j] && j < k) begin
          earlier = earlier | refused_any[j];
        end
      end
      first_trunc[k] = refused_any[k] & ~earlier;
      // the descriptor goes to the line of the last reserved or written segment
      lost = mask[k][16:0] & ~admitted[k][16:0];
      lost_line = (lost[8:0] != 9'd0) ? 2'd0 : (lost[16:9] != 8'd0) ? 2'd1 : 2'd2;
      trunc_line[k] = (lost_line > resv_line[k]) ? lost_line : resv_line[k];
    end
  end

  // drop state after the cycle, in slot order per channel
  logic [15:0] drop_next;

  always_comb begin
    drop_next = drop_q;
    for (int k = 0; k < 3; k++) begin
      if (starts[k]) begin
        drop_next[channel[k]] = 1'b0;
      end
      if (first_trunc[k]) begin
        drop_next[channel[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      drop_q <= '0;
    end else begin
      drop_q <= drop_next;
    end
  end

  // rotation of each slot's words onto its banks
  logic [2:0]  rotation [3];
  logic [63:0] rotated [3][8];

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

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rotation[k] = bank_index(bank_start[k]) - word[k];
      for (int b = 0; b < 8; b++) begin
        logic [2:0] source;
        source = 3'(b) - rotation[k];
        rotated[k][b] = data[64 * int'(source) +: 64];
      end
    end
  end

  // line of each word: positions from 8 on are in the ahead line, from 16 on in the line granted now
  logic [6:0] cur [3];
  logic [6:0] ahd [3];
  logic [6:0] thd [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      cur[k] = cur_line[channel[k]];
      ahd[k] = ahead_line[channel[k]];
      thd[k] = grant_line[role[k]];
    end
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 3; k++) begin
        claim[b][k] = coverage[k][b];
        push[b][k] = admitted[k][b] | admitted[k][b + 8] | admitted[k][b + 16];
        push_data[b][k] = rotated[k][b];
        push_line[b][k] = admitted[k][b + 16] ? thd[k] : admitted[k][b + 8] ? ahd[k] : cur[k];
      end
    end
  end

  // results for the descriptor stage
  // a slot writes at most one word per bank, so its count is the number of banks it writes
  function automatic logic [3:0] bank_count(input logic [23:0] value);
    logic [7:0] banks;
    logic [3:0] result;
    banks = value[7:0] | value[15:8] | value[23:16];
    result = '0;
    for (int b = 0; b < 8; b++) begin
      result = result + 4'(banks[b]);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_trunc <= '0;
    end else begin
      bank_trunc <= first_trunc;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      written[k] <= bank_count(admitted[k]);
      slot_cur[k] <= cur[k];
      slot_ahead[k] <= ahd[k];
      slot_third[k] <= thd[k];
      bank_trunc_line[k] <= trunc_line[k];
    end
  end

endmodule
